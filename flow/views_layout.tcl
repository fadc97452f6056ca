# Abstract, netlist and parasitics of the final layout
source $::env(ROOT)/flow/platform.tcl
set_thread_count $::env(VIEW_THREADS)
read_db $::env(RESULT_DIR)/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(VIEW_NETLIST)

# Parasitics
# ASAP7 has one extraction rule set, so this one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
