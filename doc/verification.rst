Verification
============

The testbench ``ric_tb`` drives ``ric`` through its ports alone: the sample
stream on ``in_*``, the AHB-Lite slave and the two resets. It checks every
output bit of ``out_*`` on every ``clk`` cycle and the response and read data
of every AHB transfer. It runs under Verilator (``--binary --timing``) from the
repository root, once for each ``+test=NAME``, and a run ends with the line
``BENCH PASS``. A mismatch prints ``BENCH FAIL`` with the cycle, the signal,
the expected and the seen value, and a run stops after 40 of them.

Structure
---------

====================== =========================================================
file                   contents
====================== =========================================================
tb/ric_tb.sv           top: clocks, resets, sample stream, output checks,
                       register helpers, run selection
tb/ric_tb_ahb.sv       AHB-Lite master with a request queue, and the protocol
                       checker on the slave's outputs
tb/ric_tb_pkg.sv       register map, reset values and transfer types
tb/ric_tb_player.svh   player of the model's cases, included in the top
tb/ric_tb_directed.svh directed runs, included in the top
tb/corrupt_case.py     flips one expected bit for ``make bench-selftest``
====================== =========================================================

``clk`` takes its period from ``+period_ns`` (1.01725 ns by default) and
``hclk`` runs at 2.5 ns. The ratio is not an integer, so the phase between
the two clocks moves through every value during a run. Both resets are low
from time zero. ``hresetn`` is released after 16 ``hclk`` cycles and
``rst_n`` after 80 ``clk`` cycles, both longer than the minimum lengths in the
specification, section Resets.

Inputs change on the falling edge of their clock, and outputs are read on the
falling edge, half a period after the rising edge that set them. Nothing is
judged before the first rising edge at which the core reset acts, which is
the third edge of ``clk`` and the first edge of ``hclk``, so gate-level runs
from random or all-ones starts are judged the same way as RTL runs.

The AHB master keeps a queue of transfers and runs them back to back, with
the next address phase during the current data phase. Between transfers it
drives IDLE with random address, control and write data, and toggles
``hsel``. It can also issue a transfer to another slave (``hsel`` low) whose
data phase holds ``hready`` low for a given number of cycles, and a BUSY
cycle inside an incrementing burst. The protocol checker requires, after
every ``hclk`` edge:

* ``hreadyout`` high and ``hresp`` low if the edge sampled ``hresetn`` low;
* ``hreadyout`` high and ``hresp`` low if no transfer to the slave is in its
  data phase (IDLE and BUSY get no wait state);
* an ERROR response of exactly two cycles, ``hresp`` high with
  ``hreadyout`` low and then both high;
* no store or history access longer than 32 cycles, which leaves room for
  the crossings beside the two macro slots of at most eight core cycles each
  (interface document, section AHB-Lite behaviour), and no other transfer
  longer than 200 cycles.

In the directed runs the engine meets valid samples with a valid reference
only in two places of ``handoff``, the replayed bursts of its first part and
the end of its second part. Their outputs are not compared, and every other
valid sample must leave unchanged. The bench predicts ``out_*`` from the
reset timing of the specification: edge E is a reset edge when ``rst_n`` was
sampled low at edge E - 2, and a sample taken at edge E appears after edge
E + 2 when E, E + 1 and E + 2 are all normal edges. Every other output, and every output of an invalid sample, is 0. The
generated stream rotates the antennas, leaves about one cycle in eight
invalid with random data on the other inputs, and sets ``in_clip`` on one
sample in sixteen.

Playing a model case
--------------------

A case lives in ``tests/cases/NAME`` and is written by ``make vectors``.
Cycle 0 is the second rising edge after the one that first samples ``rst_n``
high, where the input register takes its first sample. Line c of
``stream.hex`` is driven before edge c, and line c of ``expect.hex`` is
compared with all 37 bits of ``out_*`` after edge c, from cycle 0 to the end
of the case. A line ``* N`` repeats the record before it N more times. The
operations of ``ops.hex`` are issued in order when their cycle is reached,
with at most two transfers outstanding.

