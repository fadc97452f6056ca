Third pass to GDS: fixed outline, new clock tree, RTL register names
====================================================================

This pass rebuilt ``ric`` from a clean checkout with ``make signoff``: the
outline fixed at RTL freeze, synthesis that keeps the RTL's register names,
the clock tree of runs/clock_tree.rst, and the scan chains stitched again
along its leaves. The RTL is the frozen RTL of c103f11. Two builds stopped
early: the first (300abc2) in the global route stage, the second (e41b44c)
in the clock tree stage, once a scratch run of its fix had failed in the
same way. The third started at 880fbfa in an empty build folder at eight
threads. When its route stage was done it was stopped at the start of the
first timing ECO round and continued under 4284836, whose only change is
that round's recipe, so every stage ran once and with the inputs of
4284836. It ran to GDS and through sign-off.

While its sign-off ran, a ``make eco-clip`` from the working checkout,
pointed at this build folder, synthesized and wrote 1_synth.v, 1_scan,
2_floorplan and 3_pdn again before it was stopped, because the synthesis
stamp holds the absolute path of design.json. The new 1_synth.v is
byte-identical to the first, the later stages had been built from the first
files, and the stamp and the dates were set back. The clip ECO then ran from
a clone of its own with ECO_BASE pointing here.

Stages
------

=========== ======= ============================================================
stage       time    result
=========== ======= ============================================================
synthesis   4.5 min 54,051 cells, SLVT 7.6%; starting utilization 51.98% in the
to spares           fixed core
cts         4.4 min 25 gates moved, 23 SRAM clock buffers, 710 steps between
                    leaves in the ``clk`` chains, 1,953 hold buffers
grt         8.6 min no overflow; repair, then a full global route again
route       35 min  0 violations
eco 1       34 min  1 slew buffer, 13 cells resized, 151 hold buffers, whole
                    block routed again, 0 violations
eco 2       37 min  3 clock leaves split, 1 slew buffer, 11 cells resized,
                    96 hold buffers, whole block routed again, 0 violations
final       3 min   681,661 fill cells, GDS
=========== ======= ============================================================

Timing after each stage, in ps (mode ``func``, 5% OCV). The cts and grt rows
are the stages' own last reports on estimated wires, the others are on
extracted wires (make report-corners-6_5_eco for the last):

=========== =========== =========== ========= ========= ===========
stage       SS setup    SS TNS      SS hold   FF setup  FF hold
=========== =========== =========== ========= ========= ===========
cts         -1.2        -1.2        n/a       n/a       +4.4 (both)
grt         -37.0       n/a         n/a       n/a       -13.9 (both)
route       -38.2       -67.8       n/a       n/a       -2.1 (both)
eco 1       -34.0       -147.3      n/a       n/a       -3.4 (both)
eco 2       -6.7        -6.7        -0.4      +276.4    -15.7
=========== =========== =========== ========= ========= ===========

The weight loop after the second round, worst setup slack at SS by stage::

   loop L1  +33.4   L2 +120.5   L3 +74.2   L4 +290.8
   loop L5 +177.2   L6 +114.6   L7  +80.0   L8 +351.3

L3 keeps the 60 ps that the clip ECO needs.

Clock arrivals and hold
-----------------------

Clock arrivals on the second round's extracted wires (latest rising edge)::

   corner clock sinks   count    min ps   mean ps    max ps   skew ps
   slow   clk   flops    7943     416.3     490.0     627.7     211.4
   slow   clk   macros     23     440.1     473.9     509.1      69.0
   slow   hclk  flops      91     137.5     151.5     162.3      24.8
   fast   clk   flops    7943     264.7     311.9     403.4     138.7

The tree of the placed database spread over 413 to 519 ps at SS, so the
routed spread of 211 ps is the routing's doing. 244 registers are clocked
after 560 ps at SS: those behind the capture's replay gate and those of a
few leaves of the store. The worst hold path at FF shows one of them::

   Startpoint: slot[2]$_SDFFE_PP0P_    (leaf 255, clock at 295.9 ps)
   Endpoint: u_store.feed_lane[0]$_DFFE_PP_   (leaf 253, clock at 393.3 ps)
     22.0  298.3 ^ wire10182/Y (BUFx16f_ASAP7_75t_SL)
     93.7  392.0 ^ clkbuf_leaf_253_clk_regs/Y (BUFx12_ASAP7_75t_L)
   -15.7   slack (VIOLATED)

