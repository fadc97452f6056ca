# Threshold swap-back on the routed database, after the last timing stage
#
# An SLVT cell whose every path keeps at least the recovery margin of setup
# slack at SS (specification, Physical design: "Power recovery") takes its
# LVT twin in place. Both flavours share the footprint and the pin shapes,
# so every wire and its parasitics stand as extracted and the timing seen
# here is the routed timing. Cells on a clock net, flops, clock gates, spares
# and the fan-in of the L3 update error registers keep their cells: the
# metal-only clip ECO adds its gate in that fan-in with no cell to spare, so
# its slack stays as the timing stages left it (design review R27).
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set margin_ps $::env(RECOVER_MARGIN)
read_db $::env(RESULT_DIR)/$from.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/$from.spef
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/$from.spef
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# The scan enable is freed, as in the other repair sessions, so that the
# hold check below also covers the shift paths; its setup is left out.
free_scan_enable
# The worst path of a corner, in ps. After many cell swaps in one session
# sta::worst_slack_scene gave -1411.8 ps at SS where report_checks gave the
# same worst path at +9.5 ps, so the paths are asked for directly.
proc worst_slack_at {corner kind} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
  if {![llength $paths]} { error "recover: no $kind path at $corner" }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc worst_hold {} {
  return [expr {min([worst_slack_at slow min], [worst_slack_at fast min])}]
}
set setup_before [worst_slack_at slow max]
set hold_before [worst_hold]
puts [format "recover: before, setup %.1f ps at SS, hold %.1f ps at SS and FF" $setup_before $hold_before]

# Kept cells: the fan-in of the L3 update error registers, back to the
# registers and ports that start it
set l3_pins [get_pins -quiet u_nlms.l3_update_error_*/D]
if {![llength $l3_pins]} { error "recover: no u_nlms.l3_update_error_* registers" }
set kept [dict create]
foreach cell [get_fanin -to $l3_pins -only_cells -flat] {
  dict set kept [get_full_name $cell] 1
}
puts "recover: [dict size $kept] cells in the fan-in of [llength $l3_pins] L3 update error inputs kept"

# Worst setup slack at SS of any path through a cell, in ps
proc cell_slack {cell} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set candidates {}
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match TAPCELL* $master]} continue
  incr total
  if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} continue
  incr slvt
  set name [$inst getName]
  if {[dict exists $kept $name] || [string match spare* $name] || [regexp {^(SDF|ICG|DFF|DHL|DLL)} $base]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {$clocked} continue
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
  if {$twin eq ""} continue
  set cell [get_cells $name]
  set slack [cell_slack $cell]
  if {$slack eq ""} continue
  lappend candidates [list $slack $name $master ${base}_ASAP7_75t_L]
}
puts [format "recover: %d SLVT cells of %d (%.1f%%), %d of them candidates" $slvt $total \
  [expr {100.0 * $slvt / $total}] [llength $candidates]]

# Swaps in batches, from the largest slack down. After each batch every
# swapped cell whose worst path falls under the margin takes its SLVT cell
# back, until none does; a swap back only speeds a path up.
proc swap {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
set swapped [dict create]
set candidates [lsort -real -decreasing -index 0 $candidates]
foreach guard {60 40 20 10 0} {
  set batch {}
  foreach entry $candidates {
    lassign $entry slack name slvt_master lvt_master
    if {[dict exists $swapped $name]} continue
    set slack [cell_slack [get_cells $name]]
    if {$slack eq "" || $slack < $margin_ps + $guard} continue
    swap $name $lvt_master
    dict set swapped $name $slvt_master
    lappend batch $name
  }
  set back 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set late {}
    dict for {name slvt_master} $swapped {
      set slack [cell_slack [get_cells $name]]
      if {$slack ne "" && $slack < $margin_ps} { lappend late $name }
    }
    if {![llength $late]} break
    foreach name $late {
      swap $name [dict get $swapped $name]
      dict unset swapped $name
      incr back
    }
  }
  puts [format "recover: guard %d ps, %d cells swapped, %d back, %d swapped in all, setup %.1f ps at SS" \
    $guard [llength $batch] $back [dict size $swapped] [worst_slack_at slow max]]
}

# Hold at SS and FF over the whole block
set hold [worst_hold]
set setup [worst_slack_at slow max]
puts [format "recover: after, setup %.1f ps at SS, hold %.1f ps at SS and FF" $setup $hold]
if {$hold < 0 && $hold < $hold_before} {
  error "recover: the swaps made hold worse"
}
if {$setup < 0 && $setup < $setup_before} {
  error "recover: the swaps made setup worse"
}

# Each changed cell must keep its footprint and pins.
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} { error "recover: new cell [$inst getName]" }
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "recover: [$inst getName] changed size, [$old getName] to [$new getName]"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} { error "recover: [$new getName] has no pin [$mterm getName]" }
    foreach side {xMin yMin xMax yMax} {
      if {[[$mterm getBBox] $side] != [[$other getBBox] $side]} {
        error "recover: pin [$mterm getName] differs between [$old getName] and [$new getName]"
      }
    }
  }
  if {[dict exists $kept [$inst getName]]} { error "recover: [$inst getName] is in the L3 fan-in" }
  incr count
}
set slvt_after [expr {$slvt - $count}]
puts [format "recover: %d cells from SLVT to LVT; SLVT %d of %d cells (%.1f%%)" $count $slvt_after $total \
  [expr {100.0 * $slvt_after / $total}]]

write_db $::env(RESULT_DIR)/$to.odb
file copy -force $::env(RESULT_DIR)/$from.spef $::env(RESULT_DIR)/$to.spef
