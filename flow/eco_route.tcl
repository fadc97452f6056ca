# One detailed route attempt on an edited, globally routed ECO database
#
# The router keeps the wires that the edits left and routes the nets without
# them, or with ROUTE_FULL=1 every signal net. Clock wires stay in every
# attempt.
source $::env(ROOT)/flow/platform.tcl
source $::env(ROOT)/flow/held_wires.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
read_db $::env(ROUTE_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND}} { return 0 }
  if {[$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Pin shapes of an instance terminal on one layer, in block coordinates
proc pin_shapes {iterm layer} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] origin_x origin_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "eco_route: [$inst getName] stands in $orient"
  }
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set box_layer [$box getTechLayer]
      if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      lappend shapes [list [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] \
        [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
    }
  }
  return $shapes
}

# Kept wires with a vertex on a gcell line inside one of their own pins
# The router works in windows of gcells whose edges move from pass to pass,
# and a net that crossed a window edge keeps a vertex on that gcell line.
# Where the vertex lies inside a wide pin (the M2 shapes of SI, SE and D of
# SDFHx1, the SRAMs' M4 pins), a later session with a window edge on the
# same line finds the pin through that vertex in a window that holds none of
# the pin's access points, and stops with DRT-1231. A via marks an access
# point, so only plain vertices count. These wires go, and their nets are
# routed again.
set grid [$block getGCellGrid]
foreach x [$grid getGridX] { set line_x($x) 1 }
foreach y [$grid getGridY] { set line_y($y) 1 }
set decoder [odb::dbWireDecoder]
set split_nets 0
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set points {}
  set vias [dict create]
  set layer ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[info exists line_x($x)] || [info exists line_y($y)]} {
        lappend points [list $x $y $layer]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      dict set vias "$x $y" 1
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  if {![llength $points]} continue
  set hits {}
  foreach iterm [$net getITerms] {
    foreach point [lsort -unique $points] {
      lassign $point x y layer
      if {[dict exists $vias "$x $y"]} continue
      foreach shape [pin_shapes $iterm $layer] {
        lassign $shape x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend hits "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($x, $y) $layer"
        }
      }
    }
  }
  if {![llength $hits]} continue
  incr split_nets
  incr cleared [destroy_wire $net]
  foreach hit [lsort -unique $hits] {
    puts "eco_route: $hit, vertex on a gcell line"
  }
}
puts "eco_route: $split_nets nets with a vertex on a gcell line inside a pin, wires removed"

if {[info exists ::env(ROUTE_FULL)] && $::env(ROUTE_FULL) eq "1"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} continue
    incr cleared [destroy_wire $net]
  }
  puts "eco_route: every signal wire removed; clock wires kept"
}
puts "eco_route: $cleared more wires removed"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "eco_route: [llength $unrouted] nets without wires"
set channel [open $::env(ROUTE_NETS) w]
puts $channel [join $unrouted \n]
close $channel

# Ruled clock wires held
# The router keeps a new wire only at the layer's spacing from a kept wire
# of a net with a non-default rule: on the build of a0c4e75 the first round
# routed two nets 32 nm from trunk wires on M6, where the trunk rule asks
# 64 nm, and sign-off's routing check failed on it. Each ruled net's wire is
# therefore held as special boxes, with keepouts along them
# (flow/held_wires.tcl) where the guides of the nets to route pass, and put
# back after the route. Kept wires elsewhere can lie at the layer's end-of-
# line and corner spacing from a ruled wire, which the rule allows, and a
# keepout there would make the router move them. The router does not judge
# corner spacing against special boxes, so a check in a session of its own
# follows (flow/eco_route.sh).
set areas [dict create]
foreach name $unrouted {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    foreach key [area_keys [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      dict set areas $key 1
    }
  }
}
set held {}
set keepouts {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  lappend held $net [hold_wire $net]
  lappend keepouts {*}[rule_keepouts $net $areas]
}
puts "eco_route: [expr {[llength $held] / 2}] ruled nets held, [llength $keepouts] keepouts around them"

# With special nets in the design, the access points that the earlier route
# stored crash the router when it writes its own back
# (dbITerm::setAccessPoint), so they go.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# Keepouts of the layer's spacing around each marker that an earlier
# attempt's check found at a routed net
set tech [[ord::get_db] getTech]
set marked 0
if {[info exists ::env(ROUTE_MARKERS)] && [file exists $::env(ROUTE_MARKERS)]} {
  set channel [open $::env(ROUTE_MARKERS)]
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    lassign $line layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
      [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    incr marked
  }
  close $channel
}
puts "eco_route: $marked keepouts at earlier markers"

# An incremental route that has not converged in 20 passes is given up for
# the full route.
if {[info exists ::env(ROUTE_FULL)] && $::env(ROUTE_FULL) eq "1"} {
  set end_iteration 64
} else {
  set end_iteration 20
}
proc route {} {
  detailed_route -droute_end_iter $::end_iteration -verbose 1 -output_drc $::env(ROUTE_DRC)
}

# Kept wires that the route changes
# The router may rewrite a kept wire beside its work, adding a patch: on the
# build of 2877c69 it gave one net an M3 patch at a corner spacing from a
# held ruled wire, which the check passed as a marker between kept nets and
# sign-off's routing check failed. Each kept wire's entries are summed
# before and after the route, and a net whose sum changed is checked with
# the routed nets.
proc wire_signature {wire} {
  set length [$wire length]
  set sum 0
  for {set index 0} {$index < $length} {incr index} {
    set sum [expr {($sum * 31 + [$wire getOpcode $index] * 7 + [$wire getData $index]) % 2147483647}]
  }
  return "$length $sum"
}
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  dict set kept [$net getName] [wire_signature [$net getWire]]
}
set route_messages ""
if {[catch {tee -variable route_messages route} message]} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_messages -> pin]} {
    puts "eco_route: stopped with DRT-1231 at $pin"
    exit 3
  }
  puts "eco_route: stopped: $message"
  exit 1
}

# The report lists each violation that the last pass left.
# A report that is not empty but names no violation is not read as clean.
set handle [open $::env(ROUTE_DRC)]
set report [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations == 0 && [string trim $report] ne ""} {
  puts "eco_route: the violation report is not empty but names no violation"
  exit 1
}
puts "eco_route: $violations violations left"
if {$violations > 0} { exit 4 }

foreach {net wire} $held {
  release_wire $net $wire
}
set changed {}
dict for {name signature} $kept {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} continue
  if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} { lappend changed $name }
}
puts "eco_route: [llength $changed] kept wires changed by the route, checked with the routed nets"
if {[llength $changed]} {
  set channel [open $::env(ROUTE_NETS) a]
  puts $channel [join $changed \n]
  close $channel
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

if {[info exists ::env(ROUTE_FINISH)] && $::env(ROUTE_FINISH) ne ""} {
  source $::env(ROUTE_FINISH)
}
write_db $::env(ROUTE_OUT)

# Extraction drops the router's patches, so it follows the database write.
if {[info exists ::env(ROUTE_SPEF)] && $::env(ROUTE_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ROUTE_SPEF)
}
