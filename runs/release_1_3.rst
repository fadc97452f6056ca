Release 1.3: converged placement, ruled clock nets, power recovery
==================================================================

This record follows the work towards release 1.3: a global placement that
ends at its own overflow target, the clock nets above the leaves on
non-default routing rules, and power taken back after the last timing
stage. The function, the cycle behaviour, the RTL, the spare plan and the
outline are those of release 1.2. Trials ran at four threads side by side,
the base build at eight.

Placement
---------

runs/placement_converged.rst gives the log of release 1.2's global
placement, eight trials, the cause of the divergence and the two fixes that
converge: H (no padding, the 0.60 target) and G (one site of padding a side,
target 0.70). The first base below took H. Counted by instance name, H left
2,463 hold buffers at the global route against G's 1,402, so the flow now
places as G (``PLACE_DENSITY = 0.70``, ``PLACE_PAD = 1``). In both clean
builds below, G's global placement converged at iteration 442, at 9.9%
overflow, with 391.9 mm of HPWL, and detailed placement left 404.3 mm
(release 1.2: a revert at 19.5%, 441.4 and 445.5 mm; the aim, 426.1 mm, is
met).

Clock routing rules
-------------------

The plan is in the specification (Floorplan and clocking, Clock routing
plan). ``flow/clock_rules.tcl`` walks each clock tree at the end of the
clock tree stage and sets the rules: on the base build, 27 nets on
CLK_2W2S (the pin net, the root, the two trunk repeaters' nets and the 1 +
2 + 4 + 16 nets of levels 1 to 4) and 72 on CLK_2S (51 taps, the 18 gates'
nets above their leaves, and the ``hclk`` pin, root and tap nets). Every
clock gate's input hangs on a level 4, tap or ``hclk`` root net, so it is
on a ruled net.

First ruled base. With the rules as first planned, twice the width and
twice the spacing on M4 to M7 for CLK_2W2S, the clock tree stage and the
global route ran through (no GRT-0228 underflow, 0 overflow, setup -29.4 ps
and hold +1.8 ps at the stage's end), but the detailed route did not
converge. Its marker count per iteration::

   13427 2137 1587 314 251 217 198 189 185 167 163 160 151 130 121 121 118 160

against release 1.2's 10324 1228 670 22 1 1 0. The run was stopped after
eighteen iterations. The same route, run again with a marker report every
four iterations, gave at the eighth::

   96 Rect Only on M4, 84 Rect Only on M5, 4 Metal Spacing on M4, 1 on M5

all on CLK_2W2S nets (clknet_clk_4_7 20, clknet_clk_3_1 18, clknet_clk_4_15
18, ...). Every routing layer from M2 to M7 is RECTONLY in the technology
file. A marker such as the one on M4 at (163.701, 59.892) of clknet_clk_3_1
is a 24 nm wide piece of a via pad standing out of the 48 nm wire, so the
metal there is not a rectangle. A case of four cells and two wide nets
(routed alone, 50 um apart) routed clean, so the fault needs the block's
density; tests/cases/clock_rules/rect_only_repro.tcl repeats it on the
base's global-route database. The rule was then changed to the double
width on M6 and M7 only, with double spacing on M4 to M7 (the
specification, Clock routing plan). A trial of that rule from the same
clock tree gave 12456 1626 1046 over its first three iterations, and the
base build below took it.

Width. The technology file's width table on M6 and M7 (LEF58_WIDTHTABLE)
lists 32, 160, 288, 416 and 544 nm (on M4 and M5 it starts 24, 120), so
CLK_2W2S's 64 nm on M6 and M7 (and the 48 nm first planned on M4 and M5)
lie between its entries. A probe on release 1.2's final layout put one 48 or
64 nm wire of a new net on each of M4 to M7 and ran the router's checker
over them: it reported spacing and shorts to the wires that the probe
crossed and nothing on the widths. This record first said that the design
rule deck checks only each layer's smallest and largest width; that was
wrong. The deck has M4.W.3 to M7.W.3, which fail a wire whose width is an
even multiple of the layer's minimum, measured across the short pieces (up
to 640 nm long) whose ends it pairs. An odb probe of the trunk rule's M6
and M7 wires (pieces of one net on one track merged) found none of 64 nm
shorter than 640 nm among the first base's 13 pieces, so that base met the
rule by chance; the first clean build had 5 of 15, and its drc check
flagged four of them (The first clean build, below). The
rule now takes 160 nm on M6 and M7 (CLK_5W2S), which both the table and
the deck allow. Since any M6 or M7 wire wider than 33 nm asks 72 nm of
spacing in the technology file, a 96 nm wire, the smallest that the deck
alone allows, would keep the same two tracks free on each side as 160 nm.

