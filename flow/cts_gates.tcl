# Clock gates moved onto the register tree
#
# The tree builder puts the clock gates on a short tree of their own, apart
# from the registers, so a gated register was clocked about 130 ps before
# the ungated registers that feed it. Shift paths from such a register into
# an ungated one then needed several hold buffers each. Each gate is hung
# instead on the net of a register tree buffer near it, chosen so that the
# registers behind the gate are clocked with the ungated registers that feed
# their D inputs.

proc latest_clock_arrival {pin corner} {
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

proc iterm_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [latest_clock_arrival $pin slow]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins below a net, through buffers and inverters only
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Registers that drive a register's D input through at most four gates
proc fanin_registers {iterm} {
  set found {}
  set pins [list $iterm]
  for {set depth 0} {$depth < 5 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend found [$inst findITerm CLK]
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set pins $next
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {cost miss output arrival distance} of the candidate net between rmin and
# rmax um away that weighs least, or {}
proc nearest_arrival {candidates x0 y0 wanted rmin rmax} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach candidate $candidates {
    lassign $candidate x y arrival output
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > $rmax || ($rmin > 0 && $distance <= $rmin)} continue
    set miss [expr {abs(($arrival - $wanted) * 1e12 + 0.2 * $distance)}]
    set cost [expr {$miss + $distance / 3.0}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $miss $output $arrival $distance]
    }
  }
  return $best
}

proc hook_gates_on_register_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Gates, ungated registers and tree nets, by clock root
  set gates {}
  set ungated {}
  set tree_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set clock [clock_origin [[$inst findITerm CLK] getNet]]
      dict lappend gates $clock $inst
    } elseif {[string match SDFH* $master]} {
      set clock_pin [$inst findITerm CLK]
      set driver [net_driver [$clock_pin getNet]]
      if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set clock [clock_origin [$clock_pin getNet]]
        dict lappend ungated $clock $clock_pin
      }
    } elseif {[string match clkbuf_* [$inst getName]] && [regexp {^BUF} $master]} {
      set output [$inst findITerm Y]
      dict lappend tree_nets [clock_origin [$output getNet]] $output
    }
  }

  set old_nets {}

  # Arrivals are read off the timer's paths, which a timing report brings up
  # to date.
  estimate_parasitics -placement
  report_worst_slack -max
  dict for {clock gate_list} $gates {
    if {![dict exists $ungated $clock]} continue
    set arrivals {}
    foreach pin [dict get $ungated $clock] {
      set arrival [iterm_arrival $pin]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    set target [mean $arrivals]

    # Candidate nets: register tree buffer outputs with their arrival
    set candidates {}
    foreach output [dict get $tree_nets $clock] {
      set arrival [iterm_arrival $output]
      if {$arrival eq ""} continue
      lappend candidates [concat [iterm_centre $output] [list $arrival $output]]
    }

    foreach gate $gate_list {
      set clock_pin [$gate findITerm CLK]
      set gated [registers_below [[$gate findITerm GCLK] getNet]]
      if {![llength $gated]} continue
      set gate_arrival [iterm_arrival $clock_pin]
      set below {}
      foreach pin $gated { lappend below [iterm_arrival $pin] }
      set insertion [expr {[mean $below] - $gate_arrival}]

      # Wanted: the gated registers clocked with the ungated registers that
      # feed them, else with the mean
      set launch {}
      foreach pin $gated {
        foreach source [fanin_registers [[$pin getInst] findITerm D]] {
          if {[lsearch -exact $gated $source] >= 0} continue
          if {[clock_origin [$source getNet]] ne $clock} continue
          set arrival [iterm_arrival $source]
          if {$arrival ne ""} { lappend launch $arrival }
        }
      }
      set local_target [expr {[llength $launch] ? [mean $launch] : $target}]
      set wanted [expr {$local_target - $insertion}]
      lassign [iterm_centre $clock_pin] gate_x gate_y

      # The wire to the gate adds about 0.2 ps a micron at SS. A net that
      # misses the wanted arrival by 1 ps weighs as much as 3 um of wire, and
      # no net further than 60 um is taken, to keep the gate's clock slew low,
      # unless every net within 60 um misses by more than 20 ps: then a net
      # within 100 um that misses by 10 ps less is taken. The odd stage gate
      # of the store, whose registers include port registers, found no net
      # within 60 um less than 60 ps late on the fourth pass.
      set near [nearest_arrival $candidates $gate_x $gate_y $wanted 0.0 60.0]
      if {![llength $near] || [lindex $near 1] > 20.0} {
        set far [nearest_arrival $candidates $gate_x $gate_y $wanted 60.0 100.0]
        if {[llength $far] && (![llength $near] || [lindex $far 1] < [lindex $near 1] - 10.0)} {
          set near $far
        }
      }
      set best [lindex $near 0]
      lassign $near - - choice choice_arrival choice_distance
      if {$best eq ""} {
        puts "cts: [$gate getName] stays on its own tree, no register tree net within 60 um"
        continue
      }
      set old_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [$choice getNet]
      puts [format "cts: %s on %s, %d launching registers at %.0f ps, registers %.0f ps after the gate, gate wanted at %.0f ps, net at %.0f ps, %.1f um away" \
        [$gate getName] [[$choice getNet] getName] [llength $launch] [expr {$local_target * 1e12}] [expr {$insertion * 1e12}] [expr {$wanted * 1e12}] \
        [expr {$choice_arrival * 1e12}] $choice_distance]
      lappend old_nets [$old_net getName]
    }
  }

  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_idle_tree $net }
  }
}