A wire buffer that the clock tree stage put on a tree net (wire10182)
feeds leaves 253 and 254, and leaf 253 then takes 94 ps at FF. Both timing
ECO rounds now remove every signal wire, and ``eco.tcl`` counts the clock
nets among them, so the second round routed the clock again after its own
hold repair, and nothing repaired what the new clock wires did. The first
pass routed the clock again only in its second round and ended at +7.7 ps.
The ECO rounds must keep the clock wires, as the clip ECO stage does.

Setup
-----

The worst setup path after the first round is the register read path of
the second pass, from the command address (``hist_addr[1]``) to the
register read word, now -34.0 ps. Its launch is behind the command clock
gate, which the tree moves from the gates' own tree onto a register tree
net, so the command registers are now clocked at 499 ps against 421 ps
before, while the read word stays at 443 ps::

   hist_addr[1]$_DFF_P_/CLK                     499.1
   u_registers.register_word[14]$_SDFFCE_PN0P_/CLK  443.7 (next edge)
   -34.0   slack (VIOLATED)

The gate's registers have no launching register of their own clock in their
fan-in (their data come through the AHB handshake), so the gate was aimed at
the mean arrival of all ungated registers. Such a gate is better left early.
The second round took the block to -6.7 ps, on one endpoint.

Global route stage
------------------

The first build (commit 300abc2) stopped at the end of the global route
stage, after repair::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (49, 122) usage=65535 limit=3300
   Error: grt.tcl, 35 GRT-0228

65535 is an underflow of the edge usage in the incremental update that
follows repair. The tree builder had given the root nets of its 29 trees
double spacing (71 nets), and the gates and SRAM clock buffers now hang on
such nets, so we took the rules off (e41b44c). The same database without
them stopped at another edge (GRT-0229 at 564, 92, that is 321.5, 52.4 um),
and so did a run with the scan enable's case analysis lifted before the
first route. A run that routes the block globally again from scratch after
repair passed (scratch runs at 4 threads, 10 minutes each). The global
route stage and the timing ECO rounds now route globally in full after
their edits (880fbfa).

========================================= ================ =============
global route stage                        setup at SS      hold at FF
========================================= ================ =============
after the first global route              -74.2 ps         -44.1 ps
after repair, routed again in full        -37.0 ps         -13.9 ps
========================================= ================ =============

Repair itself met setup and hold on the incremental estimate. The full
route gives other wires to nets that repair did not touch, and the timing
ECO rounds repair on extracted wires.

Timing ECO routing
------------------

Both timing ECO rounds now remove every signal wire and route the block
again from the guides (4284836). An incremental detailed route stopped with
DRT-1231 in two of the three ECO routes so far::

   [ERROR DRT-1231] Pin u_correlator.chain\[52\]$_SDFF_PN0_/SI does not have access point
   [ERROR DRT-1231] Pin u_store.tap_window\[46\]$_DFF_P_/SI does not have access point

The first is from the second timing round of a565b33, the second from a
trial of the clip ECO on that layout, which touched 92 nets near L3, about
80 um away from the flop. Both pins are the SI input of an SDFHx1, an M2
shape inside the cell, and neither cell nor its SI net was changed by the
ECO. We checked what the placement could have done to them:

* an M2 track crosses the SI shape in every one of the 8,038 SDFH cells of
  that layout, in both row orientations;
