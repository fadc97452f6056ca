Release 1.4: handoff request mends and the scan enable in sign-off
===================================================================

This record follows the work towards release 1.4: two faults of the handoff
requests in ``ric_replica_store`` are mended, and the ``shift`` mode times
the scan enable. Floorplan, outline, pins, spare groups, clock plan and the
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

Not run
-------

A clean ``SIGNOFF_FLAGS=--record make signoff`` of a0c4e75 started in an
empty build folder and had reached the global route stage when the session
ended, which stopped it. Its stages so far repeat the first attempt's
figures (global placement converged at iteration 441, 819 hold buffers at
the clock tree stage), as the inputs of those stages are the same. So there
is no sign-off of the mended design yet. The second ECO round with the leaf
passed over, the swap and recovery stages, the GDS, both sign-off runs, the
clip ECO, the own checks on the layouts, ``signoff run --release`` and
``make views`` are still to run, and with them the answer whether the
enable's hold is met in sign-off and whether the gate-driven leaf passes the
clock-pin slew check. The integration notes still give release 1.1's clock
arrivals, to be replaced by this layout's.

CI trials (``.ci/run`` on a fresh clone with an empty home folder) of
be6d2c6 and a0c4e75 passed 11 of 11, in 23.2 and 19.8 minutes beside a
build.