Power recovery
--------------

Before the route. The margin has to cover the drop of setup slack from the
global route to the final layout (design review R28). ``make slack-drop``
(``flow/slack_dump.tcl``, ``scripts/slack_drop.py``) on release 1.2's build,
over the 1,869 endpoints within 150 ps at the global route::

   slack_drop: 18442 endpoints in both, 1869 within 150 ps at the first stage
   slack_drop: drop in ps (slack lost), p50 -28.3, p90 0.6, p99 28.5, p99.9 34.8, largest 39.0
   slack_drop:      39.0 ps  u_registers.register_word[3]$_SDFFCE_PN0P_/D  76.5 -> 37.5

On this record's base build the same measurement gave::

   slack_drop: 18442 endpoints in both, 1865 within 150 ps at the first stage
   slack_drop: drop in ps (slack lost), p50 -17.3, p90 1.3, p99 32.3, p99.9 55.5, largest 60.5
   slack_drop:      60.5 ps  u_registers.register_word[8]$_SDFFCE_PN0P_/D  127.3 -> 66.8

The specification sets the pre-route recovery margin at 65 ps from the
larger of the two. The trial below ran at 40 ps, the margin first taken
from release 1.2's drop.
The router's own recovery (``repair_timing -recover_power 100 -setup_margin
40``, with the L3 update error fan-in held by ``set_dont_touch``) was tried
on the global-route database of placement trial H: it resized 1,652 cells,
took power at SS from 230.0 to 229.9 mW (leakage 3.71 to 3.68 mW), and let
487 endpoints that had held 40 ps or more fall under 40 ps, the worst to
-19.3 ps. It does not hold the margin, so the flow recovers nothing before
the route, and no hold buffer is given back.

After the last timing stage. ``flow/recover.tcl`` (stage ``6_7_recover``)
swaps SLVT cells to their LVT twins in place where every path through the
cell keeps 25 ps at SS, in batches from the largest slack down, and swaps
back any whose path falls under the margin. A trial on release 1.2's
``6_6_vt`` layout::

   recover: before, setup 9.5 ps at SS, hold 8.6 ps at SS and FF
   recover: 415 cells in the fan-in of 32 L3 update error inputs kept
   recover: 1577 SLVT cells of 57987 (2.7%), 1539 of them candidates
   recover: after, setup 9.6 ps at SS, hold 8.6 ps at SS and FF
   recover: 1432 cells from SLVT to LVT; SLVT 145 of 57987 cells (0.3%)

In its first version the stage judged the whole block with
``sta::worst_slack_scene``, which after a thousand swaps in one session read
-1411.8 ps where ``report_checks`` gave the same worst path at +9.5 ps; the
stage now asks for the worst paths directly.

Route check markers
-------------------

The metal-only route's check (``flow/eco_route_metal_check.tcl``) runs the
router's checker over the routed area and has flagged 27 to 42 markers that
name held nets only. On release 1.2's build it flagged 39. The same
checker over the same box on the base's final layout, before any ECO,
flags the same 39, and moving the box 3 um down and left changes nothing,
so they come from the base's own route, not from the scratch session.
``scripts/route_markers.py`` sorts them::

   route_markers: 39 markers
   route_markers:    3  Corner Spacing, two nets
   route_markers:    1  Lef58EolKeepOut, one net, a gap or line end in its metal
   route_markers:   25  Lef58EolKeepOut, one net, inside its merged metal
   route_markers:    4  Lef58SpacingEndOfLine, one net, inside its merged metal
   route_markers:    6  Metal Spacing, one net, inside its merged metal

* 35 markers name one net and lie wholly inside that net's own metal once
  its shapes on the layer are merged. In the first of them, ``net6574`` on
  M3 at (17.964, 74.723), an 8 nm gap between two via pads of the net is
  covered by the net's own M3 segment from 74.700 to 75.186 um: the checker
  measures the pads as separate shapes. The sign-off deck merges each
  layer before it measures, so there is nothing to flag.
* The three corner-spacing markers lie between a via pad's corner of one
  net and a via pad's corner of another, 8 nm apart in x and 18 nm in y,
  where the second pad is merged into its own straight segment; the merged
  metal has no corner there, and the two nets run side by side at 18 nm,
  the layer's spacing.
* One, on M2 at (13.932, 75.924) in net ``_34598_``, is a real line end of
  that net, inside the end-of-line keep-out of the technology file
  (LEF58_EOLKEEPOUT on M2). The flow's deck has no end-of-line keep-out
  rule, so sign-off cannot see it either way. It is the base's own route,
  and it is left as found.

