# Clock trees built by script (the specification, Floorplan and clocking)
#
# A clock's ungated registers are cut into parts of equal count, each cut
# across the longer side of its part's bounding box, by a fixed schedule of
# two- and four-way cuts, so that every leaf sits at the same depth. A
# parent buffer stands at the centre of its children's bounding box. Each
# clock gate's registers get a subtree of their own below the gate, and the
# gate hangs on the tree level that brings them to the ungated registers'
# arrival. Each SRAM gets a buffer at its clock pin, hung one level above
# the leaves or higher, as its hold at FF asks.

# Pin centre in database units
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks {x y iterm} in parts of equal count, each cut across its longer side
proc split_sinks {sinks parts} {
  if {$parts == 1 || [llength $sinks] < 2} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# A point that no macro covers, moved out across the nearest macro edge
proc free_point {x y} {
  global tree_macros tree_core
  lassign $tree_core core_x0 core_y0 core_x1 core_y1
  set x [expr {max($core_x0, min($core_x1, $x))}]
  set y [expr {max($core_y0, min($core_y1, $y))}]
  foreach box $tree_macros {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set moves [lsort -integer -index 0 [lmap move $moves {
      lassign $move distance move_x move_y
      if {$move_x <= $core_x0 || $move_x >= $core_x1 || $move_y <= $core_y0 || $move_y >= $core_y1} continue
      set move
    }]]
    lassign [lindex $moves 0] distance x y
  }
  return [list $x $y]
}

# Plan of a subtree: leaves take the sinks, a parent stands at the centre of
# its children's bounding box. Returns the node's index in tree_nodes.
proc plan_subtree {sinks schedule level} {
  global tree_nodes
  if {![llength $schedule]} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    set children {}
  } else {
    set children [lmap part [split_sinks $sinks [lindex $schedule 0]] {
      plan_subtree $part [lrange $schedule 1 end] [expr {$level + 1}]
    }]
    set xs [lmap child $children { dict get [lindex $tree_nodes $child] x }]
    set ys [lmap child $children { dict get [lindex $tree_nodes $child] y }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set sinks {}
  }
  lassign [free_point $x $y] x y
  lappend tree_nodes [dict create level $level x $x y $y children $children sinks $sinks]
  return [expr {[llength $tree_nodes] - 1}]
}

# Plan of the upper tree: each entry of cuts halves every region across its
# longer side (2) or quarters it across both (4), and a node stands at the
# centre of its region, so the wires of one level are alike. A region
# without sinks is dropped. The last regions hold the taps, one for every
# tap_size sinks or fewer, cut by count and each at the centre of its sinks.
# A tap drives leaves of about leaf_size sinks. Returns the indices of the
# region's nodes in tree_nodes.
proc plan_region {sinks region cuts tap_size leaf_size level} {
  global tree_nodes
  lassign $region x0 y0 x1 y1
  if {![llength $cuts]} {
    set taps {}
    foreach part [split_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $tap_size))}]] {
      set leaves [expr {max(1, int(round(double([llength $part]) / $leaf_size)))}]
      set children [lmap leaf [split_sinks $part $leaves] { plan_subtree $leaf {} [expr {$level + 1}] }]
      set xs [lmap sink $part { lindex $sink 0 }]
      set ys [lmap sink $part { lindex $sink 1 }]
      lassign [free_point [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] x y
      lappend tree_nodes [dict create level $level x $x y $y children $children sinks {}]
      lappend taps [expr {[llength $tree_nodes] - 1}]
    }
    return $taps
  }
  set x_middle [expr {($x0 + $x1) / 2}]
  set y_middle [expr {($y0 + $y1) / 2}]
  if {[lindex $cuts 0] == 4} {
    set parts [list [list $x0 $y0 $x_middle $y_middle] [list $x_middle $y0 $x1 $y_middle] \
      [list $x0 $y_middle $x_middle $y1] [list $x_middle $y_middle $x1 $y1]]
  } elseif {$x1 - $x0 >= $y1 - $y0} {
    set parts [list [list $x0 $y0 $x_middle $y1] [list $x_middle $y0 $x1 $y1]]
  } else {
    set parts [list [list $x0 $y0 $x1 $y_middle] [list $x0 $y_middle $x1 $y1]]
  }
  set groups {}
  foreach part $parts {
    lassign $part part_x0 part_y0 part_x1 part_y1
    set inside {}
    foreach sink $sinks {
      lassign $sink x y
      if {$x >= $part_x0 && $x < $part_x1 && $y >= $part_y0 && $y < $part_y1} { lappend inside $sink }
    }
    if {[llength $inside]} { lappend groups [list $part $inside] }
  }
  # A last region of fewer than half a leaf joins the fullest of its
  # siblings, since its one small leaf would come early.
  if {[llength $cuts] == 1 && [llength $groups] > 1} {
    set groups [lsort -integer -decreasing -index 0 [lmap group $groups { list [llength [lindex $group 1]] {*}$group }]]
    set kept [list [lrange [lindex $groups 0] 1 2]]
    foreach group [lrange $groups 1 end] {
      lassign $group count part inside
      if {$count < $leaf_size / 2} {
        lset kept 0 1 [concat [lindex $kept 0 1] $inside]
      } else {
        lappend kept [list $part $inside]
      }
    }
    set groups $kept
  }
  set children {}
  foreach group $groups {
    lassign $group part inside
    lappend children {*}[plan_region $inside $part [lrange $cuts 1 end] $tap_size $leaf_size [expr {$level + 1}]]
  }
  lassign [free_point $x_middle $y_middle] x y
  lappend tree_nodes [dict create level $level x $x y $y children $children sinks {}]
  return [list [expr {[llength $tree_nodes] - 1}]]
}

