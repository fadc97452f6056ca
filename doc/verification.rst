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

In the directed runs the engine never runs with a valid reference, except at
the end of ``handoff``, so every valid sample must leave unchanged. The bench
predicts ``out_*`` from the reset timing of the specification: edge E is a
reset edge when ``rst_n`` was sampled low at edge E - 2, and a sample taken
at edge E appears after edge E + 2 when E, E + 1 and E + 2 are all normal
edges. Every other output, and every output of an invalid sample, is 0. The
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
       and the handoff that a detection starts; then, after a core reset,
       copy alignment in both halves, switch timing, ``STATUS``, ``HANDOFFS``
       and ``TARGET``, held and replaced requests, ``rst_n`` in mid-copy
       followed by a full new copy, weight read-back while the engine runs
       and after a disable
     - R1, R5, R7, R8, R13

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
Every history entry of the four rows is compared. ``DETECT`` is written
before the sweep that it judges ends, because the specification does not say
at which cycle between the end of a sweep and its decision the field is
read. During the first forced copy of the second part, every candidate is
read and written, and each access must still end within the limit of the
protocol checker. The forced copies include candidates 0 and 7, the first
and the last slice.

In the second part entry n of a half must hold sample (n - lag + LEAD) mod
2048 of the candidate, with LEAD = (TAPS - 1) / 2 rounded down and TAPS read
from ``ID``. The bench loads 24 random words, the first and last two among
them, at the same places in all eight candidates, and compares every entry
that they reach.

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
=================================== =================================================

Not covered
-----------

* The clip ECO. ``out_clip`` is checked as a flag that travels with its
  sample, and the ECO revision needs cases of its own.
* Wrapping of the ``HANDOFFS`` counters, sweeps of more than one period,
  ``DETECT_HITS`` above 1 and the saturation of the sweep count at 32 in the
  directed runs, which would need many periods. The model's cases cover the
  multi-sweep rules.
* AHB writes that meet a replay, a copy or a history access on the same
  entry. The order is free there, and no run aims a write at that cycle.
* The cycle at which a decision reads ``DETECT``. The specification leaves it
  open between the end of the sweep and step 512, and no run writes the
  field inside that window.
* Metastability. Simulation has no delays, so a crossing shows one of its
  orders on each cycle. The sweeps move the reset by whole cycles, and the
  drifting clock phase varies the rest.
* Scan. ``scan_en`` and ``test_mode`` stay 0 and ``scan_out`` is not read. The
  chains have their own shift simulation.
* Unknown values. Verilator has two states, and a separate four-state
  simulation checks that no control output is unknown after reset.
