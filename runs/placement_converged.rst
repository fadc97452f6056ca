Global placement that converges
===============================

Every build up to release 1.2 ended its global placement on the placer's
divergence check: GPL-0324 fired at iteration 400 and the placer went back to
iteration 393 at 19.5% overflow, twice its 10% target, so that the detailed
placement finished the spreading. This record reads that log, tests what
fires beside the divergence, and gives the cause and its fix.

The trials below ran at four threads each, side by side, from the power
grid database of release 1.2 (``3_pdn.odb`` of the build at 7a8c60b), with
the committed ``flow/gplace.tcl`` and one setting changed each. Trial A
repeats release 1.2 and gave its log to the last digit. The density
pictures come from ``make density-map`` (``scripts/density_map.py``), which
counts each bin's cells, with the placer's padding, against its free row
area at the placer's last target density, and splits the overflow by the
specification's zones.

Release 1.2's log
-----------------

The base's global placement at 3643b7c (``build/ric/logs/4_gplace.log``)::

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty
         370 |   0.2571 |  3.914310e+05 |   -0.82% |  3.52e-06
         380 |   0.2309 |  3.946534e+05 |   +0.82% |  5.19e-06
         390 |   0.1968 |  4.151956e+05 |   +5.21% |  7.63e-06
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 393, overflow: 0.195, keep resizer changes at: 1, HPWL: 430413967
       final |     -0.1% |    2846 |     3116 |         0
         400 |   0.2294 |  5.439292e+05 |  +31.01% |  1.11e-05
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0973766, HPWL increase: 25.9991%.
   [WARNING GPL-0999] Revert to iter:  393 overflow: 0.195 HPWL: 441389721

The wire length was already climbing from iteration 380 to 390, before the
second timing-driven pass removed 2,846 buffers and inserted 3,116 at
iteration 393. No routability inflation runs in this flow (the placer is not
asked for it). The density at the revert point:

.. image:: placement_trials/density_A.png

======================= ======== ========= ======= ========
zone (A, at the revert) free um2 cells um2 density overflow
======================= ======== ========= ======= ========
engine zone              8,494.5   3,560.4   0.419    24.1%
detection channel        4,803.3   2,682.6   0.558    27.8%
channels between macros  7,280.8     768.7   0.106     8.0%
ends of the macro rows   4,094.5   1,471.9   0.359    11.6%
control zone             3,358.2     787.6   0.235     3.4%
cells over macros            0.0     328.9       -    25.0%
======================= ======== ========= ======= ========

(Cell area with one site of padding on each side, 9,600 um2, against
8,014 um2 without. Bins of 1.08 um; the placer's own bins are 0.86 by 0.43 um
and it counts pin density too, so its overflow reads higher, 19.5%.)

A quarter of the overflow is cells still lying over the SRAMs (purple), the
detection channel and the engine are at or above the target in many bins
(orange and red), and the channels between macros are nearly empty (blue)
but for the lines of cells at the SRAMs' pin edges.

Trials
------

===== ============================================ ======================= ======== ======== ======== ============ ========= ========
trial change                                       end of global placement overflow HPWL gp  HPWL dp  displacement WNS after grt
                                                                                    (mm)     (mm)     mean / max   placement overflow
                                                                                                      (um)         (ps)
===== ============================================ ======================= ======== ======== ======== ============ ========= ========
A     none (release 1.2)                           diverged at 400,        0.195    441.4    445.5    0.34 / 10.1  +7.6      0
                                                   back to 393
B     timing-driven passes virtual                 diverged at 400,        0.248    362.3    410.1    0.39 / 10.6  -500.6    0
      (``-keep_resize_below_overflow 0``)          back to 375
C     revert disabled (diagnosis only)             stopped, GPL-0307       -        -        -        -            -         -
D     second timing-driven pass at 35% overflow    diverged at 410,        0.250    395.3    408.2    0.40 / 10.4  -77.9     0
      in place of 20%                              back to 376
E     smaller step (``-max_phi_coef 1.0``)         stopped by hand at      0.655    -        -        -            -         -
                                                   iteration 1,210
F     one timing-driven pass only, at 64%          diverged at 400,        0.249    392.6    407.1    0.38 / 10.9  -126.5    0
                                                   back to 375
G     target density 0.70 in place of 0.60         converged at 442        0.099    391.9    404.3    0.26 / 10.0  +2.6      0
H     no padding in place of one site a side       converged at 444        0.099    390.4    402.9    0.26 / 10.1  +14.0     0
===== ============================================ ======================= ======== ======== ======== ============ ========= ========