So 38 of the 39 are an artefact of how the router's checker holds a net's
shapes, not of how the scratch session holds wires, and one is a
technology-file rule that the sign-off deck does not carry.

The first base
--------------

``make final`` then ``make signoff`` on one build folder, eight threads,
with the stage inputs of commit 87b35ea (placement H, the rules with double
width on M6 and M7) and the pending rows ``ric:record`` and
``ric_eco:record``, since runs/signoff.csv still holds release 1.2's
figures. From the clock tree stage to the GDS took about 95 minutes, with trials
running beside it.

Stage by stage (flow's own reports, setup and hold at SS and FF with the
scan enable free):

=========== ============== ======= ===================================================
stage       setup, hold ps markers what happened
=========== ============== ======= ===================================================
6_2_grt     -27.0, -1.0    0 ovfl  repair and the full global route after it, no GRT-0228
6_3_route   -66.3, -1.6    0       12456 1626 1046 34 2 1 1 0 over eight iterations
6_4_eco     +22.1, +0.6    0       160 cells new or resized, 103 hold buffers, 309 nets
                                   routed, no stop in the repair
6_5_eco     +20.2, +5.1    0       three slow leaves split, 19 hold buffers, 52 nets
6_6_vt      +20.2, -5.1    -       no swap needed
6_7_recover +20.2, -5.1    -       1,439 of 1,604 SLVT cells to LVT; SLVT 0.3%
=========== ============== ======= ===================================================

The -5.1 ps from 6_6_vt on is the scan enable's own path, from the
``scan_en`` port to ``spare_g55_flop/SE`` at FF, which only these repair
sessions time: both sign-off modes hold ``scan_en`` by case analysis, and
sign-off's hold is +5.1 ps at FF. It is left as found. Both ECO rounds
repaired on the global router's incremental update with the rules on the
clock nets and ran through (design review R30); the ruled trial and the
base build were one run.

