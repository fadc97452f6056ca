Designed clock tree, first attempt at the tree and global-route stages
=======================================================================

The ``clk`` tree of release 1.0 came from the stock builder, with its
gates, SRAM buffers and late leaves hung again afterwards. Its registers
spread over 413 to 622 ps at SS on a rebuild of 1.0, and hold took 2,171
buffers there (runs/before_tree.rst). The tree is now built by the flow's
own script, flow/clock_tree.tcl, as the specification describes (Floorplan
and clocking). This record covers its first attempt, on the netlist that
keeps the correlator's sample bus copies (979341c): four variants compared
at the tree and global-route stages, and the chosen one routed with its
timing ECO rounds.

Trials of the tree alone
------------------------

Each trial ran the tree stage up to its repair on the placed database,
four threads, and read the arrivals on the placement estimate at SS. The
first four used the netlist of 1.0, the rest the one with the bus copies.

===================================================== ======================= ============================
tree                                                  all ``clk`` registers   what set the spread
===================================================== ======================= ============================
cut by count (2, 2, 4, 4, 4), 256 leaves, gates on    506 to 850 ps           14 gates hung on one level 2
the nearest net by arrival                                                    net of the east half
the same, gates left on the root                      ungated 724 to 760 ps   east half's upper wires of 80
                                                                              um against 24 um in the engine
cut by geometry, five halvings, one gate a net        478 to 540 ps           gates 20 to 30 ps late
gate sizes from ICGx1 to ICGx5                        no change beyond 3 ps   the gate drives one buffer
gates drive their leaves (ICGx8DC), level 4 and below 430 to 512 ps           sparse taps early, dense late
cuts 2, 2, 4, 4, a tap for every 200 registers,       406 to 474 ps,          gates and SRAM buffers
small regions joined, leaves sized by count,          p5 to p95 428 to 454    hung on upper nets
levels sized to their mean
===================================================== ======================= ============================

Building by count gives every node the same load but not the same wire:
the engine zone packs half of the ungated registers into its west 120 um,
so the east half's nodes drove 80 um wires where the west half's drove 24.
Cutting by geometry gives each level the same wire, and the load left to
each tap is then evened out by sizing it. A gate's own size hardly moves its
registers while it drives a single buffer, so each gate now drives its
leaves itself, as an ICGx8DC, and is sized to the mean.

Tree and global-route stages
----------------------------

Four variants of the last tree went through ``make grt`` (tree stage with
its repair, then global route with its repair), at eight threads (A, B, D)
or four (C). A is the tree above. B adds two changes: a gate's leaves are
cut until none spans more than 40 um (half the perimeter of its registers'
box), since A left a 64 x 35 um leaf of the store's feed gate at 69 ps of
clock-pin slew at TT, and an SRAM buffer is hung by a wire-delay estimate
with late arrivals weighed three times. C is A with only the first of
these, and D is A with the span limit at 80 um, which splits that one leaf.
D is the flow of 73f4c6f.

=================================== =============== =============== =============== =============== ===============
figure                              rebuild of 1.0  A               B               C               D
=================================== =============== =============== =============== =============== ===============
register skew after the tree, SS    170.8 ps        66.8 ps         112.6 ps        104.5 ps        74.6 ps
register skew after the tree, FF    102.3 ps        55.2 ps         97.9 ps         63.2 ps         55.2 ps
mean ``clk`` arrival after the      487.0 ps        432.2 ps        464.0 ps        435.7 ps        432.4 ps
tree, SS
clock-pin slew at TT, tree stage    n/a             69.0 ps, 4 pins 42.2 ps         42.2 ps         42.4 ps
                                                    over 60 ps
clock buffers                       939             484             653             653             493
hold buffers, tree stage            1,707           840             1,360           987             880
hold buffers, global route          253             126             234             240             198
setup after the tree's repair       +1.8 ps         +2.0 ps         +2.4 ps         +4.2 ps         +2.0 ps
setup, hold at global route         -21.9, -20.9 ps -19.6, -9.7 ps  -15.2, -23.3 ps -33.2, -17.6 ps -13.6, -8.9 ps
register skew at global route, SS   n/a             79.5 ps         n/a             142.7 ps        88.0 ps
=================================== =============== =============== =============== =============== ===============