==== =========================================================== =====================
op   action                                                      required outcome
==== =========================================================== =====================
01   32-bit write                                                OKAY
02   32-bit read                                                 OKAY, masked data
03   32-bit write                                                ERROR
04   32-bit read                                                 ERROR
05   byte write                                                  ERROR
07   32-bit read                                                 ERROR, or OKAY with
                                                                 masked data
10   ``rst_n`` low at the edges of cycles C to C + D - 1         outputs as in
                                                                 ``expect.hex``
11   ``hresetn`` sampled low at D ``hclk`` edges after cycle C
1F   end of the case at cycle C
==== =========================================================== =====================

The workload run prints two figures, both measured at the ports. The latency
counts the rising edges from the one that samples the first valid input to
the one after which its result is on ``out_*``, both included, and every
cycle of the steady window must then show the valid, antenna and clip flags
of the input taken that many edges earlier. The throughput counts the cycles
of the steady window (the ``steady FIRST LAST`` line of ``case.txt``) in which
``out_*`` carries a valid sample equal to the model's cancelled value, divided
by the cycles of the window.

``+cases=DIR`` reads the cases from another folder, and ``+trace_ops`` prints
the outcome of every operation.

Resets and transfers between the clocks
---------------------------------------

The interface document, section Where requests meet, leaves some outcomes
open around a reset. The bench holds a transfer to the rules below. The
margin of four ``hclk`` cycles is the three in which the bridge sees the core
reset, according to the specification, section Resets, plus one.

* A transfer that ends before the first reset edge of the core ends OKAY.
* A transfer accepted four or more ``hclk`` cycles after the first reset edge
  and before the last one ends ERROR and has no effect.
* A transfer accepted four or more ``hclk`` cycles after the first normal edge
  ends OKAY.
* Any other transfer may end OKAY or ERROR. A write that ends OKAY has taken
  effect, one that ends ERROR leaves the old or the new value, and the other
  half of a store entry and every unrelated entry are unchanged.
* After a core reset every register holds its reset value, ``HANDOFFS`` and
  ``TARGET`` are 0 and no copy starts, so a request raised before the reset
  never runs after it.
* A write cut by ``hresetn`` leaves the old or the new value, and the core's
  registers, memories and outputs do not notice the AHB reset.
* A transfer in the first ``hclk`` cycle after ``hresetn`` is released is
  served, unless the core is in reset, when it ends ERROR.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - run
     - covers
     - review items
   * - workload
     - all eight antennas valid on every cycle, cancelled for two periods
       after a forced handoff; latency and throughput
     - R3
   * - detect
     - detection on one-period sweeps, the first detection after ``rst_n``,
       every output across the switch
     - R3, R8
   * - alternate
     - a path between two lags, the detected lag alternating, no second
       handoff
     - R1, R15
   * - drift
     - a path that moves by one sample for good, a handoff after
       ``MOVE_HITS`` decisions
     - R15
   * - forced
     - forces at n = 1,900 and n = 2,000, forces while a switch is pending,
       the newer one held and copied
     - R5, R13
   * - small_error
     - an aggressor under 128 LSB still moves the weights
     - R2
   * - antenna
     - antenna order errors, ``ERRORS`` write-one-to-clear, disable and re-
       enable on another antenna phase
     - R7, R16
   * - reset_core
     - ``rst_n`` in mid-traffic and mid-copy, an access in the first cycle
       after it, a handoff afterwards
     - R7, R14
   * - ahb
     - reset values, writable bits, read-only and write-one-to-clear
       registers, history and store read back, read-only reference halves,
       narrow, misaligned and unmapped accesses, lone, reversed and
       interleaved half writes, foreign, idle and busy transfers
     - R4
   * - resets
     - from a random start of registers, memories, error flag and running
       engine: ``rst_n`` alone and ``hresetn`` alone in mid-traffic, both
       together, both released together, all at minimum length, with an
       access in the first ``hclk`` cycle after each
     - R6
   * - reset_sweep
     - ``rst_n`` asserted in every ``clk`` cycle of a store write, a ``STEP``
       write and a ``FORCE``, and ``hresetn`` in every ``hclk`` cycle of a
       store write, a store read and a ``STEP`` write, each followed by an
       access in the first ``hclk`` cycle
     - R6, R14
   * - handoff
     - four sweeps of one period each, computed from the specification for all
       eight candidates and 32 lags: history rows, ``DETECTION``, ``TARGET``
       and the handoff that a detection starts; six more sweeps in which the
       path moves by one sample and then by another, with ``MOVE_HITS``
       lowered from 4 to 1 and raised from 0 to 2 after two moves;
       ``DETECT`` written in the first cycles of the history read and in
       step 271 before a decision, either order accepted; then, after a
       core reset, copy alignment in both halves, switch timing,
       ``STATUS``, ``HANDOFFS`` and ``TARGET``, held and replaced requests,
       ``rst_n`` in mid-copy followed by a full new copy, weight read-back
       while the engine runs and after a disable; store writes moved over the
       start of twelve held copies; forces moved over the switch cycle with
       nothing else held
     - R1, R5, R7, R8, R13, R15