Every trial taken to the global route also ran the spare stage, and ``make
check-spares`` passed on each: the largest distance from a cell to a free
group was 29.0 um (A), 29.2 (B), 29.3 (D), 29.5 (F), 29.5 (G) and 30.0 um
(H), against 30 um. Density pictures of every trial are in
runs/placement_trials/.

HPWL gp is the placer's own figure at its end (at the revert point where it
diverged), HPWL dp that after detailed placement, WNS the worst setup slack
at SS after the placement stage with estimated wires. The global route is
that of ``flow/grt.tcl`` on each trial's clock tree, before its repair. The
release 1.0 rebuild's 426.1 mm after detailed placement is the aim.

* B leaves every timing-driven change out (the resizer's buffers are taken
  back after each pass) and still diverges at the same overflow, so the
  netlist changes at iteration 393 are not the cause. Without the
  timing-driven buffers the placed block misses setup by 500 ps, since the
  high fanouts that synthesis buffered stay unbuffered until the placement
  stage's electrical repair.
* C lets the placer run on past the check: it stops with GPL-0307 ("overflow
  is low and increasing ... the HPWL has significantly worsened").
* D absorbs its second timing-driven pass at 34% overflow without a jump,
  then diverges on its own at iteration 410 (HPWL +3.6% at 400, +14.1% at
  410), with no pass near.
* E crawled: at iteration 1,210 its overflow was still 65.5%. It was
  stopped.
* F has no second pass at all and diverges at 25% overflow.
* G and H both converge to the 10% target without a revert, and both give
  the same cell density in the detection channel (0.54 of its rows without
  padding).

Cause
-----

The divergence comes with the overflow near 20%, with or without a
timing-driven pass beside it (A, B, D, F), and goes away when the target
density leaves room for the logic where its nets pull it (G, H). With one
site of padding on each side the placer sees the cells a fifth larger than
they are. The detection channel then needs about 0.64 of its rows (G's
figure with padding) against a target of 0.615, and the engine zone holds
cells at its target too, so as the density penalty grows the cells still
over the SRAMs and the surplus of the channel can only go 20 um or more
into the macro channels, away from their nets. The wire length climbs, the
overflow stops falling, and the check fires. The timing-driven pass at 19.5%
is where the climb shows, not its cause.

Fix
---

The fix is in the density target against the padded cell area, and either
of two trials gives it: G keeps the padding and raises the target to 0.70,
H drops the padding at the unchanged 0.60. Both converge, both give the
detection channel the same density, and neither needs a blockage, so the
macro channels stay free for the spare groups, the SRAMs' clock buffers and
their hold buffers (design review R31).

The first base build took H (``PLACE_PAD = 0``), on three counts: 1.4 mm
less HPWL after detailed placement, 11 ps more setup slack after placement,
and the hold repair's own message at the clock tree stage, RSZ-0032,
"Inserted 383 hold buffers" against G's 1,304. That message gives the
number left at the end of the resizer's last pass, not the buffers that it
added. Counted by name in each database (``hold<number>``, as ``make
clock-report-hold`` counts them), the tree stage holds 2,358 hold buffers
in H and 1,304 in G (release 1.2: 873), and the global route stage 2,463
in H and 1,402 in G (release 1.2: 1,162). H's tighter placement leaves more
short paths to pad: its base build ended with 2,919 hold buffers, against
1,380 in release 1.2 (runs/release_1_3.rst). With the count right, G is the
better of the two at global route, where ideas are judged: 1,061 fewer
hold buffers and 6 ps more setup slack at the stage's end (-23.0 against
-29.4 ps), for 0.3% more HPWL. The flow now places as G, ``PLACE_DENSITY =
0.70`` with one site of padding a side (``PLACE_PAD = 1``), and the next
base build is G's; its route and ECO rounds have not run yet.

``make check-spares`` on the spare stage passed in both: every cell within
29.5 um (G) and 30.0 um (H) of a free group, against release 1.2's 29.0 um.

.. image:: placement_trials/density_H.png

The same zones at H's end: engine 0.367, detection channel 0.541, macro
channels 0.077, row ends 0.265, control 0.153, and 95 um2 of cells over the
SRAMs for the detailed placement to move (29% of release 1.2's 329 um2).
G's end, with its padding:

.. image:: placement_trials/density_G.png

engine 0.440, detection channel 0.636 of its rows at the 0.713 target that
the timing-driven passes left, macro channels 0.093, and 126 um2 of cells
over the SRAMs.
