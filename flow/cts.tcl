# Clock tree and timing repair at both corners
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/corners.tcl
read_db $::env(RESULT_DIR)/5_2_scan.odb
read_corner_liberty
read_constraints
source $platform/setRC.tcl
set_dont_use_cells

set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, and not with the
# platform's mean clock resistance, which is near that of M2.
set_wire_rc -clock -layer M5

# SRAM clock pins
# They come off the clock net and get buffers of their own once the register
# tree stands (hang_macros).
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

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[clock_origin [$pin getNet]] ne "clk"} {
    error "[$inst getName] is not clocked from clk"
  }
  lappend macros $inst
  $pin disconnect
}

# Trees
# Every level is a BUFx12 in LVT. The clk schedule cuts the 5,700 ungated
# registers in two, two, four, four and four, to 256 leaves of about 22, six
# levels below the trunk. No wire between two tree buffers is longer than
# 80 um; the trunk from the east edge gets repeaters at that spacing.
source $::env(ROOT)/flow/cts_gates.tcl
source $::env(ROOT)/flow/clock_tree.tcl
set micron [$block getDbUnitsPerMicron]
set tree_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
set tree_core [list [$core xMin] [$core yMin] [expr {[$core xMax] - [$tree_buffer getWidth]}] \
  [expr {[$core yMax] - [$tree_buffer getHeight]}]]
set tree_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend tree_macros [list [expr {[$box xMin] - $micron}] [expr {[$box yMin] - $micron}] \
    [expr {[$box xMax] + $micron}] [expr {[$box yMax] + $micron}]]
}
set tree_gates {}
set tree_level_masters(clk) {1 BUFx24_ASAP7_75t_L 2 BUFx24_ASAP7_75t_L}

# Spare flops
# They come off the clock net while the tree is built and join the nearest
# ungated leaf once it stands. Built into the tree, the 77 scattered sinks
# changed how it cut the ungated registers into leaves, and the skew at this
# stage rose from 74 to 96 ps.
set spare_clocks {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend spare_clocks $iterm
  }
}
foreach iterm $spare_clocks { $iterm disconnect }

build_clock_tree clk {2 2 4 4} 200 22 [expr {80 * $micron}] [expr {110 * $micron}] BUFx24_ASAP7_75t_L
build_clock_tree hclk {} 200 32 [expr {80 * $micron}] [expr {110 * $micron}] BUFx12_ASAP7_75t_L
detailed_placement

# Gates and SRAMs by arrival
set ::clock_tree_built 1
read_constraints
hang_gates clk [expr {100 * $micron}] 4 [expr {60 * $micron}]
hang_gates hclk [expr {100 * $micron}] 0 [expr {60 * $micron}]
detailed_placement
tune_levels clk 4
tune_levels hclk 4
set leaves [dict get $tree_level_nets(clk) $tree_leaf_level(clk)]
foreach iterm $spare_clocks {
  lassign [pin_point $iterm] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    set distance [nearest_distance [net_points $leaf] $pin_x $pin_y]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  $iterm connect [lindex $best 1]
}
puts "cts: [llength $spare_clocks] spare flops on their nearest leaves"
hang_macros clk $macros $tree_leaf_level(clk) 10 [expr {100 * $micron}]
detailed_placement

# Scan chains along the leaves
source $::env(ROOT)/flow/scan_leaves.tcl
stitch_by_leaf $::env(RESULT_DIR)/5_2_scan.chains $::env(RESULT_DIR)/6_1_cts.chains

# Propagated clocks
# Port delays count from the mean register clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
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
free_scan_enable
keep_l3_margin
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_hold 10

detailed_placement
optimize_mirroring
check_placement
global_connect

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Clock routing rules
# Every tree net above the leaves carries its rule from here on, so that the
# global and the detailed route both build it to that rule
# (flow/clock_rules.tcl). The builder's own rules, which the designed tree
# does not use, go first.
source $::env(ROOT)/flow/clock_rules.tcl
apply_clock_rules {clk hclk}

write_db $::env(RESULT_DIR)/6_1_cts.odb
