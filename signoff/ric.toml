# Amboseli-RIC sign-off configuration
include = "signoff/ric.limits.toml"
design = "design.json"

# A flat block of 54,000 cells runs past the default time-outs.
patience = 4

# The layout's folder, so that a run can judge an earlier layout kept aside
[vars]
layout = "build/ric"

[files]
synth = "build/ric/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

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
