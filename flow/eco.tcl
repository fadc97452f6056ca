# Timing ECO on the routed database
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
read_db $::env(RESULT_DIR)/6_3_route.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]

# Extracted parasitics, one RC set for both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/6_3_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins and places of every net, to find the wires that the repair breaks
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# As in the earlier stages, the scan enable is freed for hold repair on the
# shift paths and its setup is left out of this session.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Only new and resized cells move: the others are locked while the new ones
# are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Wires of changed nets go, and only those nets are routed again.
set changed 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental

if {$changed} {
  detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORT_DIR)/6_4_eco_drc.rpt
}

write_db $::env(RESULT_DIR)/6_4_eco.odb

# Parasitics for the stage report, after the database write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/6_4_eco.spef
