Fourth pass to GDS: clock wires kept in the timing ECO, threshold swap stage
============================================================================

The third pass (runs/route_third.rst) missed hold, clock-pin slew and port
skew because both timing ECO rounds removed the clock wires with every other
wire and routed them again after their hold repair. This pass keeps the
clock wires through every ECO route, tries an incremental ECO route once
more, and adds a last stage that mends the remaining setup misses by
threshold swaps on the routed database. The RTL is the frozen RTL of c103f11.

The build ran from a clone in an empty build folder at eight threads. Its
stages up to detailed routing ran at 798f609, the ECO rounds at 407e560 and
the threshold swap stage, final stage and sign-off at 6bf56d4. None of the
later commits changed an input of an earlier stage (the content stamps of
those stages stayed as written), so every stage ran once with the inputs of
6bf56d4. Two restarts belong to the record. The first ECO round at 3faa915
routed clean, but its route script read the router's report from a file
named after an unsubstituted variable and failed, and the sign-off step then
started the round again before it was stopped. After the fix (407e560) the
rounds ran from the start. The first sign-off of this pass ran on the layout
without the swap stage, and its figures are given below as well.

Stages
------

=========== ======= ============================================================
stage       time    result
=========== ======= ============================================================
synthesis   6 min   the same netlist as the third pass (1_synth.v identical)
to spares
cts         5.5 min 1,953 hold buffers, as in the third pass
grt         10 min  352 hold buffers; no overflow
route       34 min  0 violations
eco 1       28 min  1 slew buffer, 31 cells resized (25 by threshold), 134
                    hold buffers; every signal net routed again, clock wires
                    kept, 0 violations
eco 2       30 min  4 clock leaves split, 1 cell resized, 59 hold buffers;
                    the same route, 0 violations
swap        1.5 min 36 cells from LVT to SLVT on the last setup paths
final       3 min   fill, GDS
=========== ======= ============================================================

Timing after each stage at SS and FF, in ps (mode ``func``, 5% OCV). The
cts and grt rows are the stages' last reports on estimated wires, the route
row is the first ECO round's reading of the routed wires, and the others
are from ``make report-corners`` on extracted wires:

=========== =========== =========== ========= ========= =========
stage       SS setup    SS TNS      SS hold   FF setup  FF hold
=========== =========== =========== ========= ========= =========
cts         -1.2        -1.2        n/a       n/a       +4.4 (both)
grt         -15.8       -464.9      n/a       n/a       +3.2 (both)
route       -37.7       -111.1      n/a       n/a       -1.2 (both)
eco 1       -4.7        -9.8        +15.7     +299.1    +6.8
eco 2       -2.9        -4.3        +17.0     +300.5    +9.0
swap        +13.1       0           +17.0     +300.5    +9.0
=========== =========== =========== ========= ========= =========

Both ECO rounds repaired setup to +6.4 and +6.9 ps (with 5 ps of margin)
and hold to +10 ps on their estimate. The full reroute of the signal nets
then took 11 and 10 ps of setup, but hold stayed above +6.8 ps now that
the clock wires stand as the repair saw them. In the third pass hold had
ended at -15.7 ps.

Threshold swaps
---------------

A swap from an LVT cell to its SLVT twin keeps the cell's size and pin
shapes, so no wire changes, and the timing that the stage computes on the
extracted parasitics is the routed timing. ``flow/eco_vt.tcl`` swaps every
LVT cell on a path with less than 2 ps of setup slack at SS, times again,
and repeats. It checks each changed cell's size and pins against its old
master and stops if hold got worse. On this layout::

   eco_vt: round 1, 3 paths within the margin, worst -2.9 ps, 36 cells swapped
   eco_vt: 36 cells swapped
   eco_vt: worst hold slack at SS and FF 9.0 ps, 9.0 ps before the swaps

The resizer has a swap move of its own (``repair_timing -sequence vt_swap``),
but on this database it stopped with a segmentation fault in the global
router's net callback (``grt::GlobalRouter::addDirtyNet``), so the stage
makes the swaps itself. ``make eco-vt-selftest`` changes one NAND2x1 to a
NAND2x2 ahead of the swaps, and the stage stops on it.
Incremental route of a timing ECO round
---------------------------------------

Before this pass, the first timing ECO round ran on the routed database of
4284836 (the third pass) with the new route step and the incremental route,
at eight threads in a scratch folder. The edit session took 149 s::

   eco: 302 nets changed, 162 cells new or resized, 866 cells beside them, 1534 wires removed
   eco_route: 1686 nets without wires

The router's first pass over the whole die took 11 min 20 s and left 3,579
violations, the second left 192, and 22 minutes in, during the third, it
stopped::

   [ERROR DRT-1231] Pin u_capture.capture_word\[33\]$_DFF_P_/SI does not have access point

The flop is an SDFHx1 at (124.254, 66.960) um, untouched by the round. Its
SI net kept its wire, but its SE net (``net9904``, a scan enable branch to
31 flops) had lost its wire, because one of those 31 flops stands beside a
new or resized cell, and the round removes the wires of every signal net on
such a neighbour. The router then laid a new SE access beside the old SI
access of the same cell. This is the first stop where we know what moved next
to the pin: a wire that the round took away on purpose, far from the edit,
on a net that reaches many untouched flops. We have not yet checked the two
earlier stops (chain[52], tap_window[46]) for the same pattern.

The second attempt, which also reroutes the nets of that cell and its
neighbours, was stopped by hand to free the memory for the clean build, so
it gave no result. The base's rounds in this pass therefore reroute every
signal net, now keeping the clock's wires; the clip ECO, which removes only
the wires of the nets that its patch touches, tries the incremental route
first.