* the router's pin access step of the clip ECO trial found an access point
  for every pin (``#stdCellPinNoAp = 0``);
* the first flop has no abutting cell, the second has a hold buffer and
  another SDFH on either side, so no one kind of neighbour is common to
  both.

The cause is therefore not found, and the ECO rounds do not rely on an
incremental route.

Sign-off
--------

``make signoff`` at 4284836 ran ``signoff run signoff/ric.toml`` on this
layout (26 minutes, eight jobs) and then the project's own checks::

   SIGNOFF FAIL ric (not signed off): 24 passed; failed: rtl, slack, clocks, record
   fail pending/*: nothing fails under the pending row ric:rtl: remove the row
   fail setup/func/SS: -0.006746 ns ... sample_difference[0]$_DFF_P_/QN to u_correlator.chain[759]$_DFF_P_/D; 1 of 17891 endpoints miss
   fail hold/func/FF: -0.015678 ns ... slot[2]$_SDFFE_PP0P_/QN to u_store.feed_lane[0]$_DFFE_PP_/D; 11 of 17808 endpoints miss
   fail slew/func/TT: 70.021 ps (at most 60), u_correlator.chain[78]$_SDFF_PN0_/CLK; 7 of 8034 pins over
   fail port_skew/func/SS/clk: 0.086082 ns (at most 0.050863), n[3]$_SDFFE_PP0P_/CLK at 0.5458, mean 0.4597; 12 of 113 port registers over
   fail cell_area_um2: 8473.5, recorded as 8794.5 (within 176)
   PASS  scan, reset4, floorplan, names, clock (the project's own checks)

The ``rtl`` check passes: every register of the netlist now pairs with the
RTL's by name, and the only failure under it is the pending row, which goes.
lock was not applicable in the clean clone, which has no lock to compare
with. Every other check passed: design, bench, coverage (99.7% lines, 99.8%
branches), mutants (all caught), gatesim, equiv, structure, crossings,
placement, macros, grid, routing, DRC, LVS, IR drop (1.36%), power (120 mW),
parasitics, corners, electrical, sdc, constrained, exceptions and goals
(die 50,642 um2 against at most 50,650).

========================= =================== ======================
figure                    second pass         third pass
========================= =================== ======================
setup at SS               -2.5 ps, 1 endpoint -6.7 ps, 1 endpoint
hold at FF                +7.7 ps             -15.7 ps, 11 endpoints
clock-pin slew at TT      47.0 ps             70.0 ps, 7 pins
port skew                 within 50.9 ps      86 ps, 12 registers
register skew (sign-off)  66.0 ps             198.3 ps
hold buffers              6,727               2,553
placed cells              62,388              58,113
cell area                 8,795 um2           8,474 um2
wire length               570 mm              541 mm
rtl                       28 registers differ pass
========================= =================== ======================

What failed and what it asks for
--------------------------------

* Hold, clock slew and port skew all come from the clock wires. Both timing
  ECO rounds remove every signal wire, clock nets included, and route the
  block again after their hold repair, so the second round's routing of the
  clock went unrepaired. The ECO rounds must keep the clock wires (as the
  clip ECO stage does), and the gates and SRAM buffers that now hang on
  upper tree nets need the builder's own clock net repair after they move.
* Setup (-6.7 ps, one endpoint) is within reach of one more ECO round once
  the clock stays put.
* The hold buffer count fell from 6,727 to 2,553 but stays above the aim of
  1,000 (runs/clock_tree.rst).
* The record check compared with the second pass's figures.
  runs/signoff.csv was renewed by a second sign-off run of this layout with
  ``--record`` (27 minutes, six jobs), whose verdict and figures equal the
  first run's (setup -6.746 ps, hold -15.678 ps).
* Not run on this layout: ``make views``.

Clip ECO on this layout
-----------------------

``make eco-clip`` ran from a clone at 866ee08 with ECO_BASE pointing at this
build (63 minutes at six threads, while the ``--record`` sign-off ran)::

   eco_clip_patch: 9857 register and macro inputs compared, 32 changed
   eco_clip_patch: 31 spares used, 5 cells added, 75 cells removed, 36 nets added, 75 nets removed
   eco_clip: all 58585 signal wires removed, the block is routed again from its guides
   [INFO DRT-0199]   Number of violations = 0.
   eco_clip: 32 L3 update error inputs, worst setup slack 64.8 ps, worst hold slack 58.0 ps
   cells: 5 added, 0 moved, 75 removed, 0 resized
   clock tree: 990 cells, 992 nets, 8057 sinks, 0 new flops on existing leaves
   nets: 36 added, 75 removed, 31122 rerouted, 8 of them clock nets
   check_eco: PASS

The patch took the incremental path first in the trial on a565b33 and
stopped with DRT-1231 there, so this run routed every signal net again from
the start. The router still moved 8 clock nets that kept their wires. On
the ECO's extracted wires the block has -10.1 ps of setup and -16.6 ps of
hold, the base's misses, and the gated L3 inputs keep 64.8 ps. The ECO's
sign-off (signoff/ric_eco.toml) and its views were not run.