The first part of ``handoff`` keeps the stream silent except for one sample
that aligns the time base and a burst of 64 steps of all eight antennas in
each of periods 0 to 3. The window is therefore zero outside the bursts, and
the bench computes the capture, the sign correlation of every candidate at
the 32 lags of each of the four one-period sweeps, the best of each sweep and
the decisions from the formulas of the specification, sections Capture,
Correlator and Sweeps and detection. It loads only the candidate words that
the bursts reach at those lags, the same words in all eight candidates,
while the sweeps run. At one planned lag per sweep the sign bits of each
candidate match the burst, I in every step and Q in a number of steps that
differs between candidates, so that over the four sweeps every lane of
every candidate carries the best result once. The first two decisions need two hits while every result is above its
threshold: the first has only one row since the reset, and the lags of the
second lie far from those of the first, so neither may detect. The last two need one hit over a threshold that the two largest
results pass, and each detection is followed through its copy and switch.
Every history entry of the four rows is compared. In these sweeps
``DETECT`` is written before the sweep that it judges ends, so that each
decision must use the new fields. A write between the end of a sweep and its
decision may apply to that decision or only to the next (interface document,
section Where requests meet), and the end of the first part aims two writes
into that window. During the first forced copy of the second part, every
candidate is read and written, and each access must still end within the limit of the
protocol checker. The forced copies include candidates 0 and 7, the first
and the last slice.

Six more sweeps test the move rule after a change of ``MOVE_HITS``, which
the interface lets software write at any time. They replay the burst of the
fourth sweep one sample later in three periods and two samples later in
three more, with ``LAG_START`` moved by the same delay. Each replay therefore
gives the fourth sweep's results with every lag moved by that delay, and the
candidate of the fourth detection is found one sample from the target in
every decision. With ``MOVE_HITS`` at 4 the first two decisions must not
request a handoff. The field is then written as 1, and the third decision
must request one to the new lag. The next two decisions run with
``MOVE_HITS`` at 0, the field is then written as 2, and the third must
request again. Each request is followed through its copy and switch as
before. Only the bursts are valid, so the engine cancels nothing but the
replays that come after the first switch, and their outputs are not
compared. The replays add six periods, 98,304 cycles.

The first part ends with two writes of ``DETECT`` between the end of a sweep
and its decision. Each decision must then use either all of the old fields
(``DETECT_THRESHOLD``, ``DETECT_HITS`` and ``MOVE_HITS``) or all of the new
ones, and the bench accepts both outcomes and nothing else. After a core
reset, one burst is played in each of periods 0 to 3, under the lags of the
first sweep, so that every candidate word it needs is already loaded. Its
signs are matched by candidate 7 in full and by candidate 0, five lags
later, in all I and half of the Q steps. The other candidates keep their
words, and the bench computes every result as before. The level H lies
below the result of candidate 0 and above those of the six other
candidates.

