# Port buffers, electrical repair and detailed placement
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/4_gplace.odb
read_slow_liberty
read_constraints
source $platform/setRC.tcl
set_dont_use_cells

# Both modes hold scan_en and test_mode by case analysis, so repair would pass
# over their nets, the scan enable with one load on every flop. They are freed
# for the electrical repair, which then builds a tree of at most 64 loads a net.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 64 [current_design]
estimate_parasitics -placement

# Ports and ties
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement

# Functional timing
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULT_DIR)/5_place.odb
