# Timing ECO on a routed database, one round from ECO_FROM to ECO_TO
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $::env(RESULT_DIR)/$from.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]

# Extracted parasitics, one RC set for both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/$from.spef
}
# Constraints again on the extracted wires (read_constraints in
# flow/platform.tcl), and the wires again after them
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULT_DIR)/$from.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins and places of every net, to find the wires that the repair breaks
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}


# Clock leaves with a slow sink
# Some leaves of the gated trees are routed on M2 and M3 only, and their far
# sinks come near the clock pins' slew limit. With ECO_CLOCK_SLEW set, each
# leaf with a sink slower than that at SS gets a second buffer, fed from the
# same net as the first, which takes over the half of the sinks farther from
# the first.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set slow_leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $::env(ECO_CLOCK_SLEW)} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_leaves [$net getName] $net
    set slew [get_property $pin slew_max_rise]
    if {![info exists leaf_slew([$net getName])] || $slew > $leaf_slew([$net getName])} {
      set leaf_slew([$net getName]) $slew
    }
  }
  set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set index 0
  dict for {name net} $slow_leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    # A leaf on its clock gate's own output is left as it is, since a second
    # buffer fed ahead of the gate would bypass it. Sign-off's clock-pin slew
    # check (60 ps at TT) judges it.
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      puts [format "eco: clock leaf %s (%.1f ps at SS) is driven by %s, not a buffer, and is not split" \
        $name $leaf_slew($name) [$driver_inst getName]]
      continue
    }
    lassign [$driver_inst getLocation] driver_x driver_y
    set ranked {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]

    set buffer [odb::dbInst_create $block $split_master "clkbuf_split_$index"]
    set split_net [odb::dbNet_create $block "clknet_split_$index"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $split_net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts "eco: clock leaf $name keeps [expr {[llength $sinks] - [llength $far]}] sinks, clkbuf_split_$index takes [llength $far]"
    incr index
  }
}

# Repair
# As in the earlier stages, the scan enable is freed for hold repair on the
# shift paths and its setup is left out of this session.
free_scan_enable
keep_l3_margin
# Setup is repaired with 5 ps to spare, since the reroute after the repair
# moves the slack: the third pass's second round ended its repair at +0.1 ps
# and was routed at -6.7 ps.
# Buffers are not removed: each removal joins two routed nets and leaves a
# larger rewired net behind, and on the build of d865b97 the resizer's
# buffer removal move stopped the first round with a segmentation fault
# (rsz::UnbufferMove::doMove, in its slack estimate).
# The global router routes first, which sets up its view of the nets. On
# the build of 220cfa1 the second round stopped with a segmentation fault in
# grt::GlobalRouter::addDirtyNet at its first change, which a cell swap or a
# rewired pin reports to the global router: in the setup repair's buffer
# move, then with buffering left out in its pin swap move, then with that
# left out too in a threshold swap. With the global route ahead of it, the
# same round ran through. Nets with wires keep them, so this route only
# reads the layout.
# Setup is then repaired by sizing and threshold swaps only, which closed
# the first round of that build; the moves that rewire pins (buffering, pin
# swaps, gate cloning) are left out, since they were the first to stop.
global_route -congestion_iterations 50 -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
# The libraries' slew limit of 320 ps, which sign-off checks, on the
# extracted wires (repair_extracted_slew in flow/platform.tcl)
repair_extracted_slew 320 10 $to
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering \
  -skip_pin_swap -skip_gate_cloning -verbose
repair_hold 10

# Only new and resized cells move: the others are locked while the new ones
# are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Wires of changed nets go
# These are the nets whose pins changed or moved and every net on a new or
# resized cell, since a resized cell's pins have new shapes. Nets of the
# cells beside them keep their wires: the stops at a pin without access
# point (DRT-1231) that this once guarded against came from kept wires that
# end on a gcell line inside a pin, which flow/eco_route.tcl clears.
proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND}} { return 0 }
  if {[$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

set nets [dict create]
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  dict set nets $name [$block findNet $name]
}
set changed [dict size $nets]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
}
set cleared 0
dict for {name net} $nets { incr cleared [destroy_wire $net] }
puts "eco: $changed nets changed, $moved cells new or resized, [dict size $nets] nets to route, $cleared wires removed"

# Guides
# The global router passes over nets that have wires, so only the nets
# without them get new guides, and every kept wire keeps its own.
global_route -congestion_iterations 50 -allow_congestion

# The detailed route follows in sessions of its own (flow/eco_route.sh),
# which keep the wires of untouched nets and the clock's.
write_db $::env(RESULT_DIR)/${to}_edit.odb