* Early write. ``DETECT`` holds threshold H / 2 with two hits and no moves.
  After the first decision, which has one row and detects nothing, history
  row 0 is written with candidates 0 and 7 at magnitude H and the lags of
  the second sweep, and every other entry 0. The threshold H is then
  accepted in cycle 66 of period 3, as the tracker starts to read the
  history. With the old fields both candidates have two hits and 7 is
  detected (a handoff to 7 follows). With the new fields the row 0 entries
  do not count and nothing is detected. ``DETECTION``, ``TARGET`` and
  ``HANDOFFS`` must match one of the two, so candidate 0 never wins.
* Late write. ``DETECT`` is set back to H / 2, two hits and no moves, and
  ``FORCE`` sets the target one sample below the lag of candidate 7. The
  decision of the period in which the forced copy switches in gets a write
  that changes every field (threshold 0xFFFFF, one hit, one move), accepted
  in step 271, after the history read and before step 512. With the old
  fields 7 is detected one sample above the target and the move rule is
  off. With the new fields nothing can pass the threshold. In both cases
  ``TARGET`` and ``HANDOFFS`` must stay as the force left them and no copy
  may start.
* Peak below the threshold. Period 4 plays only the first 32 of the 64
  burst steps, so candidate 7 still peaks at its lag but at a lower
  magnitude. The threshold W is the largest magnitude of any candidate in
  that sweep, written with three hits and one move after decision 3 has
  taken its fields. Candidate 7 then has four hits from the history alone
  while no peak of the sweep passes W, so its decision must detect nothing,
  and ``TARGET``, ``HANDOFFS`` and ``STATUS`` must stay as the force left
  them. Output comparison is off during that burst, which the active
  reference cancels.

No transfer can be timed closer than an ``hclk`` period, so the core reset
before this part is placed instead: a first reset measures the edges from
the call to the first normal edge, and a second one starts at the one of the
next eight ``clk`` edges that puts a rising ``hclk`` edge nearest to the
middle of cycle 66 of period 3. The late write is accepted at the ``hclk``
edge nearest to the middle of step 271. The run prints where both writes were accepted and which
fields each decision used. When the early write's decision starts a copy,
the force is held behind it and the late write moves one period later. Only
the bursts and the aligning sample are valid, and all of them but the
period 4 burst come before the first switch, so every other output is
compared. The part adds up to six and a half periods, about 106,000 cycles.

In the second part entry n of a half must hold sample (n - lag + LEAD) mod
2048 of the candidate, with LEAD = (TAPS - 1) / 2 rounded down and TAPS read
from ``ID``. The bench loads 24 random words, the first and last two among
them, at the same places in all eight candidates, and compares every entry
that they reach.

The third part aims store writes at the first cycles of a copy. A forced
copy cannot start while a store write is in flight, because the bridge
carries one transfer at a time, but a held request starts eight cycles after
the switch, at a time that the time base sets. In each of twelve periods the
bench holds a force of candidate 0 or 7 behind the pending switch and issues
one write to an even word of candidate 6 at a core cycle that moves from 10
cycles before the switch to one cycle after it, one cycle later in each
period. The lags are chosen so that the copy's first source word is odd. The
write is read back at once. Writes to both macros of every other candidate
follow while the copy runs, and ``COPY_BUSY`` must still be set after them.
Each copy is compared as in the second part, and every store entry that the
run has written is read back at the end. This part adds about 250,000 cycles.

