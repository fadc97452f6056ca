# Last setup misses on the routed database, by threshold swaps only
#
# A cell that changes from LVT to SLVT keeps its size and pin shapes, so the
# wires and their parasitics stand as extracted and the timing seen here is
# the routed timing. Only the swap move is allowed, and every changed cell is
# checked against its old master before the database is written.
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $::env(RESULT_DIR)/$from.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use_cells
# A swap marks the cell's nets for the global router, which stops with a
# segmentation fault unless its layers are set.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/$from.spef
}
# Constraints again on the extracted wires (read_constraints in
# flow/platform.tcl), and the wires again after them
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/$from.spef
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
report_worst_slack -max
report_worst_slack -min

# Swaps
# Every LVT cell on a path with less than 2 ps of setup slack at SS
# takes its SLVT twin, and the timer runs again, until no path misses or
# none has an LVT cell left. The resizer's own swap move stops with a
# segmentation fault in the global router's net callback on this database,
# so the swaps are made here. Flops, clock gates and clock buffers keep
# their cells.
# The scan enable is freed, as in the other repair sessions, so that the
# hold check below also covers the shift paths.
free_scan_enable
proc worst_hold {} {
  set worst ""
  foreach corner {slow fast} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] min]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set hold_before [worst_hold]
set margin 2
for {set round 1} {$round <= 50} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $paths]} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set clocked 0
      foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
      }
      if {$clocked} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|ICG|DFF|DHL|DLL)} $base]} continue
      if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} continue
      replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      incr count
    }
  }
  puts [format "eco_vt: round %d, %d paths within the margin, worst %.1f ps, %d cells swapped" $round \
    [llength $paths] [get_property [lindex $paths 0] slack] $count]
  if {!$count} break
}

# Each changed cell must keep its footprint and pins.
set swapped 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    error "eco_vt: new cell [$inst getName]"
  }
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco_vt: [$inst getName] changed size, [$old getName] to [$new getName]"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} { error "eco_vt: [$new getName] has no pin [$mterm getName]" }
    if {[[$mterm getBBox] xMin] != [[$other getBBox] xMin] || [[$mterm getBBox] yMin] != [[$other getBBox] yMin]
        || [[$mterm getBBox] xMax] != [[$other getBBox] xMax] || [[$mterm getBBox] yMax] != [[$other getBBox] yMax]} {
      error "eco_vt: pin [$mterm getName] differs between [$old getName] and [$new getName]"
    }
  }
  puts "eco_vt: [$inst getName] [$old getName] -> [$new getName]"
  incr swapped
}
puts "eco_vt: $swapped cells swapped"

# Hold must still stand with the scan enable free.
set hold [worst_hold]
puts [format "eco_vt: worst hold slack at SS and FF %.1f ps, %.1f ps before the swaps" [expr {$hold * 1e12}] \
  [expr {$hold_before * 1e12}]]
if {$hold < 0 && $hold < $hold_before} {
  error "eco_vt: the swaps made hold worse"
}

write_db $::env(RESULT_DIR)/$to.odb
file copy -force $::env(RESULT_DIR)/$from.spef $::env(RESULT_DIR)/$to.spef
