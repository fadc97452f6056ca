# Spare cells: the clip field beside the L3 update error registers and the
# groups across the block
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/5_place.odb
read_slow_liberty

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [$block findNet clk]
set scan_enable [$block findNet scan_en]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no net clk or scan_en"
}

# Spare flops are ungated registers, so the tree builder takes them as sinks
# and the stitch puts them on a chain. Only D (and SI until the stitch) is tied.
proc add_spare {name master low x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    switch -- [[$iterm getMTerm] getName] {
      CLK { $iterm connect $::clock }
      SE { $iterm connect $::scan_enable }
      default { $iterm connect $low }
    }
  }
  # The stitch chains QN on to the next SI, so a flop's output needs a net.
  if {[$inst findITerm QN] ne "NULL"} {
    [$inst findITerm QN] connect [odb::dbNet_create $::block ${name}_qn]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_tie {name x y} {
  set tie [odb::dbInst_create $::block [$::db findMaster TIELOx1_ASAP7_75t_L] $name]
  set low [odb::dbNet_create $::block [string map {_tie _low} $name]]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return $low
}

set old_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend old_cells $inst }
}
set gates {}
set flops {}

# Clip field
# The field is the planned clip change's own, so it keeps the kinds and
# numbers of release 1.1. ASAP7 has no two-input multiplexer, so AO22 stands
# in for it, and the gating of the update error takes one AND2 a bit.
set x 0
set y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match {u_nlms.l3_update_error_*} [$inst getName]]} continue
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
  incr count
}
if {!$count} {
  error "spares: no u_nlms.l3_update_error_* registers in the design"
}
set centre_x [expr {$x / $count}]
set centre_y [expr {$y / $count}]
puts [format "spares: clip field centred on %d L3 update error registers at (%.1f, %.1f) um" \
  $count [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

set field {
  and  AND2x2_ASAP7_75t_L 36
  nand NAND2x1_ASAP7_75t_L 12
  nor  NOR2x1_ASAP7_75t_L 12
  inv  INVx1_ASAP7_75t_L 12
  mux  AO22x1_ASAP7_75t_L 8
  flop SDFHx1_ASAP7_75t_L 4
}
set columns 12
set column_pitch [expr {round(2.16 * $dbu)}]
set row_pitch [expr {round(1.08 * $dbu)}]
set total 0
foreach {kind master number} $field { incr total $number }
set rows [expr {($total + $columns - 1) / $columns}]
set slot 0
foreach {kind master number} $field {
  for {set index 0} {$index < $number} {incr index} {
    set cell_x [expr {$centre_x + ($slot % $columns - $columns / 2) * $column_pitch}]
    set cell_y [expr {$centre_y + ($slot / $columns - $rows / 2) * $row_pitch}]
    set low [add_tie spare_${kind}_${index}_tie [expr {$cell_x + $column_pitch / 2}] $cell_y]
    set inst [add_spare spare_${kind}_$index $master $low $cell_x $cell_y]
    if {$kind eq "flop"} { lappend flops $inst } else { lappend gates $inst }
    incr slot
  }
}
puts "spares: clip field of $slot cells, each with its own tie"

# Group sites
# Every channel between two macros gets a group at the height of each macro
# row's centre, a diamond lattice of 24 um covers the engine and control
# zones, a line at the same pitch runs along the detection channel, and each
# macro row gets a group beyond its two ends.
set pitch [expr {24 * $dbu}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set halo [expr {2 * $dbu}]

# Gaps between the macros that a horizontal line at y crosses
proc channels {y} {
  set spans {}
  foreach box $::macros {
    if {$y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} {
      lappend spans [list [expr {[$box xMin] - $::halo}] [expr {[$box xMax] + $::halo}]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set west_end [lindex $spans [expr {$index - 1}] 1]
    set east_start [lindex $spans $index 0]
    if {$east_start - $west_end >= $::dbu} { lappend gaps [list $west_end $east_start] }
  }
  return [list $spans $gaps]
}

proc on_macro {x y} {
  foreach box $::macros {
    if {$x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo &&
        $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} { return 1 }
  }
  return 0
}

# A site on a macro moves to the nearer side of it.
proc free_x {x y} {
  lassign [channels $y] spans gaps
  foreach span $spans {
    lassign $span west east
    if {$x > $west && $x < $east} {
      set west [expr {$west - $::margin}]
      set east [expr {$east + $::margin}]
      return [expr {$x - $west < $east - $x ? $west : $east}]
    }
  }
  return $x
}

# The lattice runs a pitch past the core on every side and is clamped into
# it, so that the cells along the core's edges are as near to a group as
# those inside. Only the detection channel's line moves off a macro.
set channel_y [expr {57 * $dbu}]
set margin [expr {3 * $dbu}]
set sites {}
set row_ends {}
foreach side {below above} {
  set total 0
  set count 0
  foreach box $macros {
    if {($side eq "below" && [$box yMax] < $channel_y) || ($side eq "above" && [$box yMin] > $channel_y)} {
      incr total [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} continue
  set row_y [expr {$total / $count}]
  lassign [channels $row_y] spans gaps
  foreach gap $gaps {
    lappend sites [list [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}] $row_y]
  }
  lappend row_ends [list [expr {[lindex $spans 0 0] - 2 * $margin}] $row_y] \
    [list [expr {[lindex $spans end 1] + 2 * $margin}] $row_y]
}

# Rows go from the channel outwards, so that the clamped rows at the core's
# edges come last and give way to the rows inside.
foreach row {0 -1 1 -2 2 -3 3} {
  set site_y [expr {min(max($channel_y + $row * $pitch, [$core yMin] + $margin), [$core yMax] - $margin)}]
  for {set column -1} {[$core xMin] + 10 * $dbu + ($column - 1) * $pitch < [$core xMax]} {incr column} {
    if {$row != 0 && ($row + $column) % 2} continue
    set site_x [expr {min(max([$core xMin] + 10 * $dbu + $column * $pitch, [$core xMin] + $margin), [$core xMax] - $margin)}]
    if {$row == 0} {
      set site_x [free_x $site_x $site_y]
    } elseif {[on_macro $site_x $site_y]} {
      continue
    }
    lappend sites [list $site_x $site_y]
  }
}
set sites [concat $sites $row_ends]

# Sites closer than half a pitch to an earlier one are dropped.
set kept {}
foreach site $sites {
  lassign $site site_x site_y
  set near 0
  foreach other $kept {
    if {abs($site_x - [lindex $other 0]) + abs($site_y - [lindex $other 1]) < $pitch / 2} { set near 1 }
  }
  if {!$near} { lappend kept $site }
}

# Groups
set kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  inv0  INVx1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
}
set cell_pitch [expr {round(1.3 * $dbu)}]
set site_height [expr {round(0.27 * $dbu)}]
set group 0
foreach site $kept {
  lassign $site site_x site_y
  set low [add_tie spare_g${group}_tie $site_x $site_y]
  set slot 1
  foreach {kind master} $kinds {
    set cell_x [expr {$site_x + ($slot % 4 - 2) * $cell_pitch}]
    set cell_y [expr {$site_y + ($slot / 4 - 1) * $site_height}]
    set inst [add_spare spare_g${group}_$kind $master $low $cell_x $cell_y]
    if {$kind eq "flop"} { lappend flops $inst } else { lappend gates $inst }
    incr slot
  }
  puts [format "spares: group %d at (%.1f, %.1f) um" $group \
    [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]
  incr group
}
puts "spares: $group groups of [expr {[llength $kinds] / 2}] cells and a tie"

# Legalization of the spares only
# Every placed cell is locked, so the spares take the rows' free sites and
# no logic cell moves.
global_connect
foreach inst $old_cells { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $old_cells { $inst setPlacementStatus PLACED }
check_placement

# Spare gates keep dont_touch, so repair never uses or removes them. The
# flops stay free, because the tree builder stops at a dont_touch register.
set_dont_touch [get_cells [lmap inst $gates { $inst getName }]]
puts "spares: [llength $gates] gates and [llength $flops] flops, [expr {[llength $gates] + [llength $flops]}] cells"

write_db $::env(RESULT_DIR)/5_1_spares.odb
