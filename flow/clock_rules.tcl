# Clock routing rules (specification, Floorplan and clocking, "Clock routing
# plan")
# Every net of a clock tree that drives no clock sink (a register's CK, a
# clock gate's CLK counts as a tree node, an SRAM's clk) carries a rule:
# the trunk from the pin and the H-tree levels of clk (levels 0 to 4) take
# double spacing on M4 to M7 and five times the width on M6 and M7 (160 nm),
# the other nets above the leaves (taps, the gates' inputs and their branch
# nets, the upper hclk nets) double spacing. The design rule deck forbids a
# width that is an even multiple of the layer's minimum (M6.W.3, M7.W.3), and
# the technology file lists 32, 160, 288 nm and up on M6 and M7, so 160 nm is
# the first width above the minimum that both allow. On M4 and M5 the router
# could not build a wider wire in rectangles, which every layer from M2 to M7
# asks (tests/cases/clock_rules/rect_only_repro.tcl). A net that reaches a
# sink keeps the default rule for pin access. On M1 to M3, where every net
# meets its buffer pins, both rules keep the layer's own width and spacing.
set clock_rule_wide CLK_5W2S
set clock_rule_spaced CLK_2S

# Walks a clock tree from a port's net through buffers, inverters and clock
# gates, and gives each net above the sinks its rule, in a dict of net name to
# rule.
proc clock_rule_plan {ports} {
  global clock_rule_wide clock_rule_spaced
  set block [ord::get_db_block]
  set plan [dict create]
  foreach port $ports {
    set todo [list [[$block findBTerm $port] getNet]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      set sink 0
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
          set sink 1
        } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
          set out [[$inst findITerm $output] getNet]
          if {$out ne "NULL"} { lappend next $out }
        } else {
          error "clock_rules: [$net getName] reaches [$inst getName] ($master), outside the tree"
        }
      }
      if {!$sink} {
        set name [$net getName]
        if {$port eq "clk" && ($name eq "clk" || [regexp {^clknet_clk_(root|trunk_[0-9]+|[1-4]_[0-9]+)$} $name])} {
          dict set plan $name $clock_rule_wide
        } else {
          dict set plan $name $clock_rule_spaced
        }
      }
      lappend todo {*}$next
    }
  }
  return $plan
}

# Creates both rules and sets them on the planned nets; every other net is on
# the default rule.
proc apply_clock_rules {ports} {
  global clock_rule_wide clock_rule_spaced
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $clock_rule_wide] eq "NULL"} {
    create_ndr -name $clock_rule_wide -width {M1:M5 *1 M6:M7 *5} -spacing {M1:M3 *1 M4:M7 *2}
  }
  if {[$block findNonDefaultRule $clock_rule_spaced] eq "NULL"} {
    create_ndr -name $clock_rule_spaced -width {M1:M7 *1} -spacing {M1:M3 *1 M4:M7 *2}
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
  set plan [clock_rule_plan $ports]
  set counts [dict create $clock_rule_wide 0 $clock_rule_spaced 0]
  dict for {name rule} $plan {
    [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
    dict incr counts $rule
  }
  dict for {rule count} $counts {
    puts "clock_rules: $count nets on $rule"
  }
  return $plan
}
