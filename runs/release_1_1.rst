Release 1.1: the designed clock tree, both revisions from one clean build
==========================================================================

Release 1.1 was built twice at eight threads, each time from an empty
build folder. The first build was a ``make signoff`` at commit cc447db. It
rebuilt the base from synthesis to GDS with the designed ``clk`` tree (the
specification, Floorplan and clocking), ran the own checks, and took the
clip ECO onto the base's final layout. That build was given
``SIGNOFF_FLAGS="--record --release"``, and sign-off refuses the two
together ("CI and releases compare figures with the record; write it in a
run of your own"). Its two sign-off steps therefore stopped at once, and
``make signoff`` ended ``11 passed, 2 failed``, those two steps being the
failures. They were then run on the same build folder at the same commit as
``make signoff-run SIGNOFF_FLAGS=--record`` and ``make signoff-run-eco
SIGNOFF_FLAGS=--record``, which is what ``make signoff`` runs with
``SIGNOFF_FLAGS=--record``. After them, ``signoff run --release`` ran on
each revision and compared against the figures just recorded.

The second build is a plain ``make signoff``, with no flags, at commit
38a46d7 (The plain make signoff at 38a46d7, below). Its stage inputs are
those of cc447db. It ran the whole chain in one command, 13 steps passed,
and both sign-off steps passed their record checks against the first
build's figures. It repeated the first build exactly, with the same final
netlists and layouts and the same sign-off figures.

The plain make signoff at 38a46d7
---------------------------------

The command was ``make signoff`` in the checkout, with the build folder
linked to an empty folder. It started at 02:24 and ended at 05:37, after
192 minutes (11,543 s). Stage times come from the results' file times:

=================== ======== ===================================================
stage               time     result
=================== ======== ===================================================
synthesis           1.0 min  54,863 cells
scan, floorplan,    0.3 min
power grid
global placement    2.8 min
placement, scan     2.2 min
stitch, spares
tree stage          9.6 min  880 hold buffers; setup +1.97 ps, hold +8.35 ps
global route        8.4 min  203 hold buffers; setup -13.60 ps, hold -8.88 ps
detailed route      29.4 min 0 violations; setup -10.19 ps, hold -10.79 ps
ECO round 1         21.1 min 6 cells resized (5 threshold swaps), 3 slew and
                             100 hold buffers; 295 nets routed; setup +4.97 ps,
                             hold +10.13 ps
ECO round 2         20.5 min 1 threshold swap; 50 nets routed
swap stage          3.1 min  nothing to swap; setup +5.34 ps, hold +10.13 ps
final, GDS          3.8 min  fill, GDS
=================== ======== ===================================================

To the GDS the base took 102 minutes (the ``final`` step, 6,135 s), against
93 in the first build. Every stage gave the first build's figures. The
final netlists of both revisions are the same files as the first build's,
and so are their DEFs but for the date line. The steps of ``make signoff``
(scripts/signoff.sh)::

   PASS  final  6135 s
   PASS  signoff  1704 s
   PASS  scan  8 s
   PASS  reset4  2 s
   PASS  floorplan  20 s
   PASS  names  8 s
   PASS  clock  141 s
   PASS  eco-layout  1543 s
   PASS  eco-signoff  1819 s
   PASS  eco-scan  8 s
   PASS  eco-reset4  1 s
   PASS  eco-floorplan  17 s
   PASS  eco-clock  137 s
   13 passed, 0 failed

The base's sign-off run ended::

   SIGNOFF PASS ric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the ECO revision's::

   SIGNOFF PASS ric_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed against runs/signoff.csv, 18 of 18 items for
``ric`` and 19 of 19 for ``ric_eco``. The clip ECO again compared 10,095
register and macro inputs, found 32 changed, added 5 cells and moved none,
and routed 138 nets at the first attempt with 0 violations, in 20 minutes.
L3 kept +71.4 ps of setup at SS on the ECO layout, and check-eco passed.

After the command, on the same build folder at the same commit, each
with its own output folder:

* ``signoff run signoff/ric.toml --release`` (six jobs, 37 minutes beside
  the ECO steps): SIGNOFF PASS ric, 29 passed, record check included;
* ``signoff run signoff/ric_eco.toml --release`` (six jobs, 38 minutes beside
  the ECO sign-off step): SIGNOFF PASS ric_eco, 30 passed, record check
  included;
* ``make views-ric`` and ``make views-ric_eco`` (two threads, 6 and 7
  minutes): both built;
* ``make sec-eco`` in a build folder of its own: PASS at TAPS = 3, in
  59 s.

Builds stopped on the way
-------------------------

Four builds were started before the first release build, and each was stopped for a fault in
the flow:

* c71e439: the constraints added each corner's nearest register as a second
  ``-min`` port reference. OpenSTA keeps one delay per port and clock edge,
  so the reference was replaced for setup and hold alike
  (runs/clock_tree_designed.rst, Cause of the hold miss). Stopped at the
  tree stage; the edit was taken back.
* 220cfa1 (constraints read again on the session's wires): ran to the second
  timing ECO round in 56 minutes, which stopped with a segmentation fault in
  the resizer's buffer move while repairing one endpoint at +4.97 ps. Up to
  there it repeated the designed tree's build of 73f4c6f closely: 880 hold
  buffers at the tree stage, 203 at global route, 0 violations after the
  detailed route, and after round 1 setup +4.97 ps and hold +10.13 ps.
* 089fed0 and ed2f36c: the second round's session alone, on the first
  round's output of 220cfa1, stopped the same way with buffering left out
  (in the pin swap move) and then with pin swaps left out too (in a
  threshold swap), each in grt::GlobalRouter::addDirtyNet. Both builds
  were stopped during placement.
* cc447db: a global route ahead of the repair sets up the global router's
  view of the nets, and the same session then ran through (one threshold
  swap, no hold repair needed). This is the first release build.

The first build
---------------

The base's stages, from the results' file times (eight threads):

=================== ======== ================================================================
stage               time     result
=================== ======== ================================================================
synthesis           1.0 min  54,863 cells
scan, floorplan,    0.3 min  the fixed outline
power grid
global placement    2.7 min
placement, scan     2.0 min
stitch, spares
tree stage          7.7 min  designed tree, 880 hold buffers; setup +1.97 ps, hold +8.35 ps
                             after its repair (placement estimate)
global route        7.0 min  203 hold buffers; setup -13.60 ps, hold -8.88 ps
detailed route      27.8 min 0 violations
ECO round 1         19.3 min 6 cells resized (5 threshold swaps), 3 slew and 100 hold buffers;
                             295 nets routed, the rest kept, in 16 min, 0 violations
ECO round 2         18.5 min 1 threshold swap, no hold repair needed; 50 nets routed in
                             15 min, 0 violations
swap stage          3.2 min  nothing to swap; setup +5.34 ps, hold +10.13 ps
final, GDS          3.4 min  fill, GDS
=================== ======== ================================================================

To the GDS the base took 93 minutes, against 117 in release 1.0's build
(whose ECO rounds routed every signal net again, 33 minutes each). Up to the
second ECO round the build gave the same figures as the one at 220cfa1
(hold buffers and slacks at each stage, and the cells and nets that round 1
changed), since the commits between change only the ECO round's setup
repair, which round 1 of either build did with sizing and threshold swaps
alone. The whole ``make signoff`` took 126 minutes, with the own checks and
the clip ECO's layout.

The clip ECO
------------

``make eco-clip`` took 24 minutes, 21 of them in the route::

   eco_clip_patch: 10095 register and macro inputs compared, 32 changed
   eco_clip_patch: 31 spares used, 5 cells added, 76 cells removed, 36 nets added, 76 nets removed
   eco_clip: 93 nets touched, 55 wires removed
   eco_route: 138 nets without wires
   eco_route: 0 violations left
   eco_clip: 32 L3 update error inputs, worst setup slack 71.4 ps, worst hold slack 53.4 ps
   cells: 5 added, 0 moved, 76 removed, 0 resized
   clock tree: 521 cells, 523 nets, 8295 sinks, 0 new flops on existing leaves
   check_eco: PASS

No flop was added, so none joins a leaf or a chain. ``make sec-eco`` proved
the patched engine against the patched reference again on these sources
(PASS at TAPS = 3), and sign-off's equiv and rtl checks passed on the ECO
netlist (below).

Own checks
----------

Both layouts passed: scan shift through every chain (``make check-scan``
and ``make check-scan-eco``), the four-state reset (``make reset4``),
floorplan, the register names on the base, and the corner report. The
corner report reads on the base setup +5.3 ps at SS, hold +27.9 ps at SS
and +10.1 ps at FF, and the loop stages::

   loop L1 registers   428  worst setup     49.8 ps
   loop L2 registers   254  worst setup     82.3 ps
   loop L3 registers   397  worst setup     83.1 ps
   loop L4 registers   451  worst setup    272.5 ps

and on the ECO layout L3 +71.4 ps, against at least 60 ps.

Clock tree
----------

``make clock-report-6_final`` times one corner a session on the final
extracted wires (``clk`` registers, latest rising arrival, ps):

=================================== ================= ================= =================
registers                           count             SS min / mean /   FF min / mean /
                                                      max               max
=================================== ================= ================= =================
ungated                             5,965             419.3 / 443.8 /   281.9 / 299.7 /
                                                      478.6             322.2
all ``clk`` registers               8,181             419.3 / 447.7 /   281.9 / 302.2 /
                                                      517.9             355.3
SRAM clock pins                     23                396.0 / 456.8 /   266.3 / 308.5 /
                                                      523.9             357.3
=================================== ================= ================= =================

Register skew is 98.6 ps at SS and 73.3 ps at FF; sign-off's register skew
is 91.2 ps. The worst clock-pin slew at TT is 44.8 ps
(``u_store.even_stage[4][6]``), with no pin over 60 ps. The SRAM table reads
a worst input hold of +10.1 ps at FF and a worst input setup of +20.1 ps at
SS over the 23 SRAMs with their leads. ``make clock-report-hold`` counts
1,183 hold buffers: 880 at the tree stage, 203 at global route, 100 in ECO
round 1 and none after; by endpoint, 564 at SRAM inputs, 430 at register D
pins and 189 at scan inputs.

.. image:: clock_tree_1_1.png

The picture is the base's final layout (``flow/unit_image.py --clock``).

Sign-off
--------

The runs, each on eight jobs (the ``--release`` run of ``ric`` on seven)::

   make signoff-run SIGNOFF_FLAGS=--record       (30 min)
   SIGNOFF PASS ric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff-run-eco SIGNOFF_FLAGS=--record   (31 min)
   SIGNOFF PASS ric_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/ric.toml --release        (34 min)
   SIGNOFF PASS ric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/ric_eco.toml --release    (28 min)
   SIGNOFF PASS ric_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``--record`` runs wrote their figures to runs/signoff.csv, and the
``--release`` runs' record checks compared against them (18 of 18 items
for ``ric``, 19 of 19 for ``ric_eco``). The hold miss of the designed tree's first layout is gone:
the slack check passed 36 of 36 items on both revisions.

======================== ==================== ==================== ====================
figure                   release 1.0 (ric)    ric                  ric_eco
======================== ==================== ==================== ====================
setup at SS              +7.6 ps              +5.3 ps              +5.3 ps
hold at SS, TT, FF       +23.8, +12.0, +6.5   +27.6, +18.2, +8.7   +27.6, +18.2, +10.1
clock-pin slew at TT     47.6 ps              44.8 ps              44.8 ps
port skew                32.2 ps              20.0 ps              20.0 ps
register skew            197.7 ps             91.2 ps              91.2 ps
hold buffers             2,149                1,183                1,183
placed cells             57,712               56,959               56,888
cell area                8,444 um2            8,393 um2            8,388 um2
wire length              540 mm               565 mm               565 mm
IR drop                  1.36%                1.35%                1.35%
power                    120.1 mW             118.6 mW             118.6 mW
loop L3 (flow report)    +77.2 ps             +83.1 ps             +71.4 ps
======================== ==================== ==================== ====================

The worst paths at sign-off: setup at SS from ``n[2]`` to ``copies[15]``,
hold at FF on the base from ``in_i[14]`` to
``smp_i[14]`` and on the ECO layout from ``u_store.taps[1][7]`` to
``la_x[23]``. The wire length grew by 5% against release 1.0, while the
clock's own wire fell from 25,085 um (rebuild of 1.0) to 20,271 um.

Where the wire grew was read on the final layouts of the rebuild of 1.0
and of this build, by summing each signal net's routed wire under the unit
of its driving cell. The script was a scratch reading and is not in the
repository. Routed wire went from 540.4 to 565.5 mm (+25.1 mm):

* the correlator's own nets: +9.3 mm (238 more nets, from the sample bus
  copies);