proc place_buffer {name x y {master ""}} {
  global tree_buffer
  if {$master eq ""} { set master $tree_buffer }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffers and nets of a planned subtree below the net that feeds it. Each
# node's output net is kept in tree_level_nets by level.
proc make_subtree {node feed prefix} {
  global tree_nodes tree_level_nets tree_leaf_nets tree_level_masters
  set entry [lindex $tree_nodes $node]
  set level [dict get $entry level]
  set master ""
  if {[info exists tree_level_masters($prefix)] && [dict exists $tree_level_masters($prefix) $level]} {
    set master [[ord::get_db] findMaster [dict get $tree_level_masters($prefix) $level]]
  }
  # Leaves by their load, so that a leaf of few registers is not early. A
  # gate's leaves take one size more, for the gate's slower edge.
  set sink_count [llength [dict get $entry sinks]]
  if {$sink_count} {
    set step [expr {min(5, $sink_count / 5)}]
    if {$prefix ne [lindex [split $prefix _] 0]} { set step [expr {min(6, $step + 1)}] }
    set master [[ord::get_db] findMaster [lindex {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
      BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} $step]]
  }
  set index 0
  if {[dict exists $tree_level_nets($prefix) $level]} {
    set index [llength [dict get $tree_level_nets($prefix) $level]]
  }
  set name "${prefix}_${level}_${index}"
  set inst [place_buffer "clkbuf_$name" [dict get $entry x] [dict get $entry y] $master]
  set net [clock_net "clknet_$name"]
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  dict lappend tree_level_nets($prefix) $level $net
  foreach sink [dict get $entry sinks] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  if {[llength [dict get $entry sinks]]} { lappend tree_leaf_nets($prefix) $net }
  foreach child [dict get $entry children] {
    make_subtree $child $net $prefix
  }
  return $net
}

# Repeaters from a source point to a target at most max_wire apart, along x first
proc make_trunk {feed x0 y0 x1 y1 max_wire prefix master} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $max_wire)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
    }
    lassign [free_point $x $y] x y
    set inst [place_buffer "clkbuf_${prefix}_trunk_$index" $x $y $master]
    set net [clock_net "clknet_${prefix}_trunk_$index"]
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    set feed $net
  }
  return [list $feed $count]
}

# Cuts for a gate's registers: leaves of about leaf_size, up to twelve of
# them on the gate itself, more in branches of four
proc gate_schedule {count leaf_size} {
  set leaves [expr {int(ceil(double($count) / $leaf_size))}]
  if {$leaves <= 12} { return {} }
  return [list [expr {int(ceil($leaves / 4.0))}]]
}

# Half perimeter of the widest part when sinks are cut by count into parts
proc widest_part {sinks parts} {
  set widest 0
  foreach part [split_sinks $sinks $parts] {
    set xs [lmap sink $part { lindex $sink 0 }]
    set ys [lmap sink $part { lindex $sink 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($widest, $span)}]
  }
  return $widest
}

# Points along a net: its driver and its loads
proc net_points {net} {
  return [lmap iterm [$net getITerms] { pin_point $iterm }]
}

