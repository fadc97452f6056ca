Incremental route of the timing ECO rounds
==========================================

After detailed routing, two timing ECO rounds repair setup and hold on the
extracted wires (``flow/eco.tcl``) and route the result in detail in
sessions of their own (``flow/eco_route.sh``). Until now both rounds removed
every signal wire and routed the block again, keeping only the clock's,
because the incremental route had stopped several times with DRT-1231 on an
input of an SDFHx1 that no edit had touched.

Both variants start from the routed database of the rebuild of 17f67f6
(``make final``, eight threads, runs/before_tree.rst), whose own rounds are
the full routes below. The incremental rounds ran with the ECO scripts of
this change on a copy of that database, with every detailed route at eight
threads. The first round's
edits are the same in both (the same 210 new or resized cells at the same
places, the same nets and pins), so in that round only the route differs.

Cause
-----

The router works in windows of gcells whose edges move from pass to pass,
and a net that crosses a window edge keeps a vertex on that gcell line.
Some of these vertices lie inside a pin of the same net. The pin that
stopped the fourth pass, ``u_capture.capture_word[33]/SI``, stands at the
same place in this build. Its M2 shape runs from x = 124.721 to 124.844 um
and its access points lie at 124.749, 124.785 and 124.821 um. The first
route brought its net (``_09365_``) along M2 from a via at 125.037 um, east
of the pin, to the access point at 124.821 um, with a plain vertex at
124.830 um on the line between gcells 218 and 219 (the gcells are 0.57 um
wide)::

   _09365_ on M2 at y = 67.077 um: via 125.037, vertex 124.830, end 124.821
   access points of the pin: 124.749, 124.785, 124.821

In a later session, a pass whose window edge falls on that line finds the
pin through the vertex in the window east of the line, while all of the
pin's access points lie west of it, and the router stops as it did in the
fourth pass::

   [ERROR DRT-1231] Pin u_capture.capture_word\[33\]$_DFF_P_/SI does not have access point

In the routed database of this build, 69 nets have such a vertex inside
one of their pins, at 34 SI, SE or D pins of SDFHx1 (whose M2 shapes are
the only wide M2 pins in use) and at 47 SRAM pins on M4. All 34 vertices on
SDFHx1 pins lie on gcell columns 2 and 5 modulo 7, which fits windows of
seven gcells shifted by two and by five in the router's second and third
passes. Column 219 is one of the third pass's edges, and the fourth pass
stopped in its third pass. We did not read the router's source, which is
not on this machine, so the window schedule is inferred from these lines.
A full route removes all of these wires, which is why it never stopped.

To see the stop again, the route script of 7a2fb0a, limited to three
passes, ran on this build's first round as the unchanged flow had edited
it, neighbour rule included (2,205 nets without wires, eight threads). It
stopped after 24 minutes in the third pass::

   [INFO DRT-0199]   Number of violations = 5222.
   [INFO DRT-0199]   Number of violations = 234.
   [ERROR DRT-1231] Pin u_correlator.chain\[160\]$_DFF_P_/SE does not have access point

That pin is on the new check's list. The SE shape runs from 204.601 to
205.619 um. Its net runs on M2 from a via at 204.525 um, west of the pin,
to the access point at 204.633 um, with a plain vertex at 204.630 um on
gcell column 359 (2 modulo 7). The third pass's window west of that line
holds the vertex on its edge but none of the pin's access points.

The other candidates did not hold:

* The neighbour rule of ``eco.tcl`` protected no pin. On the first round it
  removed the wires of 1,825 nets that no edit touched (11,229 pins, nets
  of up to 65 pins, and 105 scan enable branches of up to 32 pins among
  them), so that 2,205 nets had no wires where 380 had changed. It only
  widened the area that the router had to rework.
* Pin access is not stale. ``pin_access`` alone on the edited database
  (4 threads, 4.4 minutes, 0.8 GB) gave the same preferred access point to
  each of the 67,773 cells that the first route had, the 8,038 SDFH among
  them, and the same point sets for all 902 master pins. A cell beside a
  new one keeps its access points.
* The guides agree with the kept wires. After the round's global route, all
  58,845 nets that kept their wires had exactly the guides of the first
  route, because the global router passes over routed nets. An incremental
  global route (``-start_incremental`` to ``-end_incremental``) ran on the
  first round without GRT-0228 and gave the same guides, so the rounds keep
  the plain global route.

The fix
-------

