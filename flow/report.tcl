# Slow-corner timing and legality checks on a placed database
source $::env(ROOT)/flow/platform.tcl
set stage $::env(REPORT_STAGE)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set reports $::env(REPORT_DIR)
file mkdir $reports
set prefix $reports/${stage}_$mode

read_db $::env(RESULT_DIR)/$stage.odb
read_slow_liberty
read_constraints
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraint coverage
# check_setup lists unconstrained endpoints, unclocked registers, loops and
# generated clocks. Any of them fails the flow, with one exception: in shift,
# OpenSTA passes no edge through a clock gate whose SE is held high, so the
# registers behind it look unconstrained here although sign-off times them.
proc behind_clock_gate {pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { return 0 }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# An endpoint is left out when its own register, or every register that
# launches into it, is behind such a gate.
proc gated_in_shift {pin_name} {
  if {[behind_clock_gate $pin_name]} { return 1 }
  set target [get_pins -quiet $pin_name]
  if {$target eq ""} { set target [get_ports -quiet $pin_name] }
  if {$target eq ""} { return 0 }
  set starts [get_fanin -to $target -startpoints_only -flat]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    if {![behind_clock_gate [get_full_name $start]]} { return 0 }
  }
  return 1
}

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set channel [open $prefix.check_setup.txt w]
puts -nonewline $channel $setup_log
close $channel
set gated 0
set other {}
foreach line [split $setup_log \n] {
  if {![regexp {^  (\S+)$} $line -> pin]} {
    if {[string trim $line] ne "" && ![string match {*unconstrained endpoints*} $line]} { lappend other $line }
    continue
  }
  if {$mode eq "shift" && [gated_in_shift $pin]} {
    incr gated
  } else {
    lappend other $pin
  }
}
if {$gated} {
  puts "check_setup: $gated endpoints behind clock gates held open by scan_en (shift)"
}
if {[llength $other]} {
  puts [join [lrange $other 0 20] \n]
  lappend failures "check_setup: [llength $other] findings (see [file tail $prefix.check_setup.txt])"
}

# Endpoint slacks
# Paths under a crossing bound count for the clock that captures them.
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set capture [get_property $path endpoint_clock]
  lappend endpoints [list [get_full_name [get_property $path endpoint]] \
    [expr {$capture eq "" ? "" : [get_name $capture]}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

# Slack per clock
set channel [open $prefix.slack.txt w]
foreach clock {clk hclk} {
  set worst ""
  set total 0.0
  set count 0
  foreach endpoint $endpoints {
    lassign $endpoint name capture slack
    if {$capture ne $clock} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
    incr count
  }
  set line [format "%-5s endpoints %6d  WNS %8.1f ps  TNS %10.1f ps" $clock $count [expr {$worst eq "" ? 0 : $worst}] $total]
  puts $line
  puts $channel $line
}
close $channel

# Weight loop stages
# Registers in ric_nlms carry their stage in the prefix l1_ to l8_. Endpoints
# are grouped by that prefix, with the start of each group's worst path.
set stage_patterns {
  l1_ {u_nlms.l1_*}
  l2_ {u_nlms.l2_*}
  l3_ {u_nlms.l3_*}
  l4_ {u_nlms.l4_*}
  l5_ {u_nlms.l5_*}
  l6_ {u_nlms.l6_*}
  l7_ {u_nlms.l7_*}
  l8_ {u_nlms.l8_*}
  other {u_nlms.*}
}
set stage_worst [dict create]
set stage_count [dict create]
foreach endpoint $endpoints {
  lassign $endpoint name capture slack start
  foreach {label pattern} $stage_patterns {
    if {![string match $pattern $name]} continue
    if {![dict exists $stage_worst $label] || $slack < [lindex [dict get $stage_worst $label] 0]} {
      dict set stage_worst $label [list $slack $start $name]
    }
    dict incr stage_count $label
    break
  }
}
set channel [open $prefix.loop_stages.txt w]
foreach {label pattern} $stage_patterns {
  if {![dict exists $stage_worst $label]} continue
  lassign [dict get $stage_worst $label] slack start name
  set line [format "loop %-5s endpoints %5d  worst %8.1f ps  from %s to %s" $label [dict get $stage_count $label] $slack $start $name]
  puts $line
  puts $channel $line
}
close $channel

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $prefix.worst_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $prefix.worst_paths.txt

# Macros
# Each lies inside the core, on the manufacturing grid, and overlaps no other.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros] checked"

# Standard cells
# Global placement leaves cells off the rows, so only a legalized database is
# held to check_placement.
if {$stage ne "4_gplace"} {
  if {[catch {check_placement -verbose -report_file_name $prefix.placement.txt} message]} {
    lappend failures "check_placement: $message"
  }
}

# Supplies
# Every supply pin is on its net, and each net reaches its M9 pins.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are unconnected"
}
# The grid is the same in both modes and takes over a minute to trace, so
# only the functional report traces it.
if {$mode eq "func"} {
  # M8 and M9 carry no resistance in the technology LEF, and PSM stops on such
  # layers (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  # Cells after global placement are not on the rails yet, so there only the
  # grid's own shapes are traced.
  set grid_options [expr {$stage eq "4_gplace" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
}

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt $share]
if {$share > 25.0} {
  lappend failures [format "SLVT share %.1f%% is above 25%%" $share]
}

if {[llength $failures]} {
  puts "report $stage $mode: FAIL"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "report $stage $mode: PASS"
