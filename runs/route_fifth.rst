Fifth pass: the clock tree aimed at the port registers
======================================================

The fourth pass (runs/route_fourth.rst) left one item open at sign-off, the
port skew: 10 of the 113 registers on port paths were clocked more than
50.9 ps (5% of the period) from the mean clock arrival at SS, up to 63.4 ps.
This pass finds where those arrivals came from in the tree, changes the
clock tree stage, and builds the layout again from the tree on.

Where the port skew came from
-----------------------------

The clock paths of the fourth pass's final layout at SS were read from
sign-off's own sink list and with OpenSTA on its extracted wires. The late
port registers fell into two groups.

* The sample input and time base registers (``smp_valid``, ``slot``,
  ``smp_ant``, ``n``, ``u_time_base``), 51 to 53 ps late. Their nine leaves,
  at x = 129 to 215 um, hung on a level-6 tree node at x = 113 um through
  ``wire10182``, a long-wire buffer that the tree builder's own clock net
  repair added after it had balanced the tree::

     [INFO RSZ-0047] Found 3 long wires.
     [INFO RSZ-0048] Inserted 5 buffers in 3 nets.
     ^ clkbuf_6_27_0_clk_regs/Y      421.8
     ^ wire10182/Y (BUFx16f, SLVT)   454.4
     ^ clkbuf_leaf_254_clk_regs/Y    530.6   (10 sinks, 76.1 ps with its wire)

  One buffer level and about 100 um of wire more than their neighbours.
* The store's odd stage registers, behind their clock gate, 55 to 63 ps
  late (``u_store.odd_stage[7][7]``, the first register of a scan chain,
  at 510.5 against a mean of 447.0). The gate hung on a level-4 net, and
  its own tree has three levels below it; the gate search took no net
  further than 60 um, and none within 60 um was earlier.

Across all 7,943 registers of ``clk``, 135 of the 712 leaves sat more than
30 ps from the mean. Among the late ones were the leaves below
``clkbuf_4_2_0_clk_regs`` (54 to 62 ps), whose parent net also carried two
clock gates; that delay was not split into its causes.

As a check of that reading, the flow's estimate of each port register's clock
arrival (midway between early and late, on the flow's extraction of the
fourth pass's layout) equals sign-off's to 0.1 ps where both list it
(``u_correlator.chain[1273]`` -34.7 ps, ``n[4]`` +53.4 ps).

The changes
-----------

``flow/cts_gates.tcl`` gained three steps after the builder (the
specification, Floorplan and clocking):

* ``rehang_leaves``: a leaf whose registers sit more than 20 ps from the
  mean of the ungated registers is hung on the tree net near it that brings
  it nearest the mean (within 100 um, at most three leaves on one net),
  twice, after the gates.
* The gate search takes a net within 100 um where every net within 60 um
  misses by more than 20 ps.
* ``align_port_gates``: once the tree and the chains stand, each gate whose
  registers include port registers more than 15 ps from the mean is tried
  on the four best ungated tree nets within 100 um, each move timed, and
  stays on the best.

``report_port_registers`` prints the flow's estimate for the registers at
the ports after the tree. It decides nothing.

First build, commit d865b97
---------------------------

The first build had the leaf step and the wider gate search, but not the
gate step. At the tree stage it hung 96 leaves again (57, then 39) and put
the worst port register 33.5 ps from the mean (latest arrival at SS,
counting registers reached at D only), against 91.6 ps on the fourth pass's
tree read the same way. The stage inserted 1,774 hold buffers (1,953 on the
fourth pass), and the global route stage 646 (352), with setup at -31.6 ps
after its repair (-15.8). The detailed route ended with 0 violations in 25
minutes.

On the routed wires the late group was gone (worst +23.8 ps), but two gated
groups had turned early:

* the odd stage registers, now 50 to 68 ps before the mean: the gate had
  taken a macro tree leaf 72.5 um away whose arrival, with 0.2 ps a micron
  allowed for the wire, missed by 21.5 ps; the wire added nothing and the
  leaves that moved after it shifted the mean;
* the slice 7 result registers of the correlator (among them the last
  register of a scan chain), 44.5 ps early: the gate aims at the chain
  that feeds them.

The report had also missed the odd stage register, since it counted only
registers reached at D; it now counts chain heads too. Then the first ECO
round stopped::

   rsz::UnbufferMove::doMove(sta::Path const*, float)
   make[1]: *** [flow/flow.mk:182: build/ric/6_4_eco.odb] Segmentation fault

The ECO rounds' setup repair no longer removes buffers (each removal joins
two routed nets), and the gate step above was added, at commit 1ac9652. On
the tree of d865b97 it moved the odd stage gate from -57.5 to +8.0 ps, the
slice 7 gate from -31.5 to -7.7 ps and the tracker's gate from -25.9 to
+13.9 ps.

