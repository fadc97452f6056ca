Release 1.2 work: the clip ECO in metal only, on a base with spare groups
=========================================================================

Release 1.1's clip ECO adds 5 cells and removes 76, so ``ric_eco`` has base
layers of its own. The work recorded here makes the ECO metal only and
spreads spare groups over the base (the specification, Spare cells and late
changes). It ran in four steps at commits 3a24b15 to a1bcca3: a trial of
the metal-only ECO on release 1.1's own base, the base rebuilt with the spare
groups, the metal-only ECO on that base, and the base rebuilt once more from
its clock tree with the spare flops hung on their leaves after the tree,
with its ECO. Release 1.1's build folder was still in place, so its base did not have
to be rebuilt for the trial. Two clean ``make signoff`` runs at a92ba37
and 7a8c60b followed, the second of which is release 1.2 (The release
build, below).

The trial on release 1.1's base
-------------------------------

The patch maps the changed cone by function. In release 1.1 the base computes
each bit of the L3 update copy of e in one gate, an AND2 (or an OA21 or AND3
where synthesis merged the last gate of e into it) whose other input is the
update enable. The new patch finds that each of those 32 gates gives the new
function once its enable pin moves to the new enable, so only that pin moves
and every path from e keeps its gates and wires. The new enable, the update
enable ANDed with the sample's clip flag, is one AND2, and the patched
netlist's three fanout buffers became three more AND2 with both inputs on one
net, since the clip field holds no buffer. All four came from the clip
field, which was enough.

======================================= ==================== ====================
figure                                  release 1.1 ECO      metal-only trial
======================================= ==================== ====================
cells added, removed, moved, resized    5, 76, 0, 0          0, 0, 0, 0
spare cells used                        31 AND2              4 AND2
gates that moved one pin                none                 32
gates left dead in place                n/a (76 removed)     0
nets rerouted (sign-off)                175                  11
fill                                    re-placed            unchanged
L3 update error inputs at SS            +71.4 ps             +83.4 ps
setup at SS, whole block                +5.3 ps              +5.3 ps
hold at SS, TT, FF, whole block         +27.6, +18.2, +10.1  +27.6, +18.2, +10.1
======================================= ==================== ====================