proc nearest_distance {points x y} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# The tree of one clock port. Gates stay on the port's net until they are
# hung by arrival (hang_gates).
proc build_clock_tree {port cuts tap_size leaf_size max_span max_wire trunk_master} {
  global tree_nodes tree_level_nets tree_gates tree_leaf_nets tree_leaf_level
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  $port_net setSigType CLOCK

  # Sinks
  set registers {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend registers [concat [pin_point $iterm] [list $iterm]]
    } elseif {[string match ICG* $master]} {
      lappend gates [$iterm getInst]
    } else {
      error "clock_tree: $port reaches [[$iterm getInst] getName] ($master), neither a register nor a gate"
    }
  }

  # Root at the port
  lassign [pin_point [lindex [$bterm getBPins] 0]] port_x port_y
  set root_x [expr {$port_x - 3 * [$block getDbUnitsPerMicron]}]
  set root [place_buffer "clkbuf_${port}_root" $root_x $port_y [[ord::get_db] findMaster $trunk_master]]
  set root_net [clock_net "clknet_${port}_root"]
  foreach iterm [$port_net getITerms] { $iterm disconnect }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  foreach gate $gates { [$gate findITerm CLK] connect $root_net }

  # Ungated registers
  set tree_nodes {}
  set tree_level_nets($port) {}
  set tree_leaf_nets($port) {}
  set xs [lmap sink $registers { lindex $sink 0 }]
  set ys [lmap sink $registers { lindex $sink 1 }]
  set region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]]
  set top [plan_region $registers $region $cuts $tap_size $leaf_size 1]
  if {[llength $top] != 1} { error "clock_tree: $port has [llength $top] top nodes" }
  set top_entry [lindex $tree_nodes $top]
  lassign [make_trunk $root_net $root_x $port_y [dict get $top_entry x] [dict get $top_entry y] \
    $max_wire $port [[ord::get_db] findMaster $trunk_master]] feed repeaters
  make_subtree $top $feed $port
  dict set tree_level_nets($port) 0 [list $root_net]
  set tree_leaf_level($port) [tcl::mathfunc::max {*}[dict keys $tree_level_nets($port)]]
  puts [format "clock_tree: %s, %d ungated registers, %d trunk repeaters, top node at (%.1f, %.1f) um" $port \
    [llength $registers] $repeaters [expr {[dict get $top_entry x] / 1000.0}] [expr {[dict get $top_entry y] / 1000.0}]]
  dict for {level nets} $tree_level_nets($port) {
    puts "clock_tree: $port level $level, [llength $nets] nets"
  }

  # Gated registers, a subtree below each gate, which moves next to its top
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        error "clock_tree: gate [$gate getName] drives [[$iterm getInst] getName], not a register"
      }
      lappend gated [concat [pin_point $iterm] [list $iterm]]
    }
    set tree_nodes {}
    set prefix "${port}_gate[llength [dict keys $tree_gates]]"
    set tree_level_nets($prefix) {}
    set tree_leaf_nets($prefix) {}
    # Leaves by count, more of them where a leaf would span more than
    # max_span (half the perimeter of its registers' box), since a gate's
    # registers can lie 100 um apart: a leaf of the store's feed gate over
    # 64 x 35 um had 69 ps of slew at TT.
    set leaves [expr {int(ceil(double([llength $gated]) / $leaf_size))}]
    while {$leaves < [llength $gated] && [widest_part $gated $leaves] > $max_span} { incr leaves }
    if {$leaves <= 1} {
      set tops {}
    } elseif {$leaves <= 12} {
      set tops [lmap part [split_sinks $gated $leaves] { plan_subtree $part {} 1 }]
    } else {
      set branches [expr {int(ceil($leaves / 4.0))}]
      set tops [lmap part [split_sinks $gated $branches] {
        plan_subtree $part [list [expr {int(ceil(double($leaves) / $branches))}]] 1
      }]
    }
    if {[llength $tops]} {
      set xs [lmap top $tops { dict get [lindex $tree_nodes $top] x }]
      set ys [lmap top $tops { dict get [lindex $tree_nodes $top] y }]
    } else {
      set xs [lmap sink $gated { lindex $sink 0 }]
      set ys [lmap sink $gated { lindex $sink 1 }]
    }
    lassign [free_point [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    foreach top $tops { make_subtree $top $gated_net $prefix }
    if {![llength $tops]} { lappend tree_leaf_nets($prefix) $gated_net }
    set levels [expr {$leaves <= 1 ? 0 : ($leaves <= 12 ? 1 : 2)}]
    dict set tree_gates [$gate getName] [dict create port $port levels $levels registers [llength $gated]]
    puts [format "clock_tree: %s, %d registers, %d leaves in %d levels" [$gate getName] [llength $gated] \
      [llength $tree_leaf_nets($prefix)] $levels]
  }
}