The figures come from ``make clock-report-6_1_cts`` and
``make clock-report-6_2_grt`` and the stage logs. Those of the rebuild of
1.0 are its tree stage after repair (runs/before_tree.rst).

B's SRAM rule made things worse: its estimate put several SRAM buffers on
level 1 to 3 nets with 50 to 74 um wires, which slowed those nets, so the
ungated registers themselves spread over 431 to 492 ps (p5 to p95), and
SRAMs that asked no lead came up to 54 ps late, which cost hold buffers on
their inputs. C keeps A's SRAM rule and B's leaf span, whose extra leaves
made the slices' gates slower still. D splits only the one long leaf: it
keeps most of A's skew and passes the slew limit at the tree stage, with the
fewest hold buffers after A and the best slack at global route. It is the
base for the next attempt.

Routed
------

.. image:: clock_tree_designed.png

The picture is D's final layout (``flow/unit_image.py --clock``). D was
routed in detail (``make route``, eight threads) in 24 minutes,
20 of them in the router, with 0 violations and a peak of 12.9 GB. On its
extracted wires (``make clock-report-6_3_route``):

=================================== ======================= =======================
figure                              rebuild of 1.0, final   D, routed
=================================== ======================= =======================
register skew, SS                   208.5 ps                97.3 ps
register skew, FF                   137.8 ps                73.5 ps
``clk`` registers, SS, min to max   413.3 to 621.8 ps       420.9 to 518.1 ps
ungated registers, SS, min to max   449.3 to 541.0 ps       420.9 to 478.8 ps
SRAM clock pins, SS, min to max     430.0 to 518.2 ps       396.4 to 523.6 ps
clock-pin slew at TT                47.6 ps (release)       44.2 ps
setup at SS, hold at FF             +3.4, +7.0 ps           -8.8, -10.3 ps
=================================== ======================= =======================

The rebuild's column is its final layout, after both timing ECO rounds;
D's is the routed database before them.

The timing ECO rounds, now incremental (runs/eco_incremental.rst), then
closed the layout on their own extracted wires. Round 1 started from
-8.8 ps of setup and -10.3 ps of hold, resized or added 99 cells (90 hold
buffers) and routed 267 nets in 14 minutes; round 2 added 2 hold buffers
and routed 50 nets in 15 minutes, and the swap stage found nothing to do::

   worst slack max 5.84
   worst slack min 10.03
   eco_vt: 0 cells swapped

=================================== ======================= =======================
figure                              rebuild of 1.0, final   D, final
=================================== ======================= =======================
register skew, SS                   208.5 ps                97.2 ps
register skew, FF                   137.8 ps                73.4 ps
latest register arrival, SS         621.8 ps                518.0 ps
clock buffers                       941                     493
clock wire                          25,085 um               20,280 um
hold buffers                        2,171                   1,170
  at SRAM inputs, D, SI             791, 808, 571           565, 419, 186
clock-pin slew at TT                47.6 ps (release)       44.2 ps
loop L3, flow report                +77.2 ps (release)      +89.1 ps
setup at SS (flow report)           +3.4 ps                 +5.8 ps
hold at FF (flow report)            +7.0 ps                 +10.0 ps
hold at FF and TT, one corner a     not run                 -7.6 and -9.9 ps
session (clock report)
=================================== ======================= =======================

The last row matters. The flow's corner report and the ECO rounds time both
corners in one session, and there hold is met with 10 ps to spare. The
clock report times one corner a session, as sign-off does, and there the
path from ``scan_in[0]`` to the first register of a scan chain,
``u_store.odd_stage[6][5]`` behind the store's odd stage gate, misses hold
by 7.6 ps at FF and 9.9 ps at TT. Its input delay counts from the mean
register arrival, and the register's clock comes 48 ps after the port's
reference register at FF. Sign-off fails on the same path, by 0.045 ps
(below). The rebuild of 1.0, timed the same way, met hold at FF with
7.0 ps.