The base's L3 update error inputs read +83.1 ps in the flow's corner report
(``flow/stage_report.tcl`` on release 1.1's ``6_6_vt``), so the metal-only
gate cost nothing there: its paths from e are the base's own, and the
enable's new gate lies on a path with room to spare. Slack comes from
``signoff run signoff/ric_eco.toml --only frozen,timing`` on the trial
layout, which passed all 9 checks it ran. ``frozen`` passed 6 of 6 items with
``base_layers`` kept, 0 changes on each.

The 11 nets are the 4 new ones, the three nets that gained a load
(``_02146_``, ``net6076`` and ``_40898_``) and the ties of the four used
spares, which now drive nothing and lost their wires. The route held every
other net (``flow/eco_route_metal.tcl``): 7 nets to route, attempt 1 clean by
the router but with one corner-spacing marker against a held wire, which the
router does not judge, attempt 2 with that keepout clean. It took 8.2
minutes at four threads. ``scripts/compare_wires.py`` against the edited
database found exactly the 7 routed nets changed and no held net. The layer
comparison (``scripts/compare_layers.py``) of release 1.1's base GDS and the
trial's found only M1 to M5 and V1 to V4 changed, against 16 base layers
changed by release 1.1's own ECO.

The base with spare groups
--------------------------

The first base with the groups, at the stage inputs of ba4d975, was rebuilt from its placement (synthesis to placement are those of
release 1.1) with 73 groups and the clip field, at eight threads in 84
minutes: spares and stitch 0.3 min, clock tree 8.6, global route 10.5,
detailed route 23.5, the two ECO rounds 18.0 and 17.1, threshold swaps 2.8,
final and GDS 3.0. Global route had no overflow. ``signoff run
signoff/ric.toml`` passed all 29 checks, the record check included.

================================= =================== ===================
figure                            release 1.1         base with spares
================================= =================== ===================
spare cells                       84 and 84 ties      84 and 84 ties, 73
                                                      groups of 10 and a tie
placed cells                      56,959              58,532
cell area                         8,393 um2           8,539 um2
utilization                       53.7%               54.0%
global-route overflow             0                   0
setup at SS                       +5.3 ps             +7.8 ps
hold at SS, TT, FF                +27.6, +18.2, +8.7  +21.8, +17.6, +10.0
L3 update error inputs at SS      +83.1 ps            +92.8 ps
register skew, sign-off           91.2 ps             109.0 ps
register skew at SS, FF (report)  98.6, 73.3 ps       117.4, 86.0 ps
port skew                         20.0 ps             26.8 ps
clock-pin slew at TT              44.8 ps             43.2 ps
hold buffers                      1,183               1,918
clock power at TT                 5.20 mW             5.28 mW
leakage at TT                     3.06 mW             3.06 mW
total power at TT                 118.6 mW            118.8 mW
================================= =================== ===================

The spare cells by kind, in the clip field and in the 73 groups:

=========== ========== ======
cell        clip field groups
=========== ========== ======
AND2x2      36         73
NAND2x1     12         73
NOR2x1      12         73
OR2x2       0          73
INVx1       12         146
AO22x1      8          73
XOR2x1      0          73
BUFx2       0          73
SDFHx1      4          73
TIELOx1     84         73
total       168        803
=========== ========== ======

The own checks passed: the scan check with all 77 spare flops on chains,
floorplan, ``make check-l3`` (+92.8 ps against the 72 ps that it asks), and
``make check-spares``, in which every one of 57,561 cells lies within 30 um
of a free group. The largest distance is 29.0 um, at ``_83918_`` in the
engine zone (20.1, 44.7 um).

The tree did not keep its figures. Register skew rose from 98.6 to 117.4 ps
at SS and hold buffers from 1,183 to 1,918. The spare flops themselves are
no outliers, since the 6,042 ungated registers, spares included, spread over
60.5 ps as in release 1.1. The late sinks are the correlator slices' gated
leaves, as before: slice 5's gate reaches 529.6 ps (517.9 ps in 1.1) and
slice 4's 511.0 ps, while the earliest register comes at 412.3 ps (419.3).
At the tree stage the skew was already 95.8 ps, against 74.6 ps for the same
tree without the groups (runs/clock_tree_designed.rst, variant D), with
slice 4's gate latest at 499.5 ps. The 77 new sinks change how the tree
builder cuts the ungated registers into leaves, and the gates hang on other
nets. The added hold buffers come mostly at global route (737 against 203),
against register inputs (600).

The clip ECO on the base with spares
------------------------------------

``make eco-clip`` took 8 minutes to the routed database, 12 with GDS, the L3
report and the checks. Its patch is that of the trial: 32 gates move their
enable pin, and four AND2 of the clip field build and buffer the new enable.
A first run took three buffers and an AND2 from groups near the L3
registers. The patch now tries the clip field and the freed gates first and
the groups only where those cannot serve, so that the groups stay free for a
change that nobody planned.

================================= ===================
figure                            clip ECO
================================= ===================
cells added, removed, moved       0, 0, 0
spare cells used                  4 AND2 of the clip field
nets routed, attempts             7, 2 (2 keepouts)
nets rerouted, ``check_eco``      7 existing, 4 added
L3 update error inputs at SS      +92.6 ps
setup at SS                       +7.8 ps
hold at SS, FF (flow)             +21.8, +10.0 ps
================================= ===================

``make check-eco`` and ``make check-eco-wires`` passed. The layer
comparison of the two GDS files found M1 to M5 and V1 to V4 changed and
every other layer the same, and ``make check-spares`` on the ECO layout
still found all 73 groups free. ``signoff run signoff/ric_eco.toml`` passed
29 checks: ``frozen`` with ``base_layers`` (cells added, removed, resized
and moved all 0, 11 nets rerouted), equiv and rtl of the ECO netlist, and
slack at every corner (setup +7.8 ps at SS, hold +21.8, +17.6 and +10.0 ps
at SS, TT and FF). Its record check stays open on one item, the ECO's
instance count of 0 against release 1.1's recorded 5, which the pending list
names until release 1.2 records its own figures, so the verdict read SIGNOFF
OPEN. ``make sec-eco`` passed at TAPS = 3 in 38 s.

The spare flops hung after the tree
-----------------------------------

.. image:: layout_spares.png

The picture shows this base's routed layout (``flow/unit_image.py`` on its
``6_final.odb``), with the spare groups in black in the channels, along the
detection channel and at the ends of the macro rows.