The fourth part aims forces at the switch cycle. A request that arrives in
that cycle is held, because the switch is still pending in it, and must
start its copy eight cycles after the switch. It follows a core reset,
since the alignment at the end of the second part moves the step
boundaries against the bench's count of cycles. A force early in period 0
copies, and in each of the following periods the bench forces the next copy
while only that switch is pending, with a lag one above the last and the
candidate alternating between 3 and 4. The force is issued so that the bus
accepts it at a chosen ``hclk`` edge between nine and four ``clk`` cycles
before the switch edge. The ``hclk`` edges move against the period from one
period to the next, and each step takes the edge farthest from the accept
times already used, until no gap between them is as long as a ``clk``
cycle. The core cycle in which a force arrives only grows with its accept
time, one cycle for each ``clk`` period, so the forces reach the core in
every cycle of a window that includes the switch cycle for any crossing
latency of four to nine cycles. After each switch ``STATUS`` must show the
old copy active and the forced one pending with nothing held, ``HANDOFFS``
one more copy and switch, ``TARGET`` the forced request and the inactive
half the forced copy. The last forced copy must switch in at the next
period. The part takes six to nine steps, depending on the phase of the
clocks, and adds at most eleven periods, about 180,000 cycles.

Clip ECO revision
-----------------

The directed runs set ``in_clip`` on one sample in sixteen, but the engine
cancels there only in parts of ``handoff`` whose outputs are not compared.
The model's case ``clip`` therefore drives clipped samples while the engine
cancels: one sample in twelve at random, every sample of antenna 2 in the
second of two bursts, and a blocker that saturates antenna 5 (the front end
flags those samples itself). Weights of antennas 2 and 6 are read back after
each burst, and a short burst without flags follows the last reads. The case
has two sets of expectations, because the outputs and the weights read back
differ between the revisions:

================= ==================================== ==========================
file              revision                             written by
================= ==================================== ==========================
expect.hex        base: flags reach ``out_clip`` only  ``make vectors``
expect_eco.hex    ECO: clipped samples do not update   ``make vectors``
ops_eco.hex       ECO: the weight reads                ``make vectors``
================= ==================================== ==========================

The generator checks the base expectations against a run of the same stream
with every flag cleared, which must differ in the clip bit alone. For the ECO
revision it checks that an update of any one of the 419 accepted clipped
samples would change a later output of that antenna, so a comparison of every
output bit for bit shows that exactly the clipped samples leave their weights
unchanged. Skipping an unflagged sample's update shows for 2,365 of 2,373 of
them. The weights of antenna 2 read back the same after the second burst in
the ECO revision and differ in the base.

The base plays ``clip`` with ``make bench-clip``, outside ``make bench``,
because a bench holds at most twelve runs. The ECO bench is the same bench
with the patch ``eco/tb.patch``, under which the player reads
``expect_eco.hex`` and ``ops_eco.hex`` where a case has them. It runs on the
patched RTL with eleven of the base runs and ``clip``. It leaves out
``alternate``, whose detection rule the ECO does not touch.

The patch gates the update copy of e in copies of both ``ric_nlms`` and
``ric_nlms_reference``, and ``make sec-eco`` proves the patched pair
equivalent with the same EQY script as ``make sec`` (the formal verification
tutorial, section Pseudo Case-Study: SEC). The same section suggests a second
proof, that a functional change alters nothing it was not meant to:
``make sec-eco-unclipped`` ties ``smp_clip`` low in both designs and proves the
patched engine equivalent to the unpatched reference. Both run at the
block's TAPS = 3 unless ``SEC_TAPS`` is given, and took about a minute each.
``make sec-eco`` has also passed at TAPS = 4 and 5.
``make sec-eco-selftest`` must see two proofs fail: a copy of the patched
engine that gates only the I component, and the unclipped proof with
``smp_clip`` left free.

On the layout, the ECO netlist is held to the patched RTL by the sign-off
run of signoff/ric_eco.toml (its equivalence and rtl checks, both passing on
the layout of runs/route_fourth.rst), and ``make check-eco`` compares the ECO
database with the base's. ``make signoff`` also runs scan shift through every
chain of the ECO netlist (``make check-scan-eco``), the four-state reset
simulation of the patched RTL (``make reset4-eco``), the floorplan check and
the clock arrivals on the ECO layout.