Sign-off of D
-------------

``make signoff-run`` on D's final layout (eight jobs, 27 minutes) ended::

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -4.5e-05 ns (at least 0), scan_in[0] to u_store.odd_stage[6][5]$_DFF_P_/SI; 1 of 18284 endpoints miss
           fail hold/shift/FF: -4.5e-05 ns (at least 0), scan_in[0] to u_store.odd_stage[6][5]$_DFF_P_/SI; 1 of 18284 endpoints miss
   FAIL  record       16 of 18 items passed
           fail timed_endpoints: 36896, recorded as 35944 (within 719)
           fail wire_length_um: 5.6507e+05, recorded as 5.3969e+05 (within 1.08e+04)
   SIGNOFF FAIL ric (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, clocks among them. The hold miss is the scan
input path above, by 0.045 ps at sign-off against 7.6 ps in the clock
report, whose port drive differs. The record check compares with release
1.0's figures, which the new netlist and tree are not meant to repeat: a
release 1.1 run writes its own with ``--record``.

=================================== ======================= =======================
sign-off figure                     release 1.0             D
=================================== ======================= =======================
register skew                       197.7 ps                91.3 ps
port skew                           32.2 ps                 20.4 ps
clock-pin slew                      47.6 ps                 44.2 ps
mean clock arrival, SS              n/a                     419.4 ps
setup at SS                         +7.6 ps                 +5.8 ps
hold at SS, TT, FF                  +23.8, +12.0, +6.5 ps   +16.4, +5.0, -0.045 ps
clock power                         7.07 mW (rebuild)       5.20 mW
power                               120.1 mW                118.6 mW
cell area                           8,444 um2               8,392 um2
placed cells                        57,712                  56,948
=================================== ======================= =======================

What is open
------------

* The register skew aim (50 ps at SS and FF on the routed base) is not met:
  D reads 97.2 ps at SS and 73.4 ps at FF once routed (74.6 and 55.2 ps at
  the tree stage). The gates that drive eight leaves of a correlator
  slice come 10 to 30 ps late at ICGx8DC, the strongest gate, and the SRAM
  leads land 20 to 50 ps off what they ask, since the SRAM buffers' wires
  change the arrivals they are chosen by. The next attempt gives each SRAM
  a branch of its own from a level 2 or 3 node, so that its wire loads no
  register branch, and hangs the correlator's gates one level higher with
  their size taking up the rest.
* The latest register arrival is 518 ps at SS on the routed D against the
  aim of 450 ps, and the hold buffers, 1,170, against the aim of 1,000.
* D fails sign-off on one hold endpoint at FF (``scan_in[0]`` to the first
  register of a chain, -0.045 ps), which the flow's two-corner repair sees
  met (above). Its cause is found and fixed (below).
* The trial clip ECO on D passed (below).

Trial clip ECO on D
-------------------

``make eco-clip`` ran on a copy of D's final layout as its base (four
threads, its own build folder), as the review asks before a designed base
is released (R20). The checkout moved from c71e439 to 220cfa1 while it ran;
those commits change only how the port delays are read, which the patch
and the L3 figures do not use. Its log::

   eco_clip_patch: 10095 register and macro inputs compared, 32 changed
   eco_clip_patch: 31 spares used, 5 cells added, 76 cells removed, 36 nets added, 76 nets removed
   eco_route: 46 nets with a vertex on a gcell line inside a pin, wires removed
   eco_route: 137 nets without wires
   eco_route: 0 violations left
   eco_route: attempt 1 took 23 min
   eco_clip: 32 L3 update error inputs, worst setup slack 77.1 ps, worst hold slack 53.3 ps
   cells: 5 added, 0 moved, 76 removed, 0 resized
   clock tree: 521 cells, 523 nets, 8295 sinks, 0 new flops on existing leaves
   check_eco: PASS

