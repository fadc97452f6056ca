# Bad scratch route for the self-test of flow/eco_route_metal_check.tcl, made
# from a good one by this script: a routed net gains a segment that shorts a
# held net at the held net's first point.
read_db $::env(ROUTED)
set block [ord::get_db_block]

set held [$block findNet $::env(BAD_HELD_NET)]
set decoder [odb::dbWireDecoder]
$decoder begin [$held getWire]
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_POINT} {
  if {$opcode == $odb::dbWireDecoder_PATH} { set layer [$decoder getLayer] }
}
lassign [$decoder getPoint] x y

set changed [$block findNet $::env(BAD_CHANGED_NET)]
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

write_db $::env(BAD_ROUTED)
