# Clip ECO on the routed base layout: the netlist patch, placement of new
# cells, incremental routing, fill and the final views
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
set base $::env(ECO_BASE)
set out $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
file mkdir $reports

read_db $base/6_final.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Fill goes now and comes back after routing, as in the base flow. Its names
# follow the sites, so untouched gaps get the same fill again.
remove_fillers

set db [ord::get_db]
set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

# Netlist patch
# Each line of the patch names one edit. Nets on both sides of every
# reconnection, and those of removed cells, lose their wires further down.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { error "eco_clip: no [string tolower $kind] $name" }
  return $object
}

set channel [open $out/eco_patch.txt]
set new_cells {}
set counts [dict create net 0 cell 0 connect 0 remove 0 destroy 0]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [split $line " "]
  set kind [lindex $fields 0]
  dict incr counts $kind
  switch -- $kind {
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      touch $net
    }
    cell {
      lassign $fields -> name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco_clip: no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
    connect {
      lassign $fields -> inst_name pin net_name
      set inst [find Inst $inst_name]
      # Spare gates carry dont_touch, which odb enforces on reconnection.
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco_clip: no pin $inst_name/$pin" }
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      set net [find Net $net_name]
      $iterm connect $net
      touch $net
    }
    remove {
      set inst [find Inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      odb::dbInst_destroy $inst
    }
    destroy {
      set net [find Net [lindex $fields 1]]
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    default {
      error "eco_clip: unknown edit $line"
    }
  }
}
close $channel
puts "eco_clip: patch of [dict get $counts cell] new cells, [dict get $counts net] new nets,\
  [dict get $counts connect] connections, [dict get $counts remove] cells and [dict get $counts destroy] nets removed"
global_connect

# Legalization of the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco_clip: %s (%s) at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# Wires of the touched nets
set cleared 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_clip: [dict size $touched] nets touched, $cleared wires removed"

# Guides for the whole block, since the incremental global route stopped
# with an edge usage underflow (GRT-0228) on this block
global_route -congestion_iterations 50 -allow_congestion

# Routing
# The router keeps the wires of the untouched nets and routes the rest from
# the guides. On this block it has stopped with DRT-1231 on scan
# inputs of untouched flops far from the patch. Then the pin and its place are
# reported, every signal wire goes and the block is routed again from its
# guides. ECO_FULL_ROUTE takes that way from the start. The clock nets keep
# their wires when the signal wires go, but the router may still move some
# of them (8 on the layout of 4284836).
proc route {} {
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::reports/6_final_drc.rpt
}

proc report_pin {pin} {
  global block
  set micron [$block getDbUnitsPerMicron]
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { return }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { return }
  set box [$inst getBBox]
  set nearest ""
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    set dx [expr {max([$macro_box xMin] - [$box xMax], [$box xMin] - [$macro_box xMax], 0)}]
    set dy [expr {max([$macro_box yMin] - [$box yMax], [$box yMin] - [$macro_box yMax], 0)}]
    set gap [expr {max($dx, $dy)}]
    if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list [$macro getName] $gap] }
  }
  set row_end ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    if {[$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
    set row_end [expr {min([$box xMin] - [$row_box xMin], [$row_box xMax] - [$box xMax])}]
  }
  puts [format "eco_clip: %s (%s %s) at (%.3f, %.3f) um, %.2f um from macro %s, %.2f um from its row end" \
    $pin [[$inst getMaster] getName] [$inst getOrient] [expr {double([$box xMin]) / $micron}] \
    [expr {double([$box yMin]) / $micron}] [expr {double([lindex $nearest 1]) / $micron}] [lindex $nearest 0] \
    [expr {double($row_end) / $micron}]]
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL"} {
    puts "eco_clip: its net [$net getName] was [expr {[dict exists $::touched [$net getName]] ? "" : "not "}]touched by the patch"
  }
}

set full_route [info exists ::env(ECO_FULL_ROUTE)]
if {!$full_route} {
  set route_messages ""
  if {[catch {tee -variable route_messages route} message]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_messages -> pin]} {
      error "eco_clip: routing stopped: $message"
    }
    puts "eco_clip: incremental routing stopped with DRT-1231"
    report_pin $pin
    set full_route 1
  }
}
if {$full_route} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco_clip: all $cleared signal wires removed, the block is routed again from its guides"
  route
}

# Fill and the final database, DEF and netlist, as for the base
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v

# Parasitics for the timing report, which reads the written database in a
# session of its own. After the netlist edits this session's timer gave
# +114.6 ps of setup slack on global-route estimates, and a fresh read of the
# same database -14.5 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