The whole target took 28 minutes. The patch found the same 32 changed
inputs as on the base of release 1.0, and the route kept every untouched
wire at the first attempt.

A further variant at the tree stage
-----------------------------------

E is D with the gates of 120 registers or more (the eight correlator
slices' result gates, the capture's two gates and the tracker's best gate)
free to hang on level 3 nets as well, one level higher than the others,
since the slices' gates came 10 to 30 ps late on level 4 nets. It ran the
tree stage up to its repair on D's placed database (four threads, a scratch
copy of the flow at 220cfa1 with that one change), and D ran the same way
beside it; both were read on the placement estimate with the scratch
arrival script of the trials above:

=================================== =============== ===============
figure, tree stage before repair    D               E
=================================== =============== ===============
register skew, SS                   76.0 ps         81.7 ps
register skew, FF                   56.0 ps         62.0 ps
``clk`` registers, SS, min to max   406 to 482 ps   414 to 496 ps
=================================== =============== ===============

No gate took a level 3 net: within 100 um and the 60 um of gate wire that a
net may carry, a level 3 net's arrival plus the gate's own delay missed the
mean by more than a level 4 net's did. The slices' gates came +7.6 to
+32.4 ps from the mean again, with 91 to 108 ps of their own delay at SS
(the gate and its leaf buffer), where an ungated register sits two buffers
(tap and leaf) below a level 4 net. E was not kept. What limits these gates is their own delay, so
a further attempt would have to clone each slice's gate so that every copy
drives its registers without a leaf level, which changes the netlist.

Cause of the hold miss
----------------------

The reading above, that two corners in one session mix the clock
latencies, was wrong. The port delays count from the register nearest the
mean clock arrival (``at_mean_arrival`` in the constraints), and the
constraints pick that register when they are read. Every flow session read
them before its parasitics, so the register was picked on arrivals
without wires. A session that times this one path on D's final layout and
its extracted wires, with the flow's own scripts, was run three ways, and
sign-off's report of it is beside them. The arrival is the reference
register's early clock arrival at FF, from which the path counts:

================================ ======================================= =========== ==========
constraints read                 register taken                          arrival at  hold at FF
                                                                         FF, early
================================ ======================================= =========== ==========
before the wires, SS and FF      ``u_correlator.g_slice[3].g_lane[0].``  281.6 ps    +16.72 ps
                                 ``u_lane.accumulator_i[0]``
before the wires, FF alone       ``sign_pairs[0]``                       257.3 ps    -7.61 ps
sign-off, FF                     ``u_nlms.l6_weight_i[24]``              264.8 ps    -0.045 ps
again on the wires, SS and FF    ``u_nlms.l5_product_i[53]``             264.9 ps    +0.01 ps
================================ ======================================= =========== ==========

The first row is how D's ECO rounds and corner report timed, the second how
its clock report timed, and the last is the flow since 220cfa1.

Midway between early and late, the mean arrival at FF is 283.7 ps in every
session that has the wires, and sign-off's register sits on it (283.7 ps),
where the first row's sits at 301.6 ps and the second's at 275.0 ps. So the
flow's figure was 16.7 ps too good and the clock report's 7.6 ps too bad,
both from where the constraints were read. Since 220cfa1 every session that
times ports after the tree (tree stage, global route, the ECO rounds, the
swap stage, the corner and clock reports, the clip ECO's timing) reads the
constraints again once its parasitics are in place, and then makes or
reads the parasitics again, since a port load set after a SPEF is timed
wrongly until the SPEF is read again (``signoff help timing``). The
constraints are unchanged. The one-corner figures of the clock report in
the table above (-7.6 and -9.9 ps) come from the old order and are wrong
in the same way.

A first fix (c71e439) made the constraints add each corner's nearest
register as a second ``-min`` reference with ``-add_delay``. OpenSTA keeps
one delay per port and clock edge, so each added reference replaced the
port's reference for setup and hold alike. It was taken back, and the
build started with it was stopped at the tree stage.
