# Timing of the clip ECO layout at both corners, from its extracted wires
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
set out $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)

read_db $out/6_final.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
# Constraints again on the extracted wires (read_constraints in
# flow/platform.tcl), and the wires again after them
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# The gated update copy of e
set l3_pins [get_pins {u_nlms.l3_update_error_*/D}]
set l3_setup [tcl::mathfunc::min {*}[lmap pin $l3_pins { get_property $pin slack_max }]]
set l3_hold [tcl::mathfunc::min {*}[lmap pin $l3_pins { get_property $pin slack_min }]]
puts [format "eco_clip: %d L3 update error inputs, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [llength $l3_pins] $l3_setup $l3_hold]
report_checks -path_delay max -to $l3_pins -format full_clock_expanded > $reports/6_final_l3.txt
