# Detailed route
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/6_2_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# V1 corner spacing
# The technology LEF gives V1 cuts 18 nm of spacing, and the deck asks 23 nm
# from corner to corner between cuts with M2 end caps (V1.S.2). The router
# put its access via to the CLK pin of ICGx8DC, whose pin carries V1 cuts of
# its own, 4 nm and 10 nm across from a pin cut on the next M2 track, so it
# takes 23 nm for V1. The database keeps the value for every later route and
# check of the layout.
foreach rule [[[ord::get_db_tech] findLayer V1] getV54SpacingRules] {
  $rule setSpacing 23
}

detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORT_DIR)/6_3_route_drc.rpt

write_db $::env(RESULT_DIR)/6_3_route.odb

# Parasitics for the ECO stage
# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/6_3_route.spef