Sign-off::

   SIGNOFF OPEN ric (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ric_eco (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults

The record is open on one figure in each, the routed wire length: 527.3 mm
against release 1.2's recorded 568.8 mm (ric), out of its 2% band. Every
other check passed, drc and lvs included; ``frozen`` on the ECO kept ports,
pins, pin order, outline, clock tree and base layers with 0 changes, and the
ECO added, removed, resized and moved no cell (4 nets added, 7 rerouted).
Setup +20.2 ps at SS; hold +21.2, +11.0 and +5.1 ps at SS, TT and FF;
register skew 78.6 ps, port skew 23.7 ps and clock-pin slew 47.8 ps at TT
(sign-off).

Own checks in the same ``make signoff``: scan, reset4, floorplan, register
names, the corner report, ``make check-l3`` (106.3 ps, at least 72 needed,
read from the swap-back stage's report), ``make check-spares`` (73 groups
free, every cell within 30.0 um), ``make check-clock-rules`` on both
revisions and the ECO's scan, reset4, floorplan, corners, spares, layers
and route-check self-test. ``make eco-clip``: 32 L3 update error inputs at
+106.9 ps of setup, ``check_eco`` PASS; its route held 60,098 nets and put
4,640 keepouts around the ruled clock wires, and needed three attempts (5,
then 1, then 0 markers at routed nets).

Clock and hold (``make clock-report-6_final``, ``make
clock-report-hold``): register skew 86.8 ps at SS and 67.7 ps at FF, latest
register arrival 482.8 ps at SS, 2,919 hold buffers, 719 of them on SRAM
inputs, 1,900 on register D inputs (release 1.2: 449).

Power at TT (``make power-split`` on the base's sign-off run): total 118.58
mW, SRAMs 100.31, clock network 5.16, registers 8.61, other logic 4.50,
leakage 3.05 mW; cell area 8,581 um2.

Route check markers on this ECO (``scripts/route_markers.py``): 22 among
held nets, 18 inside one net's merged metal and 4 corner-spacing markers
between two nets' via pads, as on release 1.2.

The first clean build
---------------------

``make signoff`` with ``SIGNOFF_FLAGS=--record`` at commit 36c47a6 (the
flow of f3fed19: placement G, CLK_2W2S at 64 nm on M6 and M7, and the pending
list emptied), in an empty build folder at eight threads. It ended ``18
passed, 2 failed`` in 152.5 minutes, with a CI trial beside it for part of
the time. Every stage ran through:

=========== ============== ======= ===================================================
stage       setup, hold ps markers what happened
=========== ============== ======= ===================================================
4_gplace    n/a            n/a     converged at iteration 442, 9.9% overflow
6_2_grt     -17.7, -7.0    0 ovfl  repair and the full global route after it, 172 hold
                                   buffers, no GRT-0228
6_3_route   -76.6, -11.2   0       18136 2170 1363 35 2 2 1 ... 1 0 over nineteen
                                   iterations
6_4_eco     +8.8, n/a      0       13 setup endpoints closed by 24 resizes, 30 slew
                                   buffers in 8 nets, 97 hold buffers; 262 nets routed
6_5_eco     n/a, +10.0     0       26 hold buffers, 73 nets routed
6_6_vt      +11.9, +0.3    -       no swap needed
6_7_recover +11.9, +0.3    -       1,410 of 1,589 SLVT cells to LVT; SLVT 179 of
                                   57,789 cells (0.3%)
=========== ============== ======= ===================================================

Both sign-off runs failed on drc alone::

   SIGNOFF FAIL ric (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ric_eco (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults, record

   fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width'
   at (222.67, 54.10) in ric, (222.36, 54.10) in ric, (187.66, 50.13) in ric and 1 more; stock blocks have none

The four markers are the 64 nm ends of two short M6 pieces of the trunk
rule, on ``clknet_clk_4_5`` (304 nm long) and ``clknet_clk_3_1`` (496 nm).
The odb probe found three more such pieces (on ``clknet_clk_3_1``,
``clknet_clk_4_6`` and ``clknet_clk_4_15``, 208 nm each). Every other check
of both runs passed, lvs and the record's writing included. The rule was
changed to 160 nm on M6 and M7 (CLK_5W2S, commit 9c1b0b3), and release 1.3
was built again from an empty folder (The release build, below).

Figures of this build, for comparison with the next: setup +11.9 ps at SS;
hold +23.5, +10.8 and +0.3 ps at SS, TT and FF; register skew 67.0 ps,
port skew 31.6 ps and clock-pin slew 44.0 ps at TT (sign-off); routed wire
532.5 mm; total power at TT 118.55 mW, of it SRAMs 100.31, clock network
5.20, registers 8.61, other logic 4.42 and leakage 3.05 mW; cell area
8,481.5 um2 over 57,789 placed cells. The corner report gave register
arrivals at SS from 402.1 to 477.1 ps (75.1 ps apart) and at FF 60.1 ps
apart; L3 +90.6 ps on the base and +90.8 ps on the ECO. The own checks all
passed: spares within 29.5 um of a free group, all 73 groups free in both
revisions, 0 of 204,084 neighbour shapes closer than a clock rule, and 7
GDS layers changed by the ECO, none outside the metal stack. ``make
eco-clip`` used 4 spares of the clip field and no cell more, and routed 7
nets in two attempts.

The release build
-----------------

``make signoff`` with ``SIGNOFF_FLAGS=--record`` at commit 9c1b0b3 (the
trunk rule CLK_5W2S at 160 nm on M6 and M7, and the pending list empty), in
an empty build folder at eight threads, with a CI trial of the same commit
beside it for its first quarter of an hour. It ended ``20 passed, 0 failed`` in
169.6 minutes. Only the clock rule changed against the first clean build, and the
placement stages' logs give the same figures:

=========== ============== ======= ===================================================
stage       setup, hold ps markers what happened
=========== ============== ======= ===================================================
4_gplace    n/a            n/a     converged at iteration 442, 9.9% overflow
6_1_cts     n/a            n/a     27 nets on CLK_5W2S, 72 on CLK_2S
6_2_grt     -45.1, -20.1   0 ovfl  repair and the full global route after it, no
                                   GRT-0228
6_3_route   -117.1, -7.4   0       18025 2125 1191 50 0 over five iterations
6_4_eco     +5.0, +10.0    0       29 setup endpoints closed by 48 resizes (29 of them
                                   threshold swaps), 33 slew buffers in 11 nets, 145
                                   hold buffers; 416 nets routed
6_5_eco     +6.7, +10.0    0       five slow leaves split, 32 hold buffers, 85 nets
                                   routed
6_6_vt      +3.7, -10.3    -       no swap needed
6_7_recover +3.7, -10.3    -       1,392 of 1,607 SLVT cells to LVT; SLVT 215 of
                                   58,788 cells (0.4%)
=========== ============== ======= ===================================================

The figures of 6_4_eco and 6_5_eco are those that their repair ends on. The
-10.3 ps from 6_6_vt on is the stage sessions' hold with the scan enable
free at SS and FF, as in the first base; both sign-off modes hold
``scan_en`` by case analysis, and sign-off's hold is +6.7 ps at FF.

Sign-off::

   SIGNOFF PASS ric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ric_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their figures to runs/signoff.csv. Setup +3.7 ps at SS;
hold +26.6, +14.3 and +6.7 ps at SS, TT and FF; register skew 75.0 ps, port
skew 33.7 ps and clock-pin slew 43.0 ps at TT; IR drop 1.35%; routed wire
535.5 mm; 58,788 placed cells, 8,555.6 um2. Power at TT (``make
power-split``): total 118.62 mW, SRAMs 100.31, clock network 5.21,
registers 8.61, other logic 4.48, leakage 3.05 mW.

Own checks in the same ``make signoff``, all passed: scan, reset4,
floorplan, register names, the corner report (L3 +90.0 ps on the base),
``make check-l3`` (at least 72 ps), ``make check-spares`` (73 groups
complete and free, every cell within 29.5 um of one), ``make
check-clock-rules`` on both revisions (99 planned nets, 27 on CLK_5W2S and
72 on CLK_2S, 0 of 201,413 and 201,458 neighbour shapes closer than the
rule), and on the ECO layout scan, reset4, floorplan, the corner report (L3
+90.1 ps), spares, the layer comparison (7 of 43 layers changed, M1 to M4
and V1 to V3, none outside the metal stack) and the route check's
self-test. ``make eco-clip`` used 4 spares of the clip field and no cell
more (0 added, removed, moved or resized; 4 nets added, 7 rerouted), held
59,719 nets with 4,764 keepouts around the ruled clock wires, and routed
in three attempts (2, then 1, then 0 markers at routed nets).

Trunk rule wire by layer: 2,734 um, M4 1,383, M5 1,055, M6 249, M7 3;
CLK_2S 3,719 um, M4 1,945, M5 1,476, M6 178, M7 2 (``make
check-clock-rules``).

Clock and hold (``make clock-report-6_final``, ``make
clock-report-hold``): register arrivals at SS from 398.8 to 479.7 ps (80.9
ps apart, mean 430.6 ps) and at FF from 265.9 to 333.7 ps (67.7 ps apart);
2,603 hold buffers, 950 of them on SRAM inputs and 1,374 on register D
inputs, 1,304 added at the clock tree stage, 1,122 at the global route, 145
and 32 in the ECO rounds. The count at the global route is not that of
placement trial G (1,402 there, runs/placement_converged.rst), which was
taken with the clock rules first planned (twice the width on M4 to M7);
the trial's global route stage added 98 after the same 1,304 of the clock
tree stage, this build's adds 1,122 (H's first base: 2,358 at the tree
stage, 105 at the global route). Why the global route now asks so many
more was not looked into. So the placement G that the flow took for its
hold buffers gives 2,603 against H's 2,919, not the half that the trial
promised.

An odb probe of the trunk rule's M6 and M7 wires found 17 pieces, none
of them at an even multiple of the minimum width. The DRC check of the
scratch route flagged 8 markers among held nets only, which sign-off's
deck passes; they were not sorted by ``scripts/route_markers.py``.

Then, on that build and at commit 397a371, which commits the recorded
figures, ``signoff run --release`` ran for each revision with its own output
folder, both at six jobs side by side, in about 31 minutes::

   SIGNOFF PASS ric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ric_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the same build ``make views`` built the views of both revisions at two
jobs, beside the release runs.

Not run
-------

* The reproducer tests/cases/clock_rules/rect_only_repro.tcl ran once, on
  the first ruled base's global-route database, and gave the same 185
  markers; a case of four cells did not reproduce the fault. It has not run
  on the release build's database, where it now finds the trunk rule under
  its new name.
* The route's release of a net after a DRT-1231 stop has still run only on
  a stand-in stop.
* No layer assignment steers the trunk rule's nets to M6 and M7, so 89% of
  their wire (2,438 of 2,734 um) runs on M4 and M5 at the layer's width
  with double spacing.
* Why the global route stage adds 1,122 hold buffers in the release build
  against 98 in placement trial G was not looked into.
* ``scripts/route_markers.py`` was not run on the release build's ECO route.
* Only the drc check's own windows were read (108 of the die's 540 in each
  run); no other seed was drawn.

A CI trial of f3fed19 (``.ci/run`` on a fresh clone with an empty home
folder) passed 11 of 11 in 13.6 minutes; its global placement, now trial
G's, ended without a divergence revert (final placement area 10,300.08 um2,
as in the trial). A CI trial of 9c1b0b3, the commit of the release build,
passed 11 of 11 in 15.3 minutes, beside that build.