Second build, commit 1ac9652
----------------------------

``make signoff`` at 1ac9652, on the placed database of the fourth pass (its
stages up to the spare cells have the same inputs, and the build's content
stamps kept them), eight threads:

=========== ======= ============================================================
stage       time    result
=========== ======= ============================================================
cts         5 min   96 leaves hung again (57, then 39); three gates moved by
                    the port step; 1,676 hold buffers (1,953 on the fourth
                    pass)
grt         10 min  214 hold buffers (352); no overflow
route       24 min  0 violations
=========== ======= ============================================================

The port step at the tree::

   cts: u_correlator.g_slice\[7\].u_result_gate.u_icg, 4 port registers from -33.7 to -9.2 ps from the mean, on clknet_3_7_0_clk_regs
   cts: u_store.u_odd_stage_gate.u_icg, 1 port registers from -57.3 to +8.3 ps from the mean, on clknet_3_4_0_clk_regs
   cts: u_tracker.u_best_gate.u_icg, 3 port registers from -27.3 to +13.2 ps from the mean, on clknet_3_6_0_clk_regs
   cts: 201 port registers, worst 26.4 ps from the mean (latest arrival, slow corner)

Read
on the routed wires (flow extraction, midway between early and late at SS),
the port registers lie within 37.5 ps of the mean: ``smp_valid``,
``slot[0]``, ``smp_ant[0]`` and the time base at +37.5 ps, ``out_i[15]``
and ``out_q[15]`` at -35.2 ps. The late group moved 11 ps later between the
tree and the route.

Setup after the tree stage's repair was +0.9 ps on its estimate, and after
the global route stage's -29.5 ps (TNS -633.9 ps), against -15.8 ps on the
fourth pass; the route read -38.8 ps (TNS -232.6 ps) at the first ECO
round, against -37.7 ps.

The first ECO round repaired setup to +5.3 ps on its estimate (179 cells
resized, 160 hold buffers), but the routed result read -50.3 ps at SS (TNS
-1,594.7 ps), on 49 correlator endpoints, against -4.7 ps after the fourth
pass's first round::

   Startpoint: u_correlator.g_slice[0].g_lane[0].u_lane.sample_difference[1]$_DFF_P_
   Endpoint: u_correlator.chain[599]$_DFF_P_
   ^ clkbuf_4_9_0_clk_regs/Y        422.9   (13 loads, 46.4 fF)
   ^ clkbuf_6_39_0_clk_regs/Y       482.3   (11 loads, 35.0 fF)
   ^ clkbuf_leaf_391_clk_regs/Y     531.0
   ... 20 cells of the lane's adder ...
   -50.3 slack (VIOLATED)

The start is the sample bus register that feeds all 32 lanes (the
``(* keep *)`` copies of the bus are merged by synthesis, see the README).
Its leaf, ``clkbuf_leaf_391``, had been 31 ps early, and the leaf step had
moved it to about +4 ps, onto a net that took three more leaves: 42 of the
step's 96 moves were early leaves made later. The clock arrivals stood
within 6 ps between the route and the round; the data path lost the rest.
This build was stopped during its second ECO round.