Make targets
------------

=================================== =================================================
target                              action
=================================== =================================================
``make bench``                      builds the bench with ``rtl/files.f`` and the
                                    models in ``sim/``, runs all twelve runs, prints
                                    each result, wall time and figure, then
                                    ``N passed, N failed``; fails on any failure
``make bench-one TEST=name``        one run, with optional ``PLUSARGS``
``make bench-selftest``             plays ``small_error`` from copies with one
                                    flipped expected output bit and one flipped read
                                    expectation; passes only when each run fails at
                                    the flipped place
``make bench-copy-selftest``        runs ``handoff`` on a copy of the RTL in which
                                    candidate 6's even macro takes the address of a
                                    copy of any candidate; passes only when a store
                                    read-back fails
``make bench-clip``                 plays ``clip`` on the base RTL
``make eco-rtl``                    writes the patched RTL, bench and design
                                    description of the ECO revision under
                                    ``build/eco/src``
``make eco-bench``                  builds the ECO bench on the patched RTL and runs
                                    its twelve runs
``make eco-bench-selftest``         plays ``clip`` on the ECO bench with the base's
                                    expectations; passes only when the run fails at
                                    the first cycle where the revisions differ
``make sec-eco``                    proves the patched engine against the patched
                                    reference
``make sec-eco-unclipped``          proves the patched engine against the base
                                    reference with ``smp_clip`` tied low
``make sec-eco-selftest``           runs both proofs on a broken input; passes only
                                    when both fail
=================================== =================================================

Mutants
-------

The sign-off command's mutant check draws single-bit faults in the RTL and
runs every bench run on each. One drawn fault is caught by the third part
of ``handoff`` alone. In ``ric_replica_store`` (line 532) it holds the term
``copy_source == 3'(c)`` of the copy select of candidate 6's even macro at
1, so that macro takes the copy's address whenever a copy of any candidate
reads an even word. The extra reads reach no output. A store write
to that macro in such a cycle, however, lands at the copy's word instead of
its own. While a copy runs this cannot happen, because a store write reads
its entry only while the copy waits for the correlator's slot, and its
write then meets a read of the odd macros. It needs a copy that starts
between the read and the write of one store write, with the first source
word odd, which is the case that the third part sweeps.

============================== =========== ==========================================
build                          ``handoff`` what failed
============================== =========== ==========================================
design                         PASS
design with the fault          FAIL        read-back of the candidate 6 write, in
                                           two of the twelve steps, and the final
                                           read of every store entry
                                           (``make bench-copy-selftest``)
check of the sign-off command  caught      ``test=handoff``; no drawn fault survives
============================== =========== ==========================================

Not covered
-----------

* Wrapping of the ``HANDOFFS`` counters, sweeps of more than one period,
  ``DETECT_HITS`` above 2 and the saturation of the sweep count at 32 in the
  directed runs, which would need many periods. The model's cases cover the
  multi-sweep rules.
* AHB writes that meet a replay, a copy or a history access on the same
  entry. The order is free there, and no run aims a write at that cycle.
* ``DETECT`` writes between the end of a sweep and its decision at other
  cycles. ``handoff`` writes the field at two points of that window: in cycle
  66 of the period, where the tracker starts to read the history, and in step
  271. It does not sweep the write over the history read or the cycles just
  before step 512, and it changes every field only at the later point. The
  design takes the old fields at both points, so the bench's path for a
  decision that uses the new fields has not been run.
* Metastability. Simulation has no delays, so a crossing shows one of its
  orders on each cycle. The sweeps move the reset by whole cycles, and the
  drifting clock phase varies the rest.
* Scan. ``scan_en`` and ``test_mode`` stay 0 and ``scan_out`` is not read. The
  chains have their own shift simulation.
* Unknown values. Verilator has two states, and a separate four-state
  simulation checks that no control output is unknown after reset.
