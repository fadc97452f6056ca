Release 1.4: detection and handoff mends and the scan enable in sign-off
========================================================================

This record follows the work towards release 1.4: two faults of the handoff
requests in ``ric_replica_store`` and one of the decision in
``ric_peak_tracker`` are mended, and the ``shift`` mode times the scan
enable. Floorplan, outline, pins, spare groups, clock plan and the
clip ECO are those of release 1.3.

The move rule
-------------

The count of consecutive one-sample moves saturates at 15 and keeps counting
while ``MOVE_HITS`` is 0. It was compared with the field for equality, so
once software lowered the field below the count, or turned it on after the
count had passed it, no later decision requested a handoff. We now compare
with "at least". The count restarts at every request, so a request still
comes once per run of moves.

The ``handoff`` run replays its fourth sweep one sample later, then two
samples later, with ``MOVE_HITS`` lowered from 4 to 1 after two moves and
raised from 0 to 2 after two more. On release 1.3's RTL::

   BENCH FAIL at 138552.800 ns (clk edge 136103): read 0024 gave 00020002 OKAY, expected 00020003 under mask ffffffff, OKAY
   BENCH FAIL at 138572.800 ns (clk edge 136123): read 0028 gave e1b40000 OKAY, expected e1b50000 under mask ffffffff, OKAY

``HANDOFFS`` shows no new copy and ``TARGET`` stays at the old lag.

A force in the switch cycle
---------------------------

The count that starts a held request eight cycles after the switch was
loaded only when ``request_held`` was already set in the switch cycle. A
request in that cycle is held, since the switch is still pending, but sets
``request_held`` only at the cycle's end, so its copy never started. The
count is now loaded for a request held in the switch cycle too. The model
holds such a request and starts it after the same eight cycles; its vector
cases are unchanged by this (``model/generate.py`` gives the same files).

The ``handoff`` run steps a force over the switch cycle, one core cycle later
in each period, with nothing else held. With only that part run on release
1.3's RTL::

   BENCH FAIL at 17902.800 ns (clk edge 17586): read 0018 gave 026b0329 OKAY, expected 026b0325 under mask ffffffff, OKAY
   BENCH FAIL at 17920.300 ns (clk edge 17603): read 0024 gave 00010001 OKAY, expected 00010002 under mask ffffffff, OKAY

``STATUS`` shows ``REQUEST_HELD`` with neither ``COPY_BUSY`` nor
``SWITCH_PENDING``, and ``HANDOFFS`` as many copies as switches.

No other count in the RTL is compared for equality with a field that
software may write at any time (the detection hits are compared with "at
least", and the sweep fields are sampled when a sweep begins).

On the mended RTL all twelve runs pass; ``handoff`` takes 7.3 s and 642,395
cycles, against 2.9 s and 432,010 before. ``signoff run --only
lock,design,bench,coverage,mutants`` passed all five checks, every mutant
caught, and ``make sec`` and ``make sec-eco`` passed (72 s and 67 s).

A DETECT write before a decision
--------------------------------

The interface lets software write ``DETECT`` at any time, and a write
between the end of a sweep and its decision must apply to all of that
decision or only to the next. The tracker read the live fields at each use:
the hit count compared every history entry with the threshold in the cycle
it was read, over the roughly 290 cycles of the history read, the selection
read threshold and hits after that, and the move rule read ``MOVE_HITS`` at
the decision itself. A write in between applied to some of these only. The
tracker now takes one copy of the three fields in the cycle before it
writes the sweep's row, and the hit count, the selection and the move rule
(in ``ric_replica_store``) use only that copy. The other register fields
were read for the same fault, and each is read once per operation:
``CAPTURE_SHIFT`` and its rounding constant are registered in one cycle,
``MU_SHIFT`` is read once per sample at L1, the sweep fields in the first
cycle of a sweep, ``FORCE`` in one write, and ``WEIGHT_SELECT`` in one
cycle.

The ``handoff`` run now ends its first part with two writes into that
window, and accepts each decision on all old or all new fields. The early
write changes the threshold in cycle 66 of the period, as the history read
starts, with a history row written so that candidate 0 can only win on a
threshold that changed halfway through the read. The late write changes
every field in step 271. On release 1.3's RTL (and on main before the
mend)::

   BENCH FAIL at 257352.800 ns (clk edge 252802): DETECTION reads 84dd0002 after a DETECT write in the history read, expected f4d80002 with the old fields or 00000002 with the new
   BENCH FAIL at 290730.300 ns (clk edge 285590): TARGET reads f4d80000 after a DETECT write before step 512, expected f4d70000 from the force
   BENCH FAIL handoff: 6 failures in 750870 checks