Third build, commit 2c593d9
---------------------------

The leaf step now moves only leaves more than 20 ps after the mean. The
tree stage hung 66 leaves again (32, then 34), inserted 1,707 hold buffers
and put the worst port register at 29.6 ps (latest arrival at SS), with
setup +1.8 ps and hold +8.6 ps after its repair::

   cts: u_correlator.g_slice\[7\].u_result_gate.u_icg, 4 port registers from -30.3 to -5.6 ps from the mean, on clknet_3_7_0_clk_regs
   cts: u_store.u_odd_stage_gate.u_icg, 1 port registers from -53.7 to +12.1 ps from the mean, on clknet_3_4_0_clk_regs
   cts: u_tracker.u_best_gate.u_icg, 3 port registers from -23.5 to +17.0 ps from the mean, on clknet_3_6_0_clk_regs
   cts: 201 port registers, worst 29.6 ps from the mean (latest arrival, slow corner)

=========== ======= ============================================================
stage       time    result
=========== ======= ============================================================
cts         5 min   66 leaves hung again; 1,707 hold buffers
grt         10 min  219 hold buffers; no overflow
route       30 min  0 violations (setup -28.1 ps, TNS -242.6 ps, hold -22.3 ps)
eco 1       35 min  24 cells resized, 190 hold buffers; every signal net routed
                    again, clock wires kept, 0 violations; setup -7.5 ps
eco 2       30 min  2 clock leaves split, 3 cells resized, 21 hold buffers;
                    the same route, 0 violations; setup -3.4 ps
swap        1.5 min 58 cells from LVT to SLVT on 5 paths
final       3 min   fill, GDS
=========== ======= ============================================================

The first attempt at this build's route stopped after 24 minutes when it
wrote its DRC report into a folder that the copied placement results did
not have (ODB-0269); the route rules now make the folder (fe52a48), and the
route ran again. The steps after the GDS ran by hand as make targets:
``make signoff-run SIGNOFF_FLAGS=--record`` (18 minutes), and beside it the
own checks (check-scan, reset4, check-floorplan, check-register-names,
report-corners-6_6_vt), all of which passed.

Port registers on the routed wires (flow extraction, midway between early
and late at SS): worst 32.6 ps (``smp_ant[0]``, ``la_running``,
``u_time_base.state[2]`` at +32.6 ps; ``out_i[15]`` and ``out_q[15]`` at
-28.3 ps).

Sign-off
--------

::

   SIGNOFF PASS ric: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Record was not compared, since this run wrote its 16 figures to
runs/signoff.csv (``--record``). Lock had nothing to compare in the
checkout's location.

======================== ==================== =====================
figure                   fourth pass          fifth pass
======================== ==================== =====================
setup at SS              +13.1 ps             +3.4 ps
hold at SS, TT, FF       +16.3, +11.3, +1.8   +20.8, +14.6, +7.0 ps
clock-pin slew at TT     45.9 ps              46.9 ps
port skew                63.4 ps, 10 regs.    34.1 ps
register skew (sign-off) 193.9 ps             195.4 ps
hold buffers             2,498                2,137
placed cells             58,058               57,702
cell area                8,469 um2            8,443 um2
wire length              540 mm               540 mm
loop L3 (flow report)    +78.7 ps             +74.2 ps
======================== ==================== =====================

The own corner report reads setup +3.4 ps and hold +20.8 ps at SS, and hold
+7.0 ps at FF, as sign-off does. Register clock arrivals at SS spread from
413.3 to 621.8 ps: the port registers are within the bound, the block's
register skew is not nearer its aim.

What is left
------------

* The clip ECO on this base, its sign-off and the views of both revisions:
  not run in this pass.
* Hold buffers and register skew (runs/clock_tree.rst).
* The incremental route of a timing ECO round (runs/route_fourth.rst).