Sign-off
--------

``make signoff`` at 6bf56d4 ran ``signoff run signoff/ric.toml`` on the
final layout (about 20 minutes, eight jobs) and then the project's own
checks::

   SIGNOFF OPEN ric (not signed off): 27 passed; open: clocks
   fail port_skew/func/SS/clk: 0.063437 ns (at most 0.050863), u_store.odd_stage[7][7]$_DFF_P_/CLK at 0.5105, mean 0.447; 10 of 113 port registers over
   PASS  scan, reset4, floorplan, names, clock (the project's own checks)

The run before the swap stage existed (the same layout without its 36
swaps) said SIGNOFF FAIL: setup -2.9 ps at SS on 2 endpoints
(``sample_difference[0]`` to ``u_correlator.chain[799]``), port skew as
above, and two pending rows (hold and clock-pin slew) with nothing left
under them. The rows went, and the swap stage was added.

======================== ==================== =====================
figure                   third pass           fourth pass
======================== ==================== =====================
setup at SS              -6.7 ps, 1 endpoint  +13.1 ps
hold at SS, TT, FF       -0.4, -1.8, -15.7 ps +16.3, +11.3, +1.8 ps
clock-pin slew at TT     70.0 ps, 7 pins      45.9 ps
port skew                86 ps, 12 registers  63.4 ps, 10 registers
register skew (sign-off) 198.3 ps             193.9 ps
hold buffers             2,553                2,498
placed cells             58,113               58,058
cell area                8,474 um2            8,469 um2
wire length              541 mm               540 mm
======================== ==================== =====================

Sign-off's hold at FF (+1.8 ps) reads 7 ps below the flow's (+9.0 ps), on
the same extraction. The flow repairs hold to +10 ps, so that margin is
what keeps the block clean there; a chip's flat timing reads hold inside a
block a few ps worse still.

What is left
------------

* Port skew: 10 of the 113 port registers are clocked more than 50.9 ps
  from their mean (up to 63.4 ps). They sit on late leaves of the register
  tree and behind moved clock gates, and no stage places port registers by
  clock arrival. It stays on the pending list.
* Hold buffers (2,498) and register skew (194 ps) stay above their aims
  (runs/clock_tree.rst).
* The incremental route of a timing ECO round (above).

Clip ECO on this layout
-----------------------

``make signoff`` went on to ``make eco-clip`` on the final layout of this
pass (21 minutes at eight threads)::

   eco_clip_patch: 9857 register and macro inputs compared, 32 changed
   eco_clip_patch: 31 spares used, 5 cells added, 75 cells removed, 36 nets added, 75 nets removed
   eco_clip: 90 nets touched, 52 wires removed
   eco_route: attempt 1, full route 0
   eco_route: 88 nets without wires
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: routed at attempt 1
   eco_clip: 32 L3 update error inputs, worst setup slack 72.3 ps, worst hold slack 58.2 ps
   nets: 36 added, 75 removed, 51 rerouted, 0 of them clock nets
   check_eco: PASS

This is the first incremental ECO route that ended clean on this block. The
clip ECO removes only the wires of the nets that its patch touches, and no
net of a neighbouring cell. Its router needed two passes (14 minutes) and
left every other wire, the clock's included, as it was. The third pass had
routed every signal net again for the same patch and moved 8 clock nets.
Together with the stop above, this points at the base's neighbour rule: the
timing ECO rounds remove the wires of every signal net on a cell beside an
edited one, among them scan enable branches that reach dozens of untouched
flops. Dropping that rule from the rounds is the next step for an
incremental timing ECO; it was not tried in this pass.

Then ``signoff run signoff/ric_eco.toml`` ran on the ECO layout::

   SIGNOFF FAIL ric_eco (not signed off): 27 passed; failed: clocks, record
   fail port_skew/func/SS/clk: 0.063425 ns (at most 0.050863), u_store.odd_stage[7][7]$_DFF_P_/CLK at 0.5105, mean 0.4471; 10 of 113 port registers over
   error run: runs/signoff.csv has no row for ric_eco: run once with --record, and commit it
   PASS  eco-scan, eco-reset4, eco-floorplan, eco-clock (the project's own checks)

Port skew is the base's, since the ECO keeps the clock tree; it went on the
pending list under the ECO's name. A second run of the same layout with
``--record``, at e9644be, wrote the ECO's row and said SIGNOFF OPEN ric_eco, 27 passed,
open: clocks. Equivalence, rtl, frozen and goals (eco_instances = 5) pass.
Setup is +13.1 ps at SS, hold +16.2, +11.2 and +1.9 ps at SS, TT and FF.
The base's rows in runs/signoff.csv still hold the third pass's figures;
this pass's base run passed its record check against them.

Views
-----

``make views`` then wrote the hand-off views of both revisions from their
final layouts (about 12 minutes at two threads a session): GDS, LEF,
netlist, SPEF and Liberty at SS, TT and FF, and the SDC of each mode. The
sessions that write the timing models time the block without the input
driving cell, and there the fast corner reads hold at -4.2 ps (base) and
-4.0 ps (ECO) on input sample registers (``slot[1]``, ``slot[2]``,
``smp_ant[1]``, ``smp_ant[2]``). With the block's constraints, driving cell
included, sign-off reads +1.8 ps there. The input hold margin at FF is
therefore thin and rests on the chip's drivers being no faster than the
constraints' BUFx2; the integration notes say so.
