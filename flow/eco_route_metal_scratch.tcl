# Scratch route of flow/eco_route_metal.tcl, with every other net held as a special net
source $::env(ROOT)/flow/platform.tcl
set_thread_count $::env(SCRATCH_THREADS)
read_db $::env(SCRATCH_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Route list
set routed [dict create]
set channel [open $::env(SCRATCH_NETS)]
while {[gets $channel name] >= 0} {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route_metal: no net $name in [file tail $::env(SCRATCH_IN)]" }
  dict set routed $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $channel

source $::env(ROOT)/flow/held_wires.tcl

# Held nets
# Each wire is detached and stands in as special boxes: its segments and
# vias, then its patches. The global-route guides of a special net stop the
# router (DRT-0218).
set held {}
set unwired {}
set boxes 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  # A net that a change left with one pin (the tie of a used spare) has no
  # wire and needs none, but the router wants a guide for it unless it is
  # special too.
  if {$wire eq "NULL"} {
    $net clearGuides
    $net setSpecial
    lappend unwired $net
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    incr boxes
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held $net $wire
}
puts "eco_route_metal: [expr {[llength $held] / 2}] nets held as $boxes special boxes,\
  [dict size $routed] nets to route"

# Held wires of ruled clock nets keep their rule's spacing
# A special wire stands as a plain shape, which the router keeps at the
# layer's minimum spacing. Each shape of a held net with a non-default rule
# therefore gets an obstruction around it, as far beyond its edges as the
# rule's spacing exceeds the layer's, so that a new wire keeps the rule's
# spacing from the ruled wire (design review R29).
set rule_keepouts {}
foreach {net wire} $held {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # A via's box spans its cut, and it stands on both metal layers.
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via eq "NULL"} continue
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra <= 0} continue
        lappend rule_keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] \
          [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
      }
    }
  }
}
puts "eco_route_metal: [llength $rule_keepouts] keepouts around ruled clock wires"

# Keepouts where an earlier attempt broke a rule against a held net
set keepouts {}
set channel [open $::env(SCRATCH_KEEPOUTS)]
while {[gets $channel line] >= 0} {
  if {$line eq ""} continue
  lassign $line layer x0 y0 x1 y1
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
close $channel
puts "eco_route_metal: [llength $keepouts] keepouts"

# Guides of the nets to route, from a global route that sees the held wires
# as obstructions. A net that the patch added has no guide of its own.
foreach name [dict keys $routed] {
  [$block findNet $name] clearGuides
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

# The access points that the base route stored crash the router when it
# writes its own back (dbITerm::setAccessPoint), so they go.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

proc route {} {
  detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(SCRATCH_DRC)
}
set route_messages ""
if {[catch {tee -variable route_messages route} message]} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_messages -> pin]} {
    puts "eco_route_metal: stopped with DRT-1231 at $pin"
    exit 3
  }
  puts "eco_route_metal: stopped: $message"
  exit 1
}

# Held nets back as they were, for the check that follows in a session of
# its own (flow/eco_route_metal_check.tcl)
foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
foreach net $unwired {
  $net clearSpecial
}
foreach keepout [concat $keepouts $rule_keepouts] {
  odb::dbObstruction_destroy $keepout
}

write_db $::env(SCRATCH_OUT)
