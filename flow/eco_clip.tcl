# Clip ECO on the routed base layout: the netlist patch, placement of new
# cells and the global route; flow/eco_route.sh routes it in detail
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

# The detailed route, fill and the final database follow in sessions of
# their own (flow/eco_route.sh with flow/eco_clip_finish.tcl), which keep the
# wires of untouched nets and the clock's, and reroute every signal net only
# if the first attempt stops or leaves violations.
write_db $out/6_edit.odb
