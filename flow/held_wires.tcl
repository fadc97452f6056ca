# Routed wires held as special boxes while an ECO's detailed route runs

# Patches of a wire, in block coordinates
# The decoder cannot hand out a patch from Tcl, so its offsets come from the
# raw entries (a RECT opcode and three operands), in the decoder's order. A
# patch is placed relative to the point before it.
proc wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  if {![llength $offsets]} { return {} }

  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      if {[$layer getName] eq [[$via getBottomLayer] getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets [llength $patches]] x0 y0 x1 y1
      lappend patches [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "[[$wire getNet] getName] has [llength $offsets] patches, the decoder gave [llength $patches]"
  }
  return $patches
}

# A wire as special boxes
# The wire is detached and stands in as special boxes of its net: its
# segments and vias, then its patches. Returns the detached wire, which
# release_wire puts back. The global-route guides of a special net stop the
# router (DRT-0218), so they go.
proc hold_wire {net} {
  set block [ord::get_db_block]
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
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
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return $wire
}

proc release_wire {net wire} {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# Keepouts around a held net with a non-default rule
# A special box stands as a plain shape, which the router keeps at the
# layer's minimum spacing. Each metal shape of a held net with a non-default
# rule therefore gets four obstructions along its edges, as deep as the
# rule's spacing exceeds the layer's, so that a new wire keeps the rule's
# spacing from the ruled wire. They are strips and not one grown box: a box
# that wide counts as wide metal (M4 asks 72 nm beside a shape over 25 nm
# wide), and in the first build with a grown box the route's first pass
# read 3,391 M4 spacing violations against wires kept at the rule's
# spacing. A via's metal shapes are taken layer by layer. With a dict of
# areas (area_key below), a shape gets its strips only where it meets one
# on its layer. Returns the obstructions.
proc rule_keepouts {net {areas ""}} {
  set block [ord::get_db_block]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return {} }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {$via eq "NULL"} continue
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
  }
  set keepouts {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0} continue
    if {$areas ne ""} {
      set near 0
      foreach key [area_keys [$layer getName] [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
          [expr {$x1 + $extra}] [expr {$y1 + $extra}]] {
        if {[dict exists $areas $key]} { set near 1; break }
      }
      if {!$near} continue
    }
    foreach strip [list \
        [list [expr {$x0 - $extra}] [expr {$y0 - $extra}] $x0 [expr {$y1 + $extra}]] \
        [list $x1 [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]] \
        [list $x0 [expr {$y0 - $extra}] $x1 $y0] \
        [list $x0 $y1 $x1 [expr {$y1 + $extra}]]] {
      lappend keepouts [odb::dbObstruction_create $block $layer {*}$strip]
    }
  }
  return $keepouts
}

# Keys of the 2 um squares of a layer that a box in database units meets
proc area_keys {layer x0 y0 x1 y1} {
  set step [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keys {}
  for {set x [expr {$x0 / $step}]} {$x <= $x1 / $step} {incr x} {
    for {set y [expr {$y0 / $step}]} {$y <= $y1 / $step} {incr y} {
      lappend keys "$layer,$x,$y"
    }
  }
  return $keys
}
