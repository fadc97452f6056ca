# Global route and repair on its parasitics
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
read_db $::env(RESULT_DIR)/6_1_cts.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use_cells

# Layers
# Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 hold the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/6_2_congestion.rpt

estimate_parasitics -global_routing
# Constraints again on these wires (read_constraints in flow/platform.tcl),
# and the wires again after them
read_constraints
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on routed wires
# Scan shift paths keep their hold repair, as in the clock tree stage.
repair_design -slew_margin 10 -cap_margin 10
free_scan_enable
keep_l3_margin
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_hold 10
detailed_placement
check_placement
global_connect

# Global route again, in full
# The incremental route after repair stopped with an edge usage of 65535
# (GRT-0228 and GRT-0229, an underflow) at two places in the correlator and
# the engine, also with the clock nets' non-default rules taken off, so the
# block is routed globally again from scratch. That takes about a minute.
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/6_2_congestion_repair.rpt

estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULT_DIR)/6_2_grt.odb
