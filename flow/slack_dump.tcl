# Setup slack at SS of every register and macro input of a stage, for the
# drop from global route to the final layout (scripts/slack_drop.py)
# A stage with a SPEF is timed on it; the global route stage is routed
# globally again from its guides' layers, as flow/grt.tcl leaves it, and
# timed on those wires.
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULT_DIR)/$stage.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set spef $::env(RESULT_DIR)/$stage.spef
proc wires {} {
  global spef
  if {[file exists $spef]} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
  } else {
    estimate_parasitics -global_routing
  }
}
if {![file exists $spef]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50 -allow_congestion
}
wires
read_constraints
wires
report_worst_slack -max

set channel [open $::env(SLACK_OUT) w]
set count 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  puts $channel "[get_full_name $pin] $slack"
  incr count
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
foreach pin $macro_pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  puts $channel "[get_full_name $pin] $slack"
  incr count
}
close $channel
puts "slack_dump: $stage, $count endpoints"
