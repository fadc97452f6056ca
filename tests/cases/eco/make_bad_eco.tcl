# Bad ECO layout for the self-test of scripts/check_eco.py, made from the base
# layout by this script: a macro, a pin, a clock buffer and a flop's leaf move,
# 401 cells are added, and two new flops join the clock, one on a leaf (allowed)
# and one on the clock root.
read_db $::env(ECO_BASE)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc shift {inst dx} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus $status
}

# Macro moved by 2 um
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
shift $macro [expr {2 * $micron}]
lassign [$macro getLocation] x y
puts "bad: macro [$macro getName] moved"

# 401 new cells beside the macro
set master [$db findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 401} {incr index} {
  set inst [odb::dbInst_create $block $master bad_cell_$index]
  $inst setLocation [expr {$x + ($index % 20) * $micron}] [expr {$y + ($index / 20) * $micron}]
  $inst setPlacementStatus PLACED
}
puts "bad: 401 cells added"

# Pin moved by 1 um along its edge
set bterm [$block findBTerm {in_i[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
lassign $shape x_min y_min x_max y_max
odb::dbBox_create $bpin $layer [expr {$x_min + $micron}] $y_min [expr {$x_max + $micron}] $y_max
$bpin setPlacementStatus $status
puts "bad: pin in_i\[0\] moved"

# Clock buffer moved by 1 um
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set buffer $inst
    break
  }
}
shift $buffer $micron
puts "bad: clock buffer [$buffer getName] moved"

# A flop moved to another leaf
set leaf ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet_leaf_* [$clock getName]]} continue
  if {$leaf eq ""} {
    set leaf $clock
    set flop_clock [$inst findITerm CLK]
  } elseif {$clock ne $leaf} {
    set other_leaf $clock
    break
  }
}
$flop_clock disconnect
$flop_clock connect $other_leaf
puts "bad: [[$flop_clock getInst] getName] moved from [$leaf getName] to [$other_leaf getName]"

# New flops: one on a leaf, one on the clock root
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set flop [odb::dbInst_create $block $flop_master bad_flop_leaf]
[$flop findITerm CLK] connect $leaf
set flop [odb::dbInst_create $block $flop_master bad_flop_root]
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
puts "bad: flops bad_flop_leaf on [$leaf getName] and bad_flop_root on the clock root"

write_db $::env(BAD_ECO_DB)
