# Amboseli-RIC sign-off configuration, clip ECO revision
include = "signoff/ric.limits.toml"
design = "$eco_src/design.json"

# A flat block of 54,000 cells runs past the default time-outs.
patience = 4

# make eco-rtl writes the patched RTL, bench and design description under
# eco_src, and the layout ECO writes its netlist, database and GDS under layout
[vars]
eco_src = "build/eco/src"
layout = "build/ric_eco"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The ECO is taken in metal only on the routed base, so the two revisions
# share every base layer and the clock tree, and every kind that the
# requirements fix after netlist freeze is held to the base layout.
[frozen]
start = "build/ric/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "ports, pins and pin_order: chip integration keeps the base's port list, pin shapes and edge order; outline: the ECO lies inside the base's die and core; clock_tree: the clock tree stays fixed and the change moves no clock sink; base_layers: the change is metal only, on the base's spare cells and on gates that it rewires or leaves dead, so the ECO revision shares every base layer with the base and needs new metal and via masks only. logic and netlist are not kept, because the ECO gates the L3 update copy of e and so changes the netlist, and placement is held within base_layers"

# at most 400 instances added or moved by the ECO
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/ric.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ric.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# own models: a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Scan chains are stitched on the placed database, so the synthesized netlist
# has scan_out tied low and scan_in unread.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after placement and again along the clock leaves once the tree is built, one clock domain per chain"

# Registers that synthesis moved
# Yosys (memory_dff) takes the read of the hits array in the tracker's
# selection into a read port with an address register of its own,
# u_tracker.hits$rdreg[0], a copy of step_count[2:0] that the RTL does not
# name. The winner's load enable reads the array through it, so the check
# cannot prove winner's next state, and what winner feeds rests on the
# random runs.
[[retimed]]
registers = ["u_tracker.winner"]
reason = "synthesis reads the hits array in the selection through an address register of its own (u_tracker.hits$rdreg[0], a copy of step_count[2:0]), which the winner's load enable reads"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, and the slave answers each pair alike"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every flop resets synchronously and the clock gates take scan_en, so the block needs no test-mode control; the pin belongs to the chip's test interface"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["req", "ack", "core_in_reset"]
reason = "the AHB handshake's request and acknowledge, and the core's reset state seen by the bridge, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
reason = "an outside pin, asynchronous on both edges, into the core's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata", "rsp_error", "rsp_rdata"]
reason = "the command and the response are held by the handshake while the other side takes them on its synchronized request or acknowledge"
