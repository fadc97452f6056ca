# Spare cells beside the L3 update error registers
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/5_1_scan.odb
read_slow_liberty

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Field centre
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
  error "no u_nlms.l3_update_error_* registers in the design"
}
set centre_x [expr {$x / $count}]
set centre_y [expr {$y / $count}]
puts [format "spares: centre of %d L3 update error registers at (%.1f, %.1f) um" \
  $count [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# The field
# ASAP7 has no two-input multiplexer, so AO22 stands in for it. The gating of
# the update error takes one AND2 a bit, 32 in all.
set kinds {
  and  AND2x2_ASAP7_75t_L 36
  nand NAND2x1_ASAP7_75t_L 12
  nor  NOR2x1_ASAP7_75t_L 12
  inv  INVx1_ASAP7_75t_L 12
  mux  AO22x1_ASAP7_75t_L 8
  flop SDFHx1_ASAP7_75t_L 4
}

# Cells start on a grid of 2.16 x 1.08 um around the centre, twelve columns
# wide, and detailed placement moves them to the nearest free sites.
set columns 12
set column_pitch [expr {round(2.16 * $dbu)}]
set row_pitch [expr {round(1.08 * $dbu)}]
set total 0
foreach {kind master number} $kinds { incr total $number }
set rows [expr {($total + $columns - 1) / $columns}]

set slot 0
set gates {}
foreach {kind master number} $kinds {
  for {set index 0} {$index < $number} {incr index} {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${kind}_$index]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${kind}_${index}_tie]
    set low [odb::dbNet_create $block spare_${kind}_${index}_low]
    [$tie findITerm L] connect $low
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }

    set column [expr {$slot % $columns}]
    set row [expr {$slot / $columns}]
    set cell_x [expr {$centre_x + ($column - $columns / 2) * $column_pitch}]
    set cell_y [expr {$centre_y + ($row - $rows / 2) * $row_pitch}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    $tie setLocation [expr {$cell_x + $column_pitch / 2}] $cell_y
    $tie setPlacementStatus PLACED
    if {$kind ne "flop"} { lappend gates spare_${kind}_$index }
    incr slot
  }
}
puts "spares: $slot cells, each with its own tie"

# Supplies go on first, since global_connect passes over dont_touch cells.
global_connect
detailed_placement

# Spare gates keep dont_touch, so repair never uses or removes them. The
# flops stay free, because the tree builder stops at a dont_touch register.
set_dont_touch [get_cells $gates]
check_placement

write_db $::env(RESULT_DIR)/5_2_spares.odb
