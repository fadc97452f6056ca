# Reproducer: the detailed router cannot build double-width clock wires on M4
# and M5 of this block.
#
# From a global-route database of the base (6_2_grt.odb, with the clock
# rules of flow/clock_rules.tcl on its nets), the trunk and H-tree rule is
# made twice the width on M4 to M7, as first planned, and the block is routed
# for REPRO_ITERATIONS iterations (8 by default). The script then counts the
# router's markers by kind and layer and the nets they name. On the first
# ruled base build (runs/release_1_3.rst, Clock routing rules) the route left
# 185 markers after 8 iterations, 180 of them Rect Only on M4 and M5 of
# CLK_2W2S nets, and after 18 iterations it still held 118 to 160. Every layer from M2 to M7 is RECTONLY in the
# technology file, and a 48 nm wire on M4 or M5 meets the standard vias'
# 24 nm pads in shapes that are not rectangles.
#
# Usage: REPRO_IN=build/ric/6_2_grt.odb REPRO_OUT=/tmp/rect_only \
#   openroad -no_init -no_splash -exit tests/cases/clock_rules/rect_only_repro.tcl
# It takes about 12 minutes at eight threads.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
read_db $::env(REPRO_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
# The trunk rule is CLK_5W2S in the flow now, CLK_2W2S in the first ruled base.
set rule_name CLK_5W2S
if {[$block findNonDefaultRule $rule_name] eq "NULL"} { set rule_name CLK_2W2S }
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} { error "rect_only_repro: no trunk rule in $::env(REPRO_IN)" }
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  [$rule getLayerRule $layer] setWidth [expr {2 * [$layer getWidth]}]
  puts "rect_only_repro: $rule_name on $name [[$rule getLayerRule $layer] getWidth] nm wide"
}
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq $rule_name} { incr ruled }
}
puts "rect_only_repro: $ruled nets on $rule_name"
if {!$ruled} { error "rect_only_repro: no net on $rule_name" }
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::env(REPRO_OUT)
set iterations [expr {[info exists ::env(REPRO_ITERATIONS)] ? $::env(REPRO_ITERATIONS) : 8}]
detailed_route -droute_end_iter $iterations -verbose 1 -output_drc $::env(REPRO_OUT)/drc.rpt

set handle [open $::env(REPRO_OUT)/drc.rpt]
set report [read $handle]
close $handle
set kinds [dict create]
set nets [dict create]
foreach {- kind sources layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n[^\n]* on Layer (\S+)} $report] {
  dict incr kinds "$kind on $layer"
  foreach source $sources {
    set net [$block findNet [string range $source 4 end]]
    if {[string match net:* $source] && $net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      dict incr nets "[[$net getNonDefaultRule] getName]"
    }
  }
}
dict for {kind count} $kinds { puts "rect_only_repro: $count $kind" }
dict for {rule count} $nets { puts "rect_only_repro: $count markers name a net on $rule" }