# Tree buffers left without loads go, back towards the root
proc remove_idle_tree {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} return
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Leaves hung back onto the tree by arrival
#
# The builder's leaves do not all sit below the tree node that drives them.
# On the fourth pass, nine leaves at x = 129 to 215 um hung on a level-6
# node at x = 113 um through a long-wire buffer that the builder's own
# clock net repair added after its balancing (wire10182): one buffer level
# and about 100 um of wire more than their neighbours, and their 110
# registers, among them the sample input and time base registers at the
# ports, were clocked 50 to 60 ps after the mean at SS. Each leaf whose
# registers sit more than 20 ps after the mean of the ungated registers is
# hung instead on the tree buffer output near it that brings its registers
# nearest the mean, with the same weights as the gates (0.2 ps a micron of
# wire, 1 ps of miss against 3 um, at most 100 um). A leaf moves only where
# that gains 10 ps, and no net takes more than three such leaves, so that
# its own arrival stays as measured. The nets of the SRAM clock buffers take
# no leaf. Early leaves stay: the build of 1ac9652 also moved leaves more
# than 20 ps before the mean, among them the leaf of the sample bus register
# that feeds all 32 correlator lanes, and the correlator's chain paths then
# missed setup by up to 50 ps after the first ECO round. This runs after the
# gates are hung, whose wires load the tree nets they hang on, and a second
# time on the arrivals that the first one leaves. Tree buffers left idle go.
proc rehang_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set leaves {}
  set tree_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      dict lappend leaves [[$driver getInst] getName] $clock_pin
    } elseif {[regexp {^(clkbuf_|delaybuf_|wire)} [$inst getName]] && ![string match clkbuf_macro_* [$inst getName]]
              && [regexp {^BUF} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      dict set tree_nets [[$output getNet] getName] $output
    }
  }

  estimate_parasitics -placement
  report_worst_slack -max

  # Targets by clock origin: the mean of the ungated registers
  set by_origin {}
  set leaf_info {}
  dict for {name pins} $leaves {
    set inst [$block findInst $name]
    set output [$inst findITerm Y]
    # A leaf drives registers only
    set pure 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set pure 0 }
    }
    if {!$pure} continue
    set origin [clock_origin [$output getNet]]
    set arrivals {}
    foreach pin $pins {
      set arrival [iterm_arrival $pin]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} continue
    dict lappend by_origin $origin {*}$arrivals
    dict set leaf_info $name [list $origin [mean $arrivals] [llength $arrivals]]
    if {[dict exists $tree_nets [[$output getNet] getName]]} {
      dict unset tree_nets [[$output getNet] getName]
    }
  }

  set candidates {}
  dict for {net_name output} $tree_nets {
    set arrival [iterm_arrival $output]
    if {$arrival eq ""} continue
    set origin [clock_origin [$output getNet]]
    dict lappend candidates $origin [concat [iterm_centre $output] [list $arrival $output]]
  }

  set taken {}
  set old_nets {}
  set moved 0
  dict for {name info} $leaf_info {
    lassign $info origin leaf_mean count
    set target [mean [dict get $by_origin $origin]]
    set off [expr {($leaf_mean - $target) * 1e12}]
    if {$off <= 20.0} continue
    if {![dict exists $candidates $origin]} continue
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set insertion [expr {$leaf_mean - [iterm_arrival $input]}]
    set wanted [expr {$target - $insertion}]
    lassign [iterm_centre $input] leaf_x leaf_y
    set best ""
    foreach candidate [dict get $candidates $origin] {
      lassign $candidate x y arrival output
      set net [$output getNet]
      if {[$net getName] eq [[$input getNet] getName]} continue
      if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 3} continue
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      if {$distance > 100.0} continue
      set miss [expr {($arrival - $wanted) * 1e12 + 0.2 * $distance}]
      set cost [expr {abs($miss) + $distance / 3.0}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set choice $net
        set choice_miss $miss
        set choice_distance $distance
      }
    }
    if {$best eq "" || abs($choice_miss) > abs($off) - 10.0} {
      puts [format "cts: leaf %s stays, %d registers %+.0f ps from the mean" $name $count $off]
      continue
    }
    set old_net [$input getNet]
    $input disconnect
    $input connect $choice
    dict incr taken [$choice getName]
    lappend old_nets [$old_net getName]
    incr moved
    puts [format "cts: leaf %s from %s to %s, %d registers %+.0f ps from the mean, expected %+.0f ps, %.1f um away" \
      $name [$old_net getName] [$choice getName] $count $off $choice_miss $choice_distance]
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_idle_tree $net }
  }
  puts "cts: $moved leaves hung again"
  return $moved
}