With the copy ``handoff`` passes (749,975 checks, 731,919 cycles, 6.0 s in
``make bench``), and all twelve runs pass. The mended design takes the old
fields at both writes, so the bench's path for a decision on the new fields
has not run (the verification document, Not covered).

The scan enable
---------------

Both sign-off modes held ``scan_en`` by case analysis, so no sign-off run
timed its paths to the SE pins and clock gates. The ``shift`` mode now holds
only ``test_mode`` high and leaves ``scan_en`` free, with its port budget of
30% of the shift period. Functional mode still holds it low.

The flow's repair sessions already freed the enable, and in the release 1.3
build their last round ended with its paths at +10.0 ps of hold, while the
extracted layout after that round read -10.3 ps at FF (``scan_en`` to
``spare_g55_flop/SE``). Hold repair now gives the enable's paths 20 ps more
margin than the rest (``repair_hold`` in ``flow/platform.tcl``), by moving
its minimum input delay 20 ps earlier for the repair only.

The timing models are written with ``scan_en`` free, so they carry its
setup and hold arcs and those of the scan ports.

The base build
--------------

The first attempt, at d4853c8 (``SIGNOFF_FLAGS=--record make signoff`` in
an empty build folder), also split the slow clock leaves in the first ECO
round, so that the second round would read every clock net on extracted
wires. It stopped there after 99 minutes::

   Error: eco.tcl, 109 eco: clock leaf u_registers.force_clock is driven by u_registers.u_force_gate.u_icg, not a buffer

On the routed layout that leaf hangs directly on its clock gate. In the
release 1.3 build the second round split its slow leaves without this stop,
so the split stays in the second round (819fec6). ``make signoff`` then went on in the same
folder from ``6_4_eco``, since no input of the earlier stages had changed.
The first round routed clean, but the second round stopped at the same leaf,
which on this layout is still on its clock gate at 61.1 ps of slew at SS.
A second buffer fed ahead of the gate would bypass it, so the split now
passes over a leaf that a clock gate drives and prints its slew, and
sign-off's clock-pin slew check (60 ps at TT) judges it. Run alone on the
first round's database, the second round's session then split the four
other slow leaves, resized or added 29 cells (24 hold buffers) and ended its
hold repair at +10.0 ps, the scan enable's paths counted 20 ps early. Its
route did not run.

=========== ============== ===================================================
stage       setup, hold ps what happened
=========== ============== ===================================================
4_gplace    n/a            converged at iteration 441
6_1_cts     +2.1, +8.6     27 nets on CLK_5W2S, 77 on CLK_2S; 819 hold
                           buffers for 508 endpoints
6_2_grt     -64.6, -10.3   193 hold buffers for 117 endpoints, then the full
                           global route
6_3_route   -103.2, -5.3   0 violations
6_4_eco     +8.3, +5.7     55 cells resized (40 threshold swaps), 56 hold
                           buffers for 48 endpoints; 279 nets routed, 0
                           violations after the sixth iteration
=========== ============== ===================================================

The figures are the flow's own, at SS and FF with the scan enable free, at
the end of each session; those of 6_3_route and 6_4_eco are on their extracted
wires, as the next round reads them.

The release build
-----------------

``SIGNOFF_FLAGS=--record make signoff`` at a0c4e75, in an empty build
folder at eight threads, with a CI trial of 808cc3d beside it for its first
twenty minutes. The base reached its GDS in 198 minutes (``final`` step,
11,884 s). The stages repeat the first attempt's figures up to 6_4_eco,
as their inputs are the same:

=========== ============== ===================================================
stage       setup, hold ps what happened
=========== ============== ===================================================
4_gplace    n/a            converged at iteration 441
6_1_cts     +2.1, +8.6     819 hold buffers
6_2_grt     -64.6, -10.3   193 hold buffers
6_3_route   -103.2, -5.3   0 violations
6_4_eco     +8.3, +5.7     146 cells new or resized (47 slew buffers in 25
                           nets, 56 hold buffers), 279 nets routed, 0
                           violations after the sixth iteration
