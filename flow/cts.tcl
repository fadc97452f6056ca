# Clock tree and timing repair at both corners
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
read_db $::env(RESULT_DIR)/5_2_spares.odb
read_corner_liberty
read_constraints
source $platform/setRC.tcl
set_dont_use_cells

set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, and not with the
# platform's mean clock resistance, which is near that of M2.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers. Their pins come off the clock net now and join a register leaf
# next to them once the tree stands.
proc clock_origin {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set origin [clock_origin [$pin getNet]]
  if {$origin eq ""} {
    error "[$inst getName] has no traceable clock"
  }
  lappend macro_clocks [list $inst $origin]
  $pin disconnect
}

# Tree
# The clock enters on the east edge, and the builder's H-tree over the 4:1
# register region runs its first branches along the long axis (80, then 40
# and 20 um segments). BUFx12 alone, in LVT, at root, branches and leaves
# keeps every level alike. Sink clustering is left to the builder's own
# search, which takes 10 sinks within 50 um (about 480 leaves, two to four
# rows each). Fixed clusters of 16 within 30 um, 24 within 40 and 30 within
# 60 gave more hold buffers after repair (2,242 for 24/40 against 1,963)
# and worse setup, and -balance_levels changed nothing, since the gates sit
# on a tree of their own; they are moved below.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each SRAM gets a clock buffer of its own at its clock pin, fed from the
# tree two levels above the leaf of the nearest register on the same clock
# origin. No leaf drives a long wire to a macro, and the macro is clocked
# about one tree level (30 ps at SS) ahead of its neighbours, because its
# inputs need 50 ps of hold where a register needs about 10. That took the
# hold violations after the tree from 802 to 495 endpoints, most of the
# difference at SRAM write data pins.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lassign [pin_centre $pin] x y
  dict lappend leaves [clock_origin $net] [list $x $y $net]
}
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $macro_clocks {
  lassign $entry inst origin
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves $origin] {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_net $net
    }
  }
  set feed $best_net
  foreach level {1 2} {
    set driver [net_driver $feed]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set name "clkbuf_macro_[string map {\\ {} . _ [ _ ] _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set clock_net [odb::dbNet_create $block "${name}_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  # Just outside the macro edge that carries the pin; legalised below
  set box [$inst getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $step - [$macro_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $step}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, nearest register %.1f um away" [$inst getName] $name \
    [$feed getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Placement of the tree buffers
detailed_placement

# Clock gates and scan chains along the built tree
set ::clock_tree_built 1
read_constraints
source $::env(ROOT)/flow/cts_gates.tcl
hook_gates_on_register_tree
rehang_leaves
rehang_leaves
source $::env(ROOT)/flow/scan_leaves.tcl
stitch_by_leaf $::env(RESULT_DIR)/5_1_scan.chains $::env(RESULT_DIR)/6_1_cts.chains
align_port_gates

# Propagated clocks
# Port delays count from the mean register clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_port_registers

# Setup and hold repair
# The scan enable is freed, so shift paths from QN to SI get hold repair
# along with the functional ones. The enable itself settles within a shift
# period of 10 ns, so its setup is left out of this session only. Hold is met
# with 10 ps to spare at every corner, since the block's hold reads a little
# worse in the chip's flat timing.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
optimize_mirroring
check_placement
global_connect

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Non-default rules off
# The builder gives each tree's root nets double spacing. With gates and SRAM
# buffers hung on those nets, global routing stopped after repair with an
# edge usage of 65535 (GRT-0228, an underflow), so every clock net is routed
# with the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

write_db $::env(RESULT_DIR)/6_1_cts.odb
