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
      # no net further than 60 um is taken, to keep the gate's clock slew low.
      set best ""
      foreach candidate $candidates {
        lassign $candidate x y arrival output
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance > 60.0} continue
        set miss [expr {abs(($arrival - $wanted) * 1e12 + 0.2 * $distance)}]
        set cost [expr {$miss + $distance / 3.0}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set choice $output
          set choice_arrival $arrival
          set choice_distance $distance
        }
      }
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