The tree stage was run again on the same placement with the spare flops off
the ``clk`` net while the tree was built and each connected to its nearest
ungated leaf afterwards. The skew at the tree stage came back to 74.0 ps and
the tree's hold buffers to 876, against 95.8 ps and 996 with the spare flops
built into the tree and 74.6 ps and 880 for release 1.1's tree without
them. The flow does so from a1bcca3, and the base was rebuilt from its clock
tree at that commit, in 65 minutes at eight threads (clock tree 9.5 min,
global route 6.2, detailed route 17.9, the ECO rounds 13.8 and 13.1,
threshold swaps 2.2, final and GDS 2.5). The clip ECO ran on it as before.

================================= =================== =================== ===================
figure                            release 1.1         spares in the tree  spares hung after
================================= =================== =================== ===================
setup at SS (flow)                +5.3 ps             +7.8 ps             +9.5 ps
hold at SS, FF (flow)             +27.9, +10.1 ps     +21.8, +10.0 ps     +27.6, +8.6 ps
L3 update error inputs, base      +83.1 ps            +92.8 ps            +85.2 ps
L3 update error inputs, ECO       +83.4 ps (trial)    +92.6 ps            +85.4 ps
register skew at SS, FF           98.6, 73.3 ps       117.4, 86.0 ps      92.2, 69.5 ps
mean, latest register arrival, SS 447.7, 517.9 ps     442.3, 529.6 ps     460.9, 525.1 ps
clock-pin slew at TT              44.8 ps             43.2 ps             38.9 ps
hold buffers                      1,183               1,918               1,380
hold buffers on SRAM inputs       564                 321                 736
global-route overflow             0                   0                   0
ECO nets routed, attempts         n/a                 7, 2                7, 2
================================= =================== =================== ===================

``signoff run signoff/ric.toml`` passed all 29 checks on this base, the
record check included. Its figures against release 1.1's:

================================= =================== ===================
sign-off figure                   release 1.1         spares hung after
================================= =================== ===================
placed cells                      56,959              57,987
cell area                         8,393 um2           8,499 um2
utilization                       53.7%               53.9%
setup at SS                       +5.3 ps             +9.5 ps
hold at SS, TT, FF                +27.6, +18.2, +8.7  +27.2, +15.7, +8.6
register skew                     91.2 ps             86.4 ps
port skew                         20.0 ps             21.9 ps
clock-pin slew at TT              44.8 ps             38.9 ps
clock power at TT                 5.20 mW             5.27 mW
leakage at TT                     3.06 mW             3.06 mW
total power at TT                 118.6 mW            118.7 mW
IR drop                           1.35%               1.35%
================================= =================== ===================