6_5_eco     +8.3, -1.4     four slow leaves split (``force_clock``, 61.1 ps at
                           SS, passed over), 1 slew buffer, 24 hold buffers;
                           hold repair ended at +10.0 ps; 57 nets routed, 0
                           violations after the fourth iteration
6_6_vt      +8.3, -1.4     no swap needed
6_7_recover +8.5, -1.4     1,446 SLVT cells to LVT; SLVT 193 of 57,181 cells
                           (0.3%)
=========== ============== ===================================================

The figures of 6_4_eco are those that the next round read on its extracted
wires; those of 6_5_eco on are the stage sessions' at SS and FF on the
final extracted wires, with the scan enable free.

Sign-off fails on three checks, the same in both revisions::

   SIGNOFF FAIL ric (not signed off): 25 passed; failed: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``slack``: hold -1.4 ps at FF in both modes, on one shift path,
  ``u_capture.capture_word[93]$_DFF_P_/QN`` to
  ``u_capture.capture_word[111]$_DFF_P_/SI`` (1 of 18,361 endpoints in
  ``func``, 1 of 26,641 in ``shift``). The capturing flop is one of the nine
  sinks that the second round moved from leaf ``clknet_clk_gate20_1_5`` to
  the new buffer ``clkbuf_split_0``, while the launching flop stayed on the
  old leaf. The round repairs hold in the same session as the split, and
  there the new clock net has no extracted wire, so the buffer's delay on
  its routed wire comes later than the session saw: the round ended hold
  at +10.0 ps and the routed layout reads -1.4 ps. The next two shift paths,
  at +3.3 and +4.0 ps, end on flops of the split leaf ``clknet_split_3``.
* ``electrical``: 8 pins over the 320 ps slew limit at every corner and in
  both modes, worst ``_58123_/B`` at 373.8 ps at SS. All eight are loads of
  ``net6805``, which a BUFx6f placement buffer drives to 30 loads. The
  driver and its loads are the same from 6_3_route on, and an OpenROAD
  session on 6_7_recover with the extracted wires reports the same eight
  pins, so both ECO rounds left the net as routed. Their ``repair_design``
  runs after a global route and warns that it has no estimated parasitics
  and uses wire load models (EST-0027); why it passed over this net while
  it mended 25 others in the first round was not found.
* ``routing``: 5 M6 spacing markers where two default-rule nets run beside
  trunk nets on CLK_5W2S, ``net5720`` beside ``clknet_clk_1_0`` at (160.26,
  71.22) um and ``net6641`` beside ``clknet_clk_4_7`` at (189.08, 79.41)
  um. The check holds ruled nets to the LEF's spacing, not to their
  rule's, so these are spacing markers of the LEF beside the trunk rule's
  160 nm wire. The sign-off DRC deck passes (0 markers), and the routes of
  the stages reported 0 violations. Both nets were rerouted by the first
  ECO round: an odb probe counts 208 and 193 wire shapes on them in
  6_3_route and 154 and 147 from 6_4_eco on, while the two trunk nets keep
  theirs. The markers were not looked for in 6_3_route itself.

The own checks in the same ``make signoff`` ended ``15 passed, 5 failed``:
the two sign-off runs, ``make check-l3`` and ``make check-clock-rules`` on
both revisions failed.

* ``make check-l3``: the L3 update error inputs keep 61.8 ps of setup at SS
  on the base, against the 72 ps that the base must hold for the clip ECO
  (release 1.3: +90.0 ps). The clip ECO's own figure on its layout is
  62.4 ps, above its 60 ps. Why the margin fell by 28 ps was not looked
  into; the RTL change is outside that loop.
* ``make check-clock-rules``: 2 of 197,690 neighbour shapes closer than the
  rule, on the same two net pairs as sign-off's routing markers:
  ``clknet_clk_1_0`` 0.032 um from ``net5720`` on M6 at (131.020, 71.232)
  and ``clknet_clk_4_7`` 0.032 um from ``net6641`` at (188.044, 79.424),
  where the rule asks 0.064 um. The ECO layout gives the same two.

Passed: scan, reset4, floorplan, register names, the corner report, spares
(73 groups complete and free, every cell within 29.7 um of one), and on the
ECO layout scan, reset4, floorplan, the corner report, spares, the layer
comparison (13 of 43 layers differ, none outside the metal stack) and the
route check's self-test. ``make eco-clip`` used 4 spares of the clip field
and no cell more (0 added or removed; 4 nets added, 11 touched) and routed
in three attempts. The corner report's clock arrivals at SS: flops 392.6 to
465.4 ps (mean 426.0), macros 376.8 to 478.4 ps; at FF flops 257.7 to
315.0 ps.