# Port registers against the mean arrival
#
# Sign-off bounds the clock arrival of each register at a port against the
# mean of all registers. This report lists, from the flow's own estimate at
# the slow corner, the registers that an input port reaches through logic
# alone (at D, or at SI for the first register of a scan chain) or that
# reach an output port so, with their distance from the mean
# of the registers on the same clock port. It decides nothing: it shows
# after the tree whether the leaves of those registers are placed right.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk hclk scan_en}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set visited {}
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[string match SDFH* $master]} {
          if {!$input || [[$iterm getMTerm] getName] in {D SI}} { dict set found [$inst getName] 1 }
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The clock port behind a clock net, through buffers and gates
proc clock_port {net} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 8} {incr depth} {
    set origin [clock_origin $net]
    if {$origin eq "" || [$block findBTerm $origin] ne "NULL"} { return $origin }
    set inst [$block findInst $origin]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} { return $origin }
    set net [[$inst findITerm CLK] getNet]
  }
  return ""
}

proc report_port_registers {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  report_worst_slack -max
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set arrival [iterm_arrival $pin]
    if {$arrival eq ""} continue
    set clock [clock_port [$pin getNet]]
    dict lappend by_clock $clock $arrival
    dict set arrival_of [$inst getName] [list $clock $arrival]
  }
  set rows {}
  foreach name [port_registers] {
    if {![info exists arrival_of] || ![dict exists $arrival_of $name]} continue
    lassign [dict get $arrival_of $name] clock arrival
    set off [expr {($arrival - [mean [dict get $by_clock $clock]]) * 1e12}]
    lappend rows [list $off $name $clock]
  }
  set rows [lsort -real -index 0 $rows]
  set worst 0.0
  foreach row $rows { set worst [expr {max($worst, abs([lindex $row 0]))}] }
  puts [format "cts: %d port registers, worst %.1f ps from the mean (latest arrival, slow corner)" [llength $rows] $worst]
  foreach row [concat [lrange $rows 0 4] [lrange $rows end-9 end]] {
    puts [format "cts:   %+6.1f ps %s (%s)" {*}$row]
  }
}