``flow/eco_route.tcl`` reads every kept wire before the route and removes
those with a plain vertex (no via) on a gcell line inside one of their own
pins. On the first round these were 68 nets, with 33 SDFHx1 pins and 47
SRAM pins on M4, whose long pins cross the same gcell rows in every slice.
The SRAM pins have never stopped a route, and their wires go only as a
precaution. On the second round there were 52, mostly the same pins again,
because the first round's route had left new vertices on the same lines.
The check takes about 16 seconds.

``flow/eco.tcl`` removes the wires of the changed nets and of every net on
a new or resized cell, since a resized cell's pins have new shapes, and
leaves the cells beside them alone.

``flow/eco_route.sh`` makes one incremental attempt, which gives up after
20 passes, and falls back to the full route (every signal wire removed,
clock wires kept) when that attempt stops or leaves violations.
``flow/flow.mk`` makes the incremental route the default;
``ECO_FULL_ROUTE=1`` starts with the full route.

Results
-------

Nets routed and time per round. The edit is the ``eco.tcl`` session. The
route is the whole ``eco_route.sh`` attempt (reading, the wire check, the
router and the extraction), and the router column is the router's own
elapsed time.

===== =========== =========== ======= ======== ======== ====== ==========
round route       nets routed edit    route    router   passes violations
===== =========== =========== ======= ======== ======== ====== ==========
1     full        58,282      3.0 min 40.5 min 37.1 min 8      0
1     incremental 492         2.5 min 23.6 min 20.6 min 4      0
2     full        58,310      1.6 min 38.2 min 35.9 min 7      0
2     incremental 65          2.0 min 22.5 min 19.2 min 4      0
===== =========== =========== ======= ======== ======== ====== ==========

The incremental route ran 908, 56, 43 and 0 violations over its passes in
the first round and 183, 8, 3 and 0 in the second. Its time is set by the
first two passes, which each take 9 to 10 minutes over the whole die
however few nets are open, so it saves about 16 minutes a round, not the
30 that the net count suggests. All four routes ran beside other jobs on
the machine's 15 cores. The release build's rounds took 33 minutes each,
edit included (runs/release.rst).

Timing on each round's extracted wires, in ps, from the flow's corner
report (``flow/stage_report.tcl``, mode ``func``, 5% OCV):

====================== ======== ======== ======= ======== =======
layout                 SS setup SS TNS   SS hold FF setup FF hold
====================== ======== ======== ======= ======== =======
round 1, full          -7.5     -9.0     +20.3   +318.3   +4.9
round 1, incremental   -10.9    -16.8    +18.4   +318.4   +9.2
round 2, full          -3.4     -3.9     +20.8   +320.4   +7.0
round 2, incremental   -1.0     -1.0     +18.9   +318.6   +7.4
====================== ======== ======== ======= ======== =======

The worst endpoint is ``u_correlator.chain[759]`` in both second rounds.
The second rounds' edits differ, since each repairs its own first round: 6
new or resized cells and 13 changed nets on the incremental layout, 27
cells and 49 nets on the full one. Loop L3 keeps 77.1 ps of setup slack
after the incremental rounds (74.2 ps after the full ones), the clock
arrivals at the registers and SRAMs agree within 3 ps, and the wire length
is 541.3 mm against 539.9 mm. The threshold swap stage then took 30 cells
to SLVT on the incremental layout (58 on the full one).

After that swap and the final stage, sign-off's routing check (router
markers, opens, shorts) passed on the incremental layout, with
``signoff run signoff/ric.toml -j 8 --only routing`` pointed at its
folder::

   PASS  routing      5 of 5 items passed, 429 s
   figures: wire_length_um=5.4126e+05

What was not run or not checked
-------------------------------

* The fallback of ``eco_route.sh`` to the full route was not exercised,
  since both incremental rounds routed clean at their first attempt.
* The clip ECO (``make eco-clip``), which uses the same route scripts, was
  not run with them. The comments in ``flow/eco_clip.tcl`` and
  ``flow/eco_clip.mk`` still describe the former three attempts.
* The incremental global route ran on the first round's edit only, and no
  detailed route followed it.
* The incremental first round was edited at four threads while the
  unchanged build was running. Its cells, places, nets and pins are the
  same as in the eight-thread edit of that build.
* The second rounds start from different first rounds, so their timing
  rows reflect the repair as well as the route.
* Each variant ran once, beside other jobs on the machine, so the minutes
  carry that noise.
* On the incremental layout only the sign-off routing check ran. Full
  sign-off, DRC, LVS and the corner report after the threshold swap were
  not run on it.