Register skew is now below release 1.1's, and the hold buffers are between
the two. Of the 197 buffers over release 1.1, the SRAM inputs take 172 more
than before. The own checks passed on the base: scan (77 spare flops on
chains), floorplan, ``make check-l3`` (+85.2 ps against 72 ps),
``make check-spares`` (every cell within 29.0 um of a free group). On the ECO
layout ``make check-eco``, ``make check-eco-wires``, the scan check and the
floorplan check passed, all 73 groups stayed free, and the layer comparison
found M1 to M5 and V1 to V4 changed and every other layer the same.
``signoff run signoff/ric_eco.toml`` passed 29 checks on the ECO layout:
``frozen`` with ``base_layers`` (cells added, removed, resized and moved all
0, 11 nets rerouted), equiv and rtl of the ECO netlist, and slack at every
corner (setup +9.5 ps at SS, hold +27.2, +15.7 and +8.6 ps at SS, TT and
FF, the base's own figures). As on the first base, the record check stays
open on the ECO's instance count alone, 0 against release 1.1's 5, and the
verdict read SIGNOFF OPEN.

``make views`` then built the hand-off views of both revisions from these
two layouts in 12 minutes.

The release build
-----------------

Release 1.2 was built twice by a clean ``make signoff`` with
``SIGNOFF_FLAGS=--record``, each time in an empty build folder on this
machine at eight threads.

The first ran at a92ba37, whose stage inputs are those of a1bcca3. It gave
the layouts of the rebuild above exactly: the same synthesized and scan
netlists (compared byte for byte), and the same flow slack at every stage
(setup -57.9 ps and hold -13.6 ps after the detailed route, +9.5 and +8.6
ps after the threshold swaps) and sign-off figures. It ended ``16 passed,
1 failed`` in 93 minutes:

================= ======= =====================================================
step              minutes result
================= ======= =====================================================
final             59.8    the base to its GDS, from synthesis
eco-layout        8.6     ``make eco-clip``: 4 spares of the clip field, 0 cells
                          added, 7 nets routed in two attempts, check-eco PASS
eco-signoff       21.0    29 checks passed, record failed (below)
signoff           15.9    SIGNOFF PASS ``ric``, 28 checks, record writing
own checks        3.5     scan, reset4, floorplan, names, clock, l3, spares on
                          the base; scan, reset4, floorplan, clock, spares,
                          layers on the ECO layout: all passed
================= ======= =====================================================

The base's sign-off ran beside the ECO layout and the ECO's sign-off, from
the base's GDS on, so the whole took 93 minutes against 60 for the base
alone. The ECO's record check failed on one item: the pending list still
named ``ric_eco:record``, which now had nothing to fail, and the sign-off
command fails a pending row that hides nothing. Every other check of both
runs passed, and both wrote their figures to runs/signoff.csv. The pending
row was removed and the figures committed at 7a8c60b.

The second ran at 7a8c60b, which differs from a92ba37 only in
runs/signoff.csv and the emptied pending list, and is release 1.2. It ended
``17 passed, 0 failed`` in 96 minutes:

================= ======= =====================================================
step              minutes result
================= ======= =====================================================
final             61.1    the base to its GDS, from synthesis
eco-layout        9.1     ``make eco-clip``: as above, check-eco and
                          check-eco-wires PASS (7 nets' wiring changed, every
                          held net's the same)
eco-signoff       21.3    SIGNOFF PASS ``ric_eco``, 29 checks, record writing
signoff           16.6    SIGNOFF PASS ``ric``, 28 checks, record writing
own checks        3.5     as above: all passed
================= ======= =====================================================

Its final databases of both revisions are byte for byte those of the first
clean build and of the rebuild from the clock tree at a1bcca3, and the
figures that its record checks wrote equal those committed at 7a8c60b, so
runs/signoff.csv did not change. The own checks read as before: every one of
57,016 standard cells within 29.0 um of a free group (largest at
``_83918_`` in the engine zone), all 73 groups complete and free in both
revisions, L3 +85.2 ps on the base against the 72 ps that ``make check-l3``
asks and +85.4 ps on the ECO, register skew 92.2 ps at SS and 69.5 ps at FF
(clock report), and 9 of 43 GDS layers changed by the ECO, M1 to M5 and V1
to V4, none outside the metal stack.

Then, on that build and at that commit, ``signoff run --release`` ran for
each revision with its own output folder, both at six jobs side by side, in
26 minutes::

   SIGNOFF PASS ric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ric_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks passed 18 of 18 and 19 of 19 items against the figures at
7a8c60b. On the same build ``make views`` built the views of both revisions
in 4 minutes at two jobs, ``make sec-eco`` passed (TAPS = 3, 43 s), and
``make clock-report-hold`` counted 1,380 hold buffers, 736 of them on SRAM
inputs, as on the rebuild above. ``make unit-image`` drew the README's
layout picture from this build's base.

A CI trial of 5ba7cad, the commit that records this build (``.ci/run`` on a
fresh clone with an empty home folder), passed 11 of 11 in 12.1 minutes.

Not run
-------

* The route's release of a net after a DRT-1231 stop did not happen in any
  of the metal-only routes (the trial, the two bases and the two release
  builds), so that path has run only on a stand-in stop.
* ``check_drc``, which the metal-only route runs over the routed area, is
  stricter than the router and flags markers between held nets only (27 to
  42 in these runs, 39 in the release builds) that the base's sign-off
  passes. They are left as found.
* The self-test of the route's DRC check (tests/cases/eco/route_check_selftest.sh,
  a routed net given a segment that shorts a held net) ran once, on release
  1.1's ECO database, and has no make target. ``make
  check-eco-wires-selftest`` ran on the ECO above and passed.

