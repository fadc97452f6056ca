Release 1.0: both revisions from one clean build
================================================

The release build is one ``make signoff`` at commit 48f8ab8, run in a fresh
clone with an empty build folder and eight threads. It rebuilt the base
from synthesis to GDS, signed it off, ran the own checks, took the clip ECO
onto the base's final layout, and signed that revision off too. The stage
inputs are those of the fifth pass's third build (runs/route_fifth.rst), so
this is the same flow run again from nothing.

.. image:: layout.png

The build
---------

=========== ======= ============================================================
stage       time    result
=========== ======= ============================================================
synthesis   1 min   54,028 cells
placement   3 min   the same placed database as the fifth pass, bit for bit
cts         7.5 min 66 leaves hung again (32, then 34); 1,707 hold buffers
grt         6 min   219 hold buffers; no overflow
route       30 min  0 violations (setup -23.2 ps, hold -22.2 ps)
eco 1       33 min  16 cells resized, 200 hold buffers; every signal net routed
                    again, clock wires kept, 0 violations; setup -16.8 ps
eco 2       33 min  2 clock leaves split, 34 cells resized, 23 hold buffers;
                    the same route, 0 violations; setup +7.6 ps
swap        1.5 min nothing to swap
final       2 min   fill, GDS
sign-off    20 min  SIGNOFF PASS ric
own checks  1.5 min scan, reset4, floorplan, register names, clock arrivals
clip ECO    23 min  5 cells added, 31 spares used, 0 moved; 88 nets routed
sign-off    21 min  SIGNOFF PASS ric_eco
own checks  1 min   scan, reset4, floorplan, clock arrivals on the ECO
=========== ======= ============================================================

The whole run took 183 minutes and ended ``13 passed, 0 failed``.

Up to the clock tree, the build repeated the fifth pass exactly. The tree
stage's log matched line for line, but the global route differed by a few
vias (491,040 against 491,042), and from there the layouts drift apart. The
first ECO round left setup at -16.8 ps on its extracted wires, where the
fifth pass had -7.5 ps. The second round closed it with 34 resized cells,
so the threshold swap stage found nothing left to do::

   worst slack max 7.62
   worst slack min 6.47
   eco_vt: 0 cells swapped

The clip ECO
------------

``make eco-clip`` found the same change as on the fourth pass's base::

   eco_clip_patch: 9857 register and macro inputs compared, 32 changed
   eco_clip_patch: 31 spares used, 5 cells added, 75 cells removed, 36 nets added, 75 nets removed
   eco_route: 88 nets without wires
   eco_route: 0 violations left
   eco_clip: 32 L3 update error inputs, worst setup slack 76.8 ps, worst hold slack 62.2 ps
   cells: 5 added, 0 moved, 75 removed, 0 resized
   clock tree: 987 cells, 989 nets, 8057 sinks, 0 new flops on existing leaves
   check_eco: PASS

Sign-off
--------

::

   SIGNOFF PASS ric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ric_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their figures to runs/signoff.csv (``--record``), so the
record check compared nothing in them. The release runs below compare
against those figures.

======================== ==================== ==================== ====================
figure                   fifth pass (ric)     ric                  ric_eco
======================== ==================== ==================== ====================
setup at SS              +3.4 ps              +7.6 ps              +7.6 ps
hold at SS, TT, FF       +20.8, +14.6, +7.0   +23.8, +12.0, +6.5   +23.8, +12.0, +6.5
clock-pin slew at TT     46.9 ps              47.6 ps              47.6 ps
port skew                34.1 ps              32.2 ps              32.2 ps
register skew            195.4 ps             197.7 ps             197.7 ps
hold buffers             2,137                2,149                2,149
placed cells             57,702               57,712               57,642
cell area                8,443 um2            8,444 um2            8,439 um2
wire length              540 mm               540 mm               540 mm
IR drop                  1.36%                1.36%                1.36%
power                    120.1 mW             120.1 mW             120.1 mW
loop L3 (flow report)    +74.2 ps             +77.2 ps             +76.8 ps
======================== ==================== ==================== ====================

The L3 figures come from the flow's own corner report
(``make report-corners-6_6_vt`` and ``make report-corners-eco``), which also
reads setup +7.6 ps and hold +23.8 ps at SS, and hold +6.5 ps at FF, on both
layouts, as sign-off does.

What was not run or not met
---------------------------

* Hold buffers (2,149 against the aim of 1,000) and register skew (197.7 ps
  against 35 ps) are as on the fifth pass (runs/clock_tree.rst).
* The timing ECO rounds still route every signal net again. The incremental
  route was not tried in this build.
