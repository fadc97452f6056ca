# Global placement, timing driven
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/3_pdn.odb
read_slow_liberty
read_constraints
source $platform/setRC.tcl
set_dont_use_cells

# ABC buffers a high fanout as a chain of BUFx2 in series, a dozen deep on the
# weight-ring clear. They go now, and the placer's timing-driven repair
# buffers those nets again as trees.
remove_buffers

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULT_DIR)/4_gplace.odb
