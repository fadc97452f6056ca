# One detailed route attempt on an edited, globally routed ECO database
#
# The router keeps the wires that the edits left and routes the nets without
# them. It has stopped with DRT-1231 (a pin without an access point) on scan
# inputs of cells that no edit touched. The pin then goes into ROUTE_PINS and
# the session exits with 3. The next attempt starts again from ROUTE_IN and
# also removes the wires of that pin's net and of every signal net on its
# cell and the cells within 1 um of it. Routing again in the session that
# stopped once left 196 violations that no pass cleared, so each attempt is a
# session of its own. Clock wires stay in every attempt, also when ROUTE_FULL
# takes every signal wire away.
source $::env(ROOT)/flow/platform.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
read_db $::env(ROUTE_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND}} { return 0 }
  if {[$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc find_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  return $inst
}

set pins {}
if {[file exists $::env(ROUTE_PINS)]} {
  set handle [open $::env(ROUTE_PINS)]
  set pins [split [string trim [read $handle]] \n]
  close $handle
}
set cleared 0
foreach pin $pins {
  if {$pin eq ""} continue
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { error "eco_route: cannot read pin $pin" }
  set inst [find_cell $inst_name]
  if {$inst eq "NULL"} { error "eco_route: no cell $inst_name" }
  set box [$inst getBBox]
  set near 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $micron || [$other_box xMin] > [$box xMax] + $micron} continue
    if {[$other_box yMax] < [$box yMin] - $micron || [$other_box yMin] > [$box yMax] + $micron} continue
    incr near
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      incr cleared [destroy_wire $net]
    }
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL"} { incr cleared [destroy_wire $net] }
  puts [format "eco_route: %s (%s) at (%.3f, %.3f) um stopped an earlier attempt; %d cells within 1 um" \
    $pin [[$inst getMaster] getName] [expr {double([$box xMin]) / $micron}] \
    [expr {double([$box yMin]) / $micron}] $near]
}
if {[info exists ::env(ROUTE_FULL)] && $::env(ROUTE_FULL) eq "1"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} continue
    incr cleared [destroy_wire $net]
  }
  puts "eco_route: every signal wire removed; clock wires kept"
}
puts "eco_route: $cleared more wires removed"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco_route: $unrouted nets without wires"

proc route {} {
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ROUTE_DRC)
}
set route_messages ""
if {[catch {tee -variable route_messages route} message]} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_messages -> pin]} {
    puts "eco_route: stopped with DRT-1231 at $pin"
    set handle [open $::env(ROUTE_PINS) a]
    puts $handle $pin
    close $handle
    exit 3
  }
  puts "eco_route: stopped: $message"
  exit 1
}

# The report lists each violation that the last pass left.
# A report that is not empty but names no violation is not read as clean.
set handle [open $::env(ROUTE_DRC)]
set report [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations == 0 && [string trim $report] ne ""} {
  puts "eco_route: the violation report is not empty but names no violation"
  exit 1
}
puts "eco_route: $violations violations left"
if {$violations > 0} { exit 4 }

if {[info exists ::env(ROUTE_FINISH)] && $::env(ROUTE_FINISH) ne ""} {
  source $::env(ROUTE_FINISH)
}
write_db $::env(ROUTE_OUT)

# Extraction drops the router's patches, so it follows the database write.
if {[info exists ::env(ROUTE_SPEF)] && $::env(ROUTE_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ROUTE_SPEF)
}
