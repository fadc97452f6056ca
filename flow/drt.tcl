# Detailed route
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/6_2_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORT_DIR)/6_3_route_drc.rpt

write_db $::env(RESULT_DIR)/6_3_route.odb

# Parasitics for the ECO stage
# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/6_3_route.spef