# Gates of port registers moved by measured arrival
#
# A gate is hung by the arrival estimated before it moves, with an allowance
# for its wire, and the leaves that move after it shift the mean. On the
# build of d865b97 that left the store's odd stage registers, among them the
# first register of a scan chain, 44 to 54 ps before the mean after the tree
# and 50 to 68 ps before it once routed, and the correlator's slice 7
# result registers, aimed at the chain that feeds them, 34 and then 44 ps
# early. Once the tree and the chains stand, each gate whose registers
# include port registers at more than 15 ps from the mean is tried on the
# four tree nets within 100 um whose arrival fits best, each timed after the
# move, and stays on the one that brings its port registers nearest the mean.
proc port_offset {members clock} {
  set block [ord::get_db_block]
  set all {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {[clock_port [$pin getNet]] ne $clock} continue
    set arrival [iterm_arrival $pin]
    if {$arrival ne ""} { lappend all $arrival }
  }
  set own {}
  foreach pin $members {
    set arrival [iterm_arrival $pin]
    if {$arrival ne ""} { lappend own $arrival }
  }
  if {![llength $own] || ![llength $all]} { return "" }
  return [expr {([mean $own] - [mean $all]) * 1e12}]
}

proc align_port_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports {}
  foreach name [port_registers] { dict set ports $name 1 }

  set tree_nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_macro_* [$inst getName]]
        && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend tree_nets $output }
    }
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set old_nets {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set members {}
    foreach pin [registers_below [[$gate findITerm GCLK] getNet]] {
      if {[dict exists $ports [[$pin getInst] getName]]} { lappend members $pin }
    }
    if {![llength $members]} continue
    set clock_pin [$gate findITerm CLK]
    set clock [clock_port [$clock_pin getNet]]
    set off [port_offset $members $clock]
    if {$off eq ""} {
      puts "cts: [$gate getName] has port registers without a clock arrival, stays"
      continue
    }
    if {abs($off) <= 15.0} {
      puts [format "cts: %s, %d port registers %+.1f ps from the mean, stays" [$gate getName] [llength $members] $off]
      continue
    }
    set needed [expr {[iterm_arrival $clock_pin] - $off * 1e-12}]
    lassign [iterm_centre $clock_pin] gate_x gate_y
    set ranked {}
    foreach output $tree_nets {
      # Ungated nets of the same clock only: a gate behind another gate
      # would gate its registers twice.
      if {[clock_origin [$output getNet]] ne $clock} continue
      if {[$output getNet] eq [$clock_pin getNet]} continue
      lassign [iterm_centre $output] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance > 100.0} continue
      set arrival [iterm_arrival $output]
      if {$arrival eq ""} continue
      lappend ranked [list [expr {abs(($arrival - $needed) * 1e12 + 0.2 * $distance)}] $output $distance]
    }
    set start_net [$clock_pin getNet]
    set best_net $start_net
    set best_off $off
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
      lassign $entry - output distance
      $clock_pin disconnect
      $clock_pin connect [$output getNet]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set tried [port_offset $members $clock]
      if {$tried eq ""} continue
      puts [format "cts: %s on %s (%.1f um) puts its port registers %+.1f ps from the mean" \
        [$gate getName] [[$output getNet] getName] $distance $tried]
      if {abs($tried) < abs($best_off)} {
        set best_off $tried
        set best_net [$output getNet]
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    if {$best_net ne $start_net} { lappend old_nets [$start_net getName] }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    puts [format "cts: %s, %d port registers from %+.1f to %+.1f ps from the mean, on %s" \
      [$gate getName] [llength $members] $off $best_off [$best_net getName]]
  }
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_idle_tree $net }
  }
}
