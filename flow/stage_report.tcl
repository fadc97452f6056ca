# Timing and clock arrivals of a stage at both corners
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULT_DIR)/$stage.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

# Extracted wires where the stage has them, else estimates with the clock on M5
set spef $::env(RESULT_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# Constraints again on these wires (read_constraints in flow/platform.tcl),
# and the wires again after them
read_constraints
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Register clock arrivals
# Latest arrival of the rising edge at the clock pins of flops and, apart
# from them, of macros. Clock gates are no sinks here.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> tag_corner] || $tag_corner ne $corner} continue
    if {![string match {*(clock prop)*} [$path tag]]} continue
    set arrival [$path arrival]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return $latest
}

proc report_clock_arrivals {file} {
  # Arrivals exist only once the timer has run.
  report_worst_slack -max
  set channel [open $file w]
  puts $channel [format "%-6s %-5s %-6s %6s %9s %9s %9s %9s" corner clock sinks count "min ps" "mean ps" "max ps" "skew ps"]
  foreach corner {slow fast} {
    foreach clock {clk hclk} {
      set groups {flops {} macros {}}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        set arrival [expr {$arrival * 1e12}]
        dict lappend groups [expr {[string match fakeram* $master] ? "macros" : "flops"}] $arrival
      }
      dict for {group arrivals} $groups {
        if {![llength $arrivals]} continue
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set line [format "%-6s %-5s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $corner $clock $group [llength $arrivals] \
          $low $mean $high [expr {$high - $low}]]
        puts $line
        puts $channel $line
      }
    }
  }
  close $channel
}

# Setup and hold at each corner, in ps
set channel [open $::env(REPORT_DIR)/${stage}_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach check {max min} {
    set line [format "%-5s %-5s worst %8.1f  total %10.1f" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
      [expr {[sta::worst_slack_scene $scene $check] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
    puts $line
    puts $channel $line
  }
}
close $channel

report_clock_arrivals $::env(REPORT_DIR)/${stage}_clock.txt

# Weight loop stages
# Worst setup slack over the D pins of each stage's registers, in ps. L3
# keeps 60 ps at SS for the clip ECO.
set channel [open $::env(REPORT_DIR)/${stage}_loop.txt w]
foreach stage_number {1 2 3 4 5 6 7 8} {
  set pins [get_pins -quiet "u_nlms.l${stage_number}_*/D"]
  if {![llength $pins]} {
    error "no registers of loop stage L$stage_number"
  }
  set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  set line [format "loop L%d registers %5d  worst setup %8.1f ps" $stage_number [llength $pins] $worst]
  puts $line
  puts $channel $line
}

# The clip change gates the update copy of e, and a metal-only change can
# only lose slack there, so its inputs are reported on their own.
set pins [get_pins -quiet {u_nlms.l3_update_error_*/D}]
if {[llength $pins] != 32} {
  error "[llength $pins] L3 update error inputs, expected 32"
}
set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
set line [format "loop L3 update error inputs %3d  worst setup %8.1f ps" [llength $pins] $worst]
puts $line
puts $channel $line
close $channel
