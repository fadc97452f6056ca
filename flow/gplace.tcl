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

# Target density 0.70 with one site of padding on each side (PLACE_DENSITY,
# PLACE_PAD). The padding makes the placer see the cells a fifth larger than
# they are, and at release 1.2's target of 0.60 the logic of the detection
# channel and the engine then needed more than the target there: near 19.5%
# overflow the cells still lying over the macros had no room left within
# reach, the wire length climbed and the placer's divergence check
# (GPL-0324) sent it back to an earlier iteration in every build up to
# release 1.2, with or without the timing-driven passes that it fired
# beside. At 0.70 the placement converges; dropping the padding at 0.60
# converges too, but left twice the hold buffers (runs/placement_converged.rst).
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULT_DIR)/4_gplace.odb
