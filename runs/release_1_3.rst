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
placement, eight trials, the cause of the divergence and the fix: the placer
gives the cells no padding, at the unchanged 0.60 target. On the base build
of this record the global placement converged at iteration 444, at 9.9%
overflow, with 390.4 mm of HPWL, and detailed placement left 402.9 mm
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

Width. The technology file's width table on M4 to M7 (LEF58_WIDTHTABLE)
lists 24 and 120 nm upward on M4 and M5 and 32 and 160 nm upward on M6 and
M7, so CLK_2W2S's 64 nm on M6 and M7 (and the 48 nm first planned on M4 and M5)
lie between its entries. A probe on release 1.2's final layout put one 48 or
64 nm wire of a new net on each of M4 to M7 and ran the router's checker over them: it reported spacing and shorts
to the wires that the probe crossed and nothing on the widths, and the
flow's design rule deck checks each layer's smallest and largest width
only. The specification says so.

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

Not run
-------

* The next base build, with placement G (``PLACE_DENSITY = 0.70``,
  ``PLACE_PAD = 1``), to which the flow now points: G has been run to the
  global route only.
* ``signoff run --release``, ``make views`` and a clean ``make signoff`` of
  release 1.3: the base of this record is not the release's.
* The reproducer tests/cases/clock_rules/rect_only_repro.tcl ran once, on the
  first ruled base's global-route database, and gave the same 185 markers;
  a case of four cells did not reproduce the fault.
* The route's release of a net after a DRT-1231 stop has still run only on
  a stand-in stop.
* No layer assignment steers the CLK_2W2S nets to M6 and M7, so 87% of
  their wire (2,402 of 2,812 um) runs on M4 and M5 at the layer's width
  with double spacing.

A CI trial of f3fed19 (``.ci/run`` on a fresh clone with an empty home
folder) passed 11 of 11 in 13.6 minutes; its global placement, now trial
G's, ended without a divergence revert (final placement area 10,300.08 um2,
as in the trial).