* the flattened logic whose cells carry no unit name: +15.3 mm (+7.5%);
* clock: -4.9 mm;
* hold buffers: -1.2 mm;
* the other units: under +2.5 mm each.

The growth is already there at placement. Global placement ends at an
HPWL of 441.4 mm against 415.4 mm (+6.3%), and detailed placement at
445.5 mm against 426.1 mm. Both builds' global placement stops on the
placer's divergence check (GPL-0324) and goes back to an earlier
iteration: 390 at 19.4% overflow in the rebuild of 1.0, and 393 at 19.5%
in this build. The placement is then finished by legalization from that
overflow, so the two placements can differ more than the netlist change
alone would suggest. Why the unnamed logic spreads more was not
traced further.

Power at TT (``make power-split``, sign-off's own power check):

=============== ========= ==================
group           release   rebuild of 1.0
                1.1       (runs/before_tree.rst)
=============== ========= ==================
clock network   5.20 mW   7.07 mW
registers       8.52 mW   8.12 mW
other logic     4.54 mW   4.59 mW
SRAMs           100.31 mW 100.31 mW
total           118.57 mW 120.10 mW
=============== ========= ==================

The rebuild's split was made before ``make power-split`` existed; the same
grouping gives the designed tree's first layout (D, 73f4c6f) 5.20 mW, as
recorded for it by hand.

What was not run or not met
---------------------------

* The aims of the designed tree are not met: register skew 98.6 ps at SS
  and 73.3 ps at FF against 50 ps, latest register arrival 517.9 ps at SS
  against 450 ps, and 1,183 hold buffers against 1,000. The clock network's
  power, 5.20 mW, is below the 7.07 mW of the rebuild of 1.0, as aimed.
  runs/clock_tree_designed.rst gives the attempts (B, C, D and E at the
  tree and global-route stages, D routed) and what limits each figure.
* The flow repairs hold at SS and FF only; TT is judged by sign-off alone
  (+18.2 ps here).
* ``make views-ric`` and ``make views-ric_eco`` built both revisions' views
  from these layouts (8 minutes each at two threads). Their SPEF equals
  sign-off's but for the date line, and the fast model's session reads
  +8.4 and +9.6 ps of hold without the input driving cell.
