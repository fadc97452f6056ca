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
# layer's minimum spacing. Each box of a held net with a non-default rule
# therefore gets an obstruction around it, as far beyond its edges as the
# rule's spacing exceeds the layer's, so that a new wire keeps the rule's
# spacing from the ruled wire. Returns the obstructions.
proc rule_keepouts {net} {
  set block [ord::get_db_block]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return {} }
  set keepouts {}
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
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] \
          [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
      }
    }
  }
  return $keepouts
}
