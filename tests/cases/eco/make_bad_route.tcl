# Bad scratch route for the self-test of flow/eco_route_metal_check.tcl, made
# from a good one by this script: a routed net gains a segment that shorts a
# held net at the held net's first point.
# The held net is BAD_HELD_NET, or with BAD_KIND=ruled or BAD_KIND=plain the
# first signal net in the database that has a wire, is not in BAD_NETS (the
# routed nets) and has, or has not, a non-default rule.
read_db $::env(ROUTED)
set block [ord::get_db_block]

set kind [expr {[info exists ::env(BAD_KIND)] ? $::env(BAD_KIND) : ""}]
if {$kind eq ""} {
  set held [$block findNet $::env(BAD_HELD_NET)]
  if {$held eq "NULL"} { error "bad: no net $::env(BAD_HELD_NET)" }
} elseif {$kind in {ruled plain}} {
  set routed [dict create]
  set channel [open $::env(BAD_NETS)]
  while {[gets $channel name] >= 0} { dict set routed $name 1 }
  close $channel
  set held NULL
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    if {[dict exists $routed [$net getName]]} continue
    if {([$net getNonDefaultRule] ne "NULL") == ($kind eq "ruled")} {
      set held $net
      break
    }
  }
  if {$held eq "NULL"} { error "bad: no $kind net with a wire outside the routed nets" }
} else {
  error "bad: BAD_KIND must be ruled or plain, not $kind"
}

set decoder [odb::dbWireDecoder]
$decoder begin [$held getWire]
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_POINT} {
  if {$opcode == $odb::dbWireDecoder_PATH} { set layer [$decoder getLayer] }
}
lassign [$decoder getPoint] x y

set changed [$block findNet $::env(BAD_CHANGED_NET)]
if {$changed eq "NULL"} { error "bad: no net $::env(BAD_CHANGED_NET)" }
set encoder [odb::dbWireEncoder]
$encoder append [$changed getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
if {[$layer getDirection] eq "HORIZONTAL"} {
  $encoder addPoint [expr {$x + 144}] $y
} else {
  $encoder addPoint $x [expr {$y + 144}]
}
$encoder end
puts "bad: [$changed getName] gains a [$layer getName] segment at ($x, $y) over [$held getName]"
puts "bad held net: [$held getName]"

write_db $::env(BAD_ROUTED)