Met in the same run: setup +8.5 ps at SS; hold +18.3 and +6.8 ps at SS and
TT; clock-pin slew 44.6 ps at TT against 60 (``force_clock`` on its gate
included); register skew 64.7 ps; port skew 29.3 ps in ``func``; IR drop
1.35%; DRC 0 markers; LVS, equivalence, crossings, gate-level simulation
of all twelve runs, coverage and mutants passed. 57,181 placed cells,
8,431.6 um2, 541.0 mm of routed wire, 118.54 mW at TT.

The scan enable is timed in the ``shift`` mode of this run: its worst hold
is +41.6 ps at FF (+66.4 at TT, +109.4 at SS) on ``spare_g55_flop/SE``, over
8,280 endpoints, and its worst setup +5.78 ns at SS, on a clock gate's SE
(``sta.tsv`` of the run's shift timing).

Mends after the build
---------------------

The slew miss: ``repair_design``, run on this layout's ``6_7_recover``
database with its extracted wires read, reported "Found 1 slew violations"
and changed no cell, and the eight pins stayed at up to 373.8 ps. The ECO
rounds now run ``repair_extracted_slew`` (``flow/platform.tcl``) after it,
which reads every input pin's slew on the extracted wires. On the same
database it gave::

   slew: net net6805 from 373.8 to 350.3 ps, place6805 BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   slew: net net6805, 8 loads over 310 ps to a new buffer on t_slew_net10353 at (286.9, 16.5) um; now 221.8 and 14.7 ps

after which ``report_check_types -max_slew -violators`` listed no pin, and
a second pass changed nothing. The strongest driver alone leaves the net at
350.3 ps, so the wire sets the slew and the far loads take a buffer of their
own. The new net is read without wires, as it has none yet. Neither this
session nor a build has routed the change. The swap-back stage
(``6_7_recover``) trades SLVT cells for LVT by setup slack alone and does
not read slew, so it could still slow a driver over the limit after the
last repair; on this layout the driver was LVT from the route on.

The hold miss: a copy of this build's folder up to 6_3_route was run on
again with the slow leaves split in the first ECO round instead of the
second (``ECO_CLOCK_SLEW=55`` on 6_4_eco), so that the second round repairs
hold with the split leaves on extracted wires. The passed-over gate leaf now
lets the first round split. The first round passed over ``force_clock``
(61.2 ps at SS), split the same four leaves, added 67 hold buffers and
routed with 0 violations; the second round's session read setup +8.3 ps
and hold +0.6 ps on those extracted wires, with the scan enable free, at SS
and FF. Its repair added 23 hold buffers, and its route had not ended when
the session did, so the run decided nothing about the final layout. The
split in the first round is now on main.

The spacing miss: the router keeps a new wire only at the layer's spacing
from a kept wire of a ruled net. The ECO route now holds every ruled clock
net as special shapes with keepouts as wide as the rule's extra spacing, as
the metal-only route does (``flow/held_wires.tcl``), puts the wires back
after the route, and checks the routed nets with ``drt::check_drc`` in a
session of its own, since the router does not judge corner spacing against
special shapes; a marker at a routed net becomes a keepout for another
attempt. A trial on a small routed block (the flow's own gcd example for
ASAP7, with eight nets given a rule with double spacing on M4 to M7 and
routed to it, then 60 other nets' wires removed) first crashed in the
router's write of access points (``dbITerm::setAccessPoint``) after 28
minutes, as the metal-only route once did; with the stored access points
cleared it routed the 60 nets in 2 minutes with 0 violations, the check
found no marker at a routed net, and the ruled nets came back with their
wires and no obstruction left.

The L3 margin: the L3 update error inputs ended at 106.3, 90.6, 90.0 and
61.8 ps in the last four builds, with nothing in the flow holding them. The
repair sessions after the clock tree now give their clock pins 102 ps of
setup uncertainty, the constraints' 30 ps and the 72 ps that the base must
keep (``keep_l3_margin``), and the constraints' 8 ps for hold, since a
pin's own uncertainty replaces the clock's for both.

The build of bf53586
--------------------

A clean ``SIGNOFF_FLAGS=--record make signoff`` of bf53586 (the ``DETECT``
copy and the flow mends above) ran from synthesis through the detailed
route; its stages to ``6_3_route`` were the same as those of an earlier
start of the same commit, which was stopped at the route. The setup repair
after the global route ended at +0.3 ps with the L3 margin held, and the
global route after it read -47.4 ps (flow figures, the L3 update error
inputs 72 ps harder than sign-off's). The detailed route ended with 0
violations, and the first ECO round's session read -44.3 ps of setup and
-4.4 ps of hold on the extracted wires, split two clock leaves, repaired
setup to +6.6 ps and hold with 68 buffers, and left 227 nets to route.

Its route then held the 98 ruled nets with one grown box around each shape
and did not converge: 6,031, 4,623 and 4,591 violations in the first three
passes, 3,391 of them M4 spacing. A box that wide counts as wide metal (M4
asks 72 nm beside a shape over 25 nm wide), so every wire kept at the rule's
spacing broke it. The build was stopped there. The keepouts are now strips
along each edge, and only where a routed net's guide passes. Run by hand on
that round's edited database (``flow/eco_route.sh``, 8 threads), the route
went 2,074, 823, 774, 31, 0 in 20 minutes; its check then found 10 markers
at routed nets on M3 (end-of-line keepout, corner spacing, one minimum
width), none beside a ruled net, which the router's own check had passed.
Such markers are now listed and left to sign-off's routing check. The
strips were tried first on the flow's gcd example for ASAP7, with eight nets
on a rule of double spacing on M4 to M7: 60 nets routed with 0 violations
and no marker beside a ruled net.

The scan enable's port net read 1,686.7 ps of slew at SS in that round's
session, where it is free (``repair_extracted_slew`` found no single cell
driving it and left it). Sign-off's electrical check of the a0c4e75 layout
did not report it, and the shift timing met. The flow's slew repair before
the ECO rounds runs with the enable held constant, so it never sees that
net. It is listed here as a weakness and was not looked into further.

The make on the mended route was started again from ``6_4_eco`` and stopped
with the session, so no layout of main has reached sign-off.

The build of 2877c69
--------------------

A clean ``SIGNOFF_FLAGS=--record make signoff`` of 2877c69 started in an
empty build folder at eight threads. Beside it, ``make final`` ran at the
same thread count in the build folder of bf53586, whose stages to
``6_3_route`` have the same inputs by content, from ``6_4_eco`` on. Both
first ECO rounds read the same figures (setup -44.27 ps, hold -4.41 ps, the
same two leaves split, 227 nets to route) and their first routes the same
check, so the clean make was stopped in its first ECO round's second route,
and the layout of the other folder stands for it below.

That round routed at its second attempt, with one marker kept out (an M3
corner spacing between a routed net and a ruled leaf net). The second
round read +6.95 ps of setup and +7.78 ps of hold on the extracted wires,
added 9 hold buffers and routed 14 nets at the first attempt. The swap-back
moved 1,508 cells from SLVT to LVT (SLVT 219 of 57,891 cells, 0.4%) at
+7.1 ps of setup and +10.0 ps of hold at SS.

``signoff run signoff/ric.toml --record`` (4 jobs) on that base ended
``SIGNOFF FAIL ric: 24 passed; failed: rtl, routing, drc``:

* ``routing``: 8 M3 Corner Spacing markers, each between a net that no
  ECO route had on its list and a ruled clock net (CLK_2S or CLK_5W2S),
  for example ``_08746_`` and ``clknet_clk_5_26`` at (185.247, 28.267) um;
* ``drc``: the same kind as M3.S.6 (4 of them) and one V1.S.2 at
  (244.08, 68.95) um;
* ``rtl``: 229 of 8,358 registers' next states unproved, ``u_tracker.winner``
  differing, with ``u_tracker.hits$rdreg[0][0]`` to ``[2]`` only in the
  final netlist.

Its figures: setup +7.1 ps and hold +10.0 ps at the worst corner, 118.57
mW, 54,838 synthesized cells. The slack, electrical, corners, gatesim, bench,
coverage, mutants, equiv, lvs and ir checks passed. The mutant check noted
one survivor, 109: ``best_magnitude[step_count[2:0]] > decision_threshold``
in ``u_tracker.qualified`` stuck at 1. It is listed here; the bench has no
test for it yet.

Routing. A fresh ``drt::check_drc`` around the first marker found it on
every stage from ``6_4_eco`` on and not on ``6_3_route``. Both nets' wire
shapes were the same on both stages, but the first round's route had
rewritten the kept net ``_08746_`` with one more M3 patch, next to the
ruled net's via, while that net was held as special boxes, against which
the router does not judge corner spacing. The route's check counted a
marker only where it named a routed net, so all eight stood among the 276
it took as old. The ECO route now sums each kept wire's entries before and
after the route and checks every net whose wire changed with the routed
nets (4eef14b).

At 4eef14b, ``make final`` ran again from ``6_4_eco`` on a copy of that
folder's stages to ``6_3_route``. The first round's route changed 113 kept
wires; its check found 9 markers between them or routed nets and ruled
nets, all 8 of sign-off's among them, and the second attempt, with those 9
kept out, changed 114 and left none (25 minutes an attempt). The second
round routed at its first attempt, with no kept wire changed. ``signoff run
signoff/ric.toml --only routing,drc`` (10 jobs) on that base:

* ``routing``: PASS, 5 of 5 items (770 s);
* ``drc``: FAIL, 3 of 4 items, the same V1.S.2 marker at (244.08, 68.95)
  um, in 108 of the die's 540 windows. The only V1 via of a routed net
  within 0.2 um is one of ``clknet_clk_4_10``, a ruled net that every ECO
  route holds. Which shape is the other one, and whether the marker is there
  since the detailed route, was not looked into.

The other checks were not run on that base, nor the clip ECO.

Clip ECO. ``make eco-clip`` on that base ended with 4 violations that the
router's last pass left twice, an M2 end-of-line spacing between the
changed net ``eco_clip_net3`` and the held net ``_20140_`` at two pins of
one OA21 cell; the check of the whole wires found no marker there, so no
keepout could move it. A held net without a rule that such a violation
names is now released and routed with the changed nets (cba7485). Rerun
on the same base, the route released ``_20140_`` at the second attempt and
routed clean at the third: 8 wires spliced, 0 violations.

RTL. Synthesis (``memory_dff``) takes the read of ``hits`` in the
selection into a read port with an address register of its own,
``u_tracker.hits$rdreg[0]``, a copy of ``step_count[2:0]``, and the
winner's load enable reads the array through it. The sign-off
configurations now list ``u_tracker.winner`` as moved by synthesis
(8e3f5ce). ``signoff run --only rtl`` on the same layout then passed 7 of 7
items in 277 s, 27 of 26,883 points on random cycles. Why release 1.3's
layout, with the same read, passed without the entry was not looked into.

The build of a96cedd
--------------------

A clean ``SIGNOFF_FLAGS=--record make signoff`` of a96cedd ran in an empty
build folder at eight threads. ``make final`` took 12,282 s and repeated
every figure of the base above: the first ECO round split the same two
leaves and routed 227 nets at its second attempt (113 kept wires changed,
9 markers beside ruled nets kept out), the second added 9 cells and routed
14 nets at its first, and the swap-back moved 1,508 cells to LVT (SLVT 219
of 57,891 cells, 0.4%) at +7.1 ps of setup and +10.0 ps of hold at SS.
``make eco-clip`` used 4 spares of the clip field and no cell more,
released ``_20140_`` at its second attempt and routed clean at its third
(32 L3 update error inputs at +87.9 ps of setup, ``check_eco`` PASS).

``signoff run signoff/ric.toml --record`` (8 jobs) ended::

   SIGNOFF FAIL ric (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================== ===============================================================
item                figure
=================== ===============================================================
setup, SS           +7.1 ps (``func``); ``scan_en`` to the SE pins +6.03 ns (``shift``)
hold, SS, TT, FF    +31.2, +17.3, +10.0 ps, the same in ``shift``
clock-pin slew, TT  54.9 ps against 60 ps
port skew, SS       24.7 ps on ``clk`` against 50.9 ps
IR drop             1.16% VDD, 1.37% VSS
power, TT           118.6 mW
drc                 rule/V1.S.2, 1 marker at (244.08, 68.95) um, in 108 of 540 windows
=================== ===============================================================

The rtl check passed with the ``[[retimed]]`` entry for ``u_tracker.winner``
(7 of 7 items), and the mutant check passed with survivor 109 noted. The
bench now has a test for that mutant (71312bf, below). ``scan_en`` is timed
in the ``shift`` mode, and no hold path of that mode is worse than +10.0 ps.

``signoff run signoff/ric_eco.toml`` (6 jobs) ended ``SIGNOFF FAIL
ric_eco (not signed off): 27 passed; failed: drc`` on the same V1.S.2
marker, with ``frozen`` passed (0 cells added, removed, resized or moved,
12 nets rerouted). The own checks in the same ``make signoff`` passed but
for ``make check-clock-rules`` on both revisions: 9 places where a ruled
clock net runs 0.024 um from another net on M4 or M5, against the 0.048 um
of its rule, for example ``clknet_clk_2_0`` and ``_51660_`` at (57.093,
63.840) um. Sign-off's routing check holds ruled nets to the LEF's
spacing, so it passed them. Their cause was not looked into.

V1 corner spacing. An odb probe listed every V1 cut of the layout, the
cells' own pin and obstruction cuts included, and every pair closer than 23
nm from corner to corner without a common projection. On ``6_3_route`` it
found two, both between the router's access via to the CLK pin of an
ICGx8DC gate and one of the V1 cuts that the gate's pin carries on the
neighbouring M2 track:

============================ ========= ======== ===========================================
routed via, um               distance  x gap    gate
============================ ========= ======== ===========================================
(244.080, 68.922) clk_4_10   18.4 nm   4 nm     ``u_correlator.g_slice[4].u_result_gate``
(289.260, 79.560) clk_5_39   20.6 nm   10 nm    ``u_store.u_even_stage_gate``
============================ ========= ======== ===========================================

The first is sign-off's marker. The second lies in none of the windows that
the drc check drew. Both vias are the same on ``6_4_eco`` and
``6_5_eco``, and no other pair came up at any stage. The technology LEF
gives V1 18 nm of spacing, which both pairs keep, while the deck's V1.S.2
asks 23 nm between cuts with M2 end caps. The detailed route now sets the
V1 spacing rule to 23 nm before it routes (03ccccb), and the database
keeps the value for the ECO routes and their checks. The same route from
this build's ``6_2_grt`` with the rule, at four threads, ended at 0
violations in 109 minutes with 518,434 um of wire and 635,000 vias
(518,488 um and 635,221 without it), and the probe found no pair below 23
nm. No full build has run with it, so the ECO rounds' timing on that route
is not known.

Mutant 109. The ``handoff`` run now plays a sweep with half of the burst
after four full ones and writes a threshold at the sweep's highest peak,
with three hits, so the history alone gives candidate 7 four hits. The
decision must detect nothing, and ``TARGET``, ``HANDOFFS`` and ``STATUS``
must stay. On a copy of the RTL with the mutant the run failed there
(``DETECTION`` 84dd0005 where 00000005 is due, and a copy started), and on
main it passed (785,955 checks, 765,993 cycles, 34,074 more than before).
The mutant was applied by hand to the copy, not through the mutant check.

Not run
-------

Since no layout of main has passed sign-off, ``signoff run --release``
and ``make views`` were not run, and runs/signoff.csv keeps release 1.3's
figures. No full build of 03ccccb, with the V1 rule, has run. A CI trial
of 03ccccb passed 11 of 11 in 29.4 minutes, ``make sec`` and ``make
sec-eco`` among them (88 and 78 s).

The route check's self-test (``make check-eco-route-selftest``) now also
covers the ruled-only mode: a short with a ruled net must fail and one with
a plain net must be listed as left and pass, while the full check fails it.
It ran on the flow's gcd example for ASAP7 with eight ruled nets (16 s),
and with each of two broken filters (never beside a rule, always beside
one) it failed, as it must. It has not run on this block's layout.

CI trials (``.ci/run`` on a fresh clone with an empty home folder) of
be6d2c6 and a0c4e75 passed 11 of 11, in 23.2 and 19.8 minutes beside a
build, of 808cc3d, 11 of 11 in 19.1 minutes beside this build, and of
02651f5, with the slew repair, 11 of 11 in 20.5 minutes beside the rerun. The trial of bf53586, with the
``DETECT`` copy, its test and the flow mends, passed 11 of 11 in 22.6
minutes beside a build. The trial of 21736fc, with the route's
strips and its check filter, passed 11 of 11 in 18.3 minutes. The trial of d4d5ee6, with the mends of The build of 2877c69,
passed 11 of 11 in 28.3 minutes beside a sign-off run.