proc ungated_registers {port} {
  global tree_leaf_nets
  set found {}
  foreach net $tree_leaf_nets($port) {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Mean of the latest clock arrivals at SS over register clock pins, in s
proc mean_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [iterm_arrival $iterm]
    if {$arrival eq ""} { error "clock_tree: no clock arrival at [[$iterm getInst] getName]" }
    lappend arrivals $arrival
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock_tree: net [$net getName] has no driver"
}

proc net_arrival {net} {
  return [iterm_arrival [net_driver $net]]
}

# Each gate on the tree net whose arrival, plus the gate's own delay to its
# registers, comes nearest the mean arrival of the ungated registers. Only
# nets from min_level down are taken, since the upper nets drive half or a
# quarter of the block, and a gate's wire on them delays all of it. A micron of wire to the gate counts as 0.2 ps, nets beyond
# max_reach are not taken, and gates' wires on one net, each counted 10 um
# longer, stay within max_load, since a gate's wire slows every branch of the
# net it hangs on. The gates' wires change the arrivals that they are
# hung by, so the choice is made twice, the second time on the arrivals that
# the first leaves.
proc hang_gates {port max_reach min_level max_load} {
  global tree_level_nets tree_gates
  set block [ord::get_db_block]
  foreach pass {1 2} {
    estimate_parasitics -placement
    report_worst_slack -max
    set target [mean_arrival [ungated_registers $port]]
    set candidates {}
    dict for {level nets} $tree_level_nets($port) {
      if {$level < $min_level} continue
      foreach net $nets {
        lappend candidates [list $net $level [net_arrival $net] [net_points $net]]
      }
    }
    set taken {}
    set moves {}
    dict for {name entry} $tree_gates {
      if {[dict get $entry port] ne $port} continue
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      set gated [registers_below [[$gate findITerm GCLK] getNet]]
      set delay [expr {[mean_arrival $gated] - [iterm_arrival $clock_pin]}]
      lassign [pin_point $clock_pin] x y
      set best ""
      foreach candidate $candidates {
        lassign $candidate net level arrival points
        set distance [nearest_distance $points $x $y]
        if {$distance > $max_reach} continue
        set load [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
        if {$load + $distance > $max_load} continue
        set miss [expr {($arrival + $delay - $target) * 1e12}]
        set cost [expr {abs($miss) + 0.2 * $distance / 1000.0}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $level $miss $distance]
        }
      }
      if {$best eq ""} { error "clock_tree: no free tree net within reach of $name" }
      lassign $best cost net level miss distance
      dict incr taken [$net getName] [expr {int($distance) + 10000}]
      $clock_pin disconnect
      $clock_pin connect $net
      lappend moves [format "clock_tree: pass %d, %s on level %d net %s, %.1f um away, %+.1f ps from the mean (%.1f ps own delay)" \
        $pass $name $level [$net getName] [expr {$distance / 1000.0}] $miss [expr {$delay * 1e12}]]
    }
    foreach line $moves { puts $line }
  }
}

# Levels sized to their mean
# From the level below the top down to the taps, each buffer takes the next
# stronger size when it comes more than threshold after the mean of its
# level, and the next weaker when it comes more than threshold before, four
# times a level. A tap is judged by the mean arrival of the registers below
# it against that of all ungated registers, which takes in its leaves' loads.
# Each gate is then judged so too, by the size of the one buffer below it
# where it has one, else by its own size. The leaves keep their size,
# since a leaf's input load would move the tap that feeds it and its
# neighbours.
proc tune_levels {port threshold} {
  global tree_level_nets tree_gates tree_leaf_level
  set block [ord::get_db_block]
  set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
  set tap_level [expr {$tree_leaf_level($port) - 1}]
  for {set level 2} {$level <= $tap_level + 1} {incr level} {
    # Drivers and the nets whose arrival judges them
    set drivers {}
    if {$level <= $tap_level} {
      if {![dict exists $tree_level_nets($port) $level]} continue
      foreach net [dict get $tree_level_nets($port) $level] {
        lappend drivers [list [[net_driver $net] getInst] $net $buffer_sizes]
      }
    } else {
      dict for {name entry} $tree_gates {
        if {[dict get $entry port] ne $port} continue
        set gate [$block findInst $name]
        set net [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
          lappend drivers [list [lindex $loads 0] $net $buffer_sizes]
        } else {
          lappend drivers [list $gate $net $gate_sizes]
        }
      }
    }
    for {set round 1} {$round <= 4} {incr round} {
      estimate_parasitics -placement
      report_worst_slack -max
      set arrivals {}
      foreach entry $drivers {
        set net [lindex $entry 1]
        lappend arrivals [expr {$level < $tap_level ? [net_arrival $net] : [mean_arrival [registers_below $net]]}]
      }
      if {$level < $tap_level} {
        set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      } else {
        set target [mean_arrival [ungated_registers $port]]
      }
      set changed 0
      set worst 0.0
      foreach entry $drivers arrival $arrivals {
        lassign $entry driver net sizes
        set miss [expr {($arrival - $target) * 1e12}]
        set worst [expr {max($worst, abs($miss))}]
        set size [lsearch -exact $sizes [[$driver getMaster] getName]]
        if {$size < 0} continue
        if {$miss > $threshold && $size < [llength $sizes] - 1} {
          incr size
        } elseif {$miss < -$threshold && $size > 0} {
          incr size -1
        } else {
          continue
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
        incr changed
      }
      puts [format "clock_tree: %s %s, round %d, worst %.1f ps from the mean, %d resized" $port \
        [expr {$level <= $tap_level ? "level $level" : "gates"}] $round $worst $changed]
      if {!$changed} break
    }
  }
}

proc fast_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [latest_clock_arrival $pin fast]
  if {$arrival eq ""} { error "clock_tree: no clock arrival at FF at [[$iterm getInst] getName]" }
  return $arrival
}

# SRAM clock buffers
# Each SRAM clock pin gets a buffer of its own beside the macro edge that
# carries the pin. It first hangs beside the leaves on the nearest net of
# the level above them, which clocks the SRAM with the registers. Its inputs
# need 50 ps of hold (the macro's typical view, read at every corner), so
# the lead that each SRAM then needs is its worst input hold slack at FF
# against hold_margin, and the buffer moves to the tree net whose arrival
# comes nearest the registers' mean less that lead. Setup at SS of the same
# inputs is reported with the lead.
proc hang_macros {port macros leaf_level hold_margin max_reach} {
  global tree_level_nets
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set feeds [dict get $tree_level_nets($port) [expr {$leaf_level - 1}]]
  set buffers {}
  foreach inst $macros {
    set pin [$inst findITerm clk]
    lassign [pin_point $pin] pin_x pin_y
    set box [$inst getBBox]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set buffer_x [expr {[$box xMin] - 2 * $micron - [$master getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + 2 * $micron}]
    }
    set name "clkbuf_macro_[string map {\\ {} . _ [ _ ] _} [$inst getName]]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [clock_net "${name}_net"]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set best ""
    foreach feed $feeds {
      set distance [nearest_distance [net_points $feed] $buffer_x $pin_y]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $feed] }
    }
    [$buffer findITerm A] connect [lindex $best 1]
    lappend buffers [list $inst $buffer]
  }
  detailed_placement

  # Leads from hold at FF, in the fast corner's time
  estimate_parasitics -placement
  report_worst_slack -min
  set registers [ungated_registers $port]
  set target [expr {[tcl::mathop::+ {*}[lmap iterm $registers { fast_arrival $iterm }]] / [llength $registers]}]
  set candidates {}
  dict for {level nets} $tree_level_nets($port) {
    if {$level >= $leaf_level} continue
    foreach net $nets {
      lappend candidates [list $net $level [fast_arrival [net_driver $net]] [net_points $net]]
    }
  }
  set leads {}
  foreach entry $buffers {
    lassign $entry inst buffer
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set slack [expr {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min] * 1e-12}]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set lead [expr {max(0.0, $hold_margin * 1e-12 - $worst)}]
    set buffer_delay [expr {[fast_arrival [$inst findITerm clk]] - [fast_arrival [$buffer findITerm A]]}]
    lassign [pin_point [$buffer findITerm A]] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net level arrival points
      set distance [nearest_distance $points $x $y]
      if {$distance > $max_reach} continue
      set miss [expr {abs($arrival + $buffer_delay - ($target - $lead)) * 1e12}]
      set cost [expr {$miss + 0.2 * $distance / double($micron)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $level $miss $distance] }
    }
    lassign $best cost net level miss distance
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lappend leads [list $inst $lead $worst $level $net $distance]
  }
  estimate_parasitics -placement
  report_worst_slack -max
  foreach entry $leads {
    lassign $entry inst lead hold level net distance
    set setup ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set slack [expr {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max] * 1e-12}]
      if {$setup eq "" || $slack < $setup} { set setup $slack }
    }
    set arrival [fast_arrival [$inst findITerm clk]]
    puts [format "clock_tree: %s hold %+.1f ps at the mean, lead %.1f ps asked, %.1f ps given at FF (level %d, %.1f um), input setup %+.1f ps" \
      [$inst getName] [expr {$hold * 1e12}] [expr {$lead * 1e12}] [expr {($target - $arrival) * 1e12}] $level \
      [expr {$distance / double($micron)}] [expr {$setup * 1e12}]]
  }
}
