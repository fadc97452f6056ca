# Scan chains stitched again by clock leaf, once the tree stands
#
# A shift path between two registers on different leaves sees the skew
# between them and needs hold buffers. The chains of each clock domain are
# therefore laid out again along the leaves: the leaves are taken in a snake
# of horizontal stripes across the core, the registers of a leaf stay next to
# each other in the chain, and the sequence is cut into chains of equal
# length. Chain membership changes, the ports and the port buffers do not.

proc leaf_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Order of the leaves: stripes from the south up, the first running west
# from the ports on the east edge, the next back east, and so on.
proc leaf_snake {insts stripes} {
  set by_leaf {}
  foreach inst $insts {
    dict lappend by_leaf [[$inst findITerm CLK] getNet] $inst
  }
  set leaves {}
  dict for {net members} $by_leaf {
    lappend leaves [concat [leaf_centre $members] [list $members]]
  }
  set leaves [lsort -integer -index 1 $leaves]
  set total [llength $insts]
  set order {}
  set stripe_members {}
  set stripe 0
  set count 0
  foreach leaf $leaves {
    lappend stripe_members $leaf
    incr count [llength [lindex $leaf 2]]
    if {$count >= ($stripe + 1) * $total / $stripes || $leaf eq [lindex $leaves end]} {
      set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
      foreach entry [lsort -integer $direction -index 0 $stripe_members] {
        foreach inst [lsort -command [list compare_x $direction] [lindex $entry 2]] {
          lappend order $inst
        }
      }
      set stripe_members {}
      incr stripe
    }
  }
  return $order
}

proc compare_x {direction a b} {
  set difference [expr {[inst_x $a] - [inst_x $b]}]
  if {$direction eq "-decreasing"} { set difference [expr {-$difference}] }
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}

# A synchronizer's first stage is followed by its own second stage, so that
# no chain ends on it and its output reaches no other register.
proc keep_synchronizers {order} {
  foreach first $order {
    if {![string match *first_stage* [$first getName]]} continue
    set seconds {}
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend seconds $inst
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    if {[llength $seconds] != 1} {
      error "[$first getName] drives [llength $seconds] registers, expected its second stage only"
    }
    set second [lindex $seconds 0]
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
  }
  return $order
}

proc stitch_by_leaf {chain_in chain_out} {
  set block [ord::get_db_block]

  # Chains and their domains from the placement-time stitch
  # The chain file holds names without the database's escapes.
  set by_name {}
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set domains {}
  set chain_ids {}
  set channel [open $chain_in]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] index clock name
    if {![dict exists $by_name $name]} { error "scan: $name of chain $index is not in the database" }
    set inst [dict get $by_name $name]
    dict lappend domains $clock $inst
    if {![dict exists $chain_ids $clock]} { dict set chain_ids $clock {} }
    if {[lsearch -exact [dict get $chain_ids $clock] $index] < 0} { dict lappend chain_ids $clock $index }
  }
  close $channel

  set channel [open $chain_out w]
  dict for {clock members} $domains {
    set indices [lsort -integer [dict get $chain_ids $clock]]
    set chain_count [llength $indices]
    set order [keep_synchronizers [leaf_snake $members [expr {2 * $chain_count}]]]
    set total [llength $order]
    set leaf_changes 0
    set position 0
    set start 0
    foreach index $indices {
      incr position
      set end [expr {$position * $total / $chain_count - 1}]
      # A cut between a synchronizer's two stages moves one register on.
      if {$end < $total - 1 && [string match *first_stage* [[lindex $order $end] getName]]} {
        incr end
      }
      set chain [lrange $order $start $end]
      set start [expr {$end + 1}]
      if {[string match *first_stage* [[lindex $chain end] getName]]} {
        error "scan: chain $index would end on [[lindex $chain end] getName]"
      }
      set source [$block findNet scan_chain_${index}_in]
      if {$source eq "NULL"} { error "scan: net scan_chain_${index}_in is missing" }
      set previous_leaf ""
      foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [[$inst findITerm QN] getNet]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
        set previous_leaf $leaf
        puts $channel "$index\t$clock\t[string map {\\ {}} [$inst getName]]"
      }
      set output_buffer [$block findInst scan_out_buffer_$index]
      if {$output_buffer eq "NULL"} { error "scan: scan_out_buffer_$index is missing" }
      set output_pin [$output_buffer findITerm A]
      $output_pin disconnect
      $output_pin connect $source
    }
    puts "scan: $clock, $total registers in $chain_count chains, $leaf_changes steps between leaves"
  }
  close $channel
}
