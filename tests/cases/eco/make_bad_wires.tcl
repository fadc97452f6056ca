# Bad metal-only route for the self-test of scripts/compare_wires.py, made
# from a good one by this script: a held net gains one M2 segment at its
# first point, and a changed net loses its wire.
read_db $::env(ROUTED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Held net altered
set held [$block findNet $::env(BAD_HELD_NET)]
set wire [$held getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[$decoder next] != $odb::dbWireDecoder_POINT} {}
lassign [$decoder getPoint] x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 144}] $y
$encoder end
puts "bad: [$held getName] gains an M2 segment at ($x, $y)"

# Changed net unrouted
set changed [$block findNet $::env(BAD_CHANGED_NET)]
odb::dbWire_destroy [$changed getWire]
puts "bad: [$changed getName] loses its wire"

write_db $::env(BAD_ROUTED)
