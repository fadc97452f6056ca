Amboseli-RIC interface
======================

This document gives everything that is seen at the block's ports: the port
list, the register and memory map, the AHB-Lite behaviour, resets, and the
outcome wherever two requests meet on one address or resource. The behaviour
behind the ports is in the specification.

Ports
-----

============== ===== ======= =====================================================
port           dir   clock   function
============== ===== ======= =====================================================
clk            in            core clock, 983.04 MHz
rst_n          in    async   core reset, active low
in_valid       in    clk     antenna sample valid
in_i[15:0]     in    clk     sample I, two's complement
in_q[15:0]     in    clk     sample Q, two's complement
in_ant[2:0]    in    clk     antenna index of the sample
in_clip        in    clk     front end's clip flag
out_valid      out   clk     output sample valid
out_i[15:0]    out   clk     cancelled sample I
out_q[15:0]    out   clk     cancelled sample Q
out_ant[2:0]   out   clk     antenna index, as received
out_clip       out   clk     clip flag, as received
hclk           in            AHB fabric clock, 400 MHz, asynchronous to ``clk``
hresetn        in    hclk    AHB reset, active low, released synchronously to ``hclk``
hsel           in    hclk    AHB-Lite slave select
haddr[15:0]    in    hclk    byte address
htrans[1:0]    in    hclk    transfer type
hwrite         in    hclk    write
hsize[2:0]     in    hclk    transfer size; only 3'b010 (32 bits) is served
hwdata[31:0]   in    hclk    write data
hready         in    hclk    previous transfer complete
hreadyout      out   hclk    transfer complete
hresp          out   hclk    1 for ERROR
hrdata[31:0]   out   hclk    read data
scan_en        in            scan shift enable, 0 in function
test_mode      in            scan test mode, 0 in function
scan_in[9:0]   in    clk,    chain inputs: chains 0 to 8 in ``clk``, chain 9 in
                     hclk    ``hclk``
scan_out[9:0]  out   clk,    chain outputs; low until the chains are stitched
                     hclk
============== ===== ======= =====================================================

Every output is driven straight from a flop. All outputs on ``clk`` change
only after the rising edge.

Sample stream
-------------

The front end sends one antenna sample per cycle, antennas in rotation 0 to 7.
A sample leaves exactly three clock edges after it was sampled on ``in_*``:
a sample presented before edge E appears on ``out_*`` after edge E + 2. Gaps
(``in_valid`` low) are allowed anywhere and keep their place in the stream.

============================================ ===================================
condition of the sample                      ``out_i``, ``out_q``
============================================ ===================================
``in_valid`` low                             0, with ``out_ant`` and ``out_clip`` 0
accepted, reference valid                    cancelled sample e
any other valid sample                       ``in_i``, ``in_q`` unchanged
============================================ ===================================

A sample is accepted when the engine is running and its antenna equals the
slot counter (specification, section Time base). With ``CTRL.ENABLE`` low
every sample passes unchanged. While the core reset acts ``out_valid`` is low and
all other outputs on ``clk`` are 0.

Throughput is one sample per cycle with no back-pressure, and the latency is
three cycles whatever the tap count.

Address map
-----------

============== ================= ====== ===================================================
byte address   window            access content
============== ================= ====== ===================================================
0x0000-0x0037  registers         R/W    table below
0x2000-0x23FF  history           R/W    256 x 32 bits, entry a at 0x2000 + 4a
0x4000-0x5FFF  reference halves  R      half h, word w, 32-bit part k at 0x4000 + 0x1000h + 8w + 4k
0x8000-0xFFFF  replica store     R/W    candidate c, word w, part k at 0x8000 + 0x1000c + 8w + 4k
============== ================= ====== ===================================================

Word w (0 to 511) of a candidate or a half holds samples 4w to 4w + 3. Part
k = 0 is bits 31 to 0 (samples 4w and 4w + 1) and part k = 1 is bits 63 to 32
(samples 4w + 2 and 4w + 3). Each sample is 16 bits with I in the low byte and
Q in the high byte, both two's complement.

A history entry holds a candidate's best result of one sweep as
{1'b0, lag[10:0], magnitude[19:0]}, at address 8 * row + candidate. Rows are
used in order 0 to 31 from the core reset. Writing the history is allowed, so
that a test can set a start state; bit 31 is stored and ignored.

Registers
---------

All registers are 32 bits. Fields not listed read 0 and ignore writes.
Writes to read-only registers are ignored and end OKAY.

======= ================ ==== ============ ================================================
offset  register         type reset        fields
======= ================ ==== ============ ================================================
0x00    ID               RO   0x5249_430T  [31:8] 0x524943, [7:0] TAPS
0x04    CTRL             RW   0            [0] ENABLE
0x08    STEP             RW   0x0000_0302  [3:0] MU_SHIFT, [11:8] CAPTURE_SHIFT
0x0C    SWEEP            RW   0            [10:0] LAG_START, [21:16] SWEEP_PERIODS (0 means 64)
0x10    DETECT           RW   0x0C34_0000  [19:0] DETECT_THRESHOLD, [25:20] DETECT_HITS,
                                           [29:26] MOVE_HITS
0x14    FORCE            RW   0            [2:0] CANDIDATE, [26:16] LAG, [31] GO (reads 0)
0x18    STATUS           RO   0            [0] REF_VALID, [1] COPY_BUSY, [2] SWITCH_PENDING,
                                           [3] REQUEST_HELD, [4] RUNNING, [5] ACTIVE_HALF,
                                           [10:8] ACTIVE_CANDIDATE, [26:16] ACTIVE_LAG
0x1C    ERRORS           W1C  0            [0] ANTENNA_ORDER
0x20    DETECTION        RO   0            [31] DETECTED, [30:28] CANDIDATE, [26:16] LAG,
                                           [5:0] SWEEPS (sweeps since reset, up to 32)
0x24    HANDOFFS         RO   0            [15:0] copies started, [31:16] switches made
0x28    TARGET           RO   0            [31] VALID, [30:28] CANDIDATE, [26:16] LAG
0x2C    WEIGHT_SELECT    RW   0            [2:0] ANTENNA, [6:4] TAP
0x30    WEIGHT_I         RO   0            weight real part, 26 bits sign-extended
0x34    WEIGHT_Q         RO   0            weight imaginary part, 26 bits sign-extended
======= ================ ==== ============ ================================================

The reset value of DETECT gives a threshold of 262,144, three hits and three
moves. Both handoff counters wrap.

* ``CTRL.ENABLE`` starts and stops the engine. Clearing it holds the weights
  at zero and passes samples through; setting it waits for the next valid
  sample to align the slot counter.
* ``STEP`` and the detection fields may be written at any time. A decision
  takes one copy of the three detection fields in the cycle before the
  tracker writes its sweep's row into the history, early in the period after
  the sweep, and its hit count, selection and move rule use only that copy.
  A write of ``DETECT`` that lands later applies only to the next decision,
  so it should land before the sweep ends. ``MU_SHIFT``
  takes effect on a sample within eight cycles of the write, and
  ``CAPTURE_SHIFT`` from the time step in which the write lands. The sweep fields take effect when
  the next sweep begins.
* A write of ``FORCE`` with ``GO`` = 1 requests a handoff to that candidate and
  lag. If a decision requests a handoff in the same cycle, the force is the
  newer request.
* ``STATUS.ACTIVE_CANDIDATE`` and ``ACTIVE_LAG`` show the reference in the
  active half; they are valid while ``REF_VALID`` is set. ``COPY_BUSY`` is set
  while a copy runs, ``SWITCH_PENDING`` from the end of the copy until its
  switch, and ``REQUEST_HELD`` from a hold until the held request's copy
  starts.
* ``DETECTION`` is updated at every decision, with ``DETECTED`` = 0 when no
  candidate qualified. ``CANDIDATE`` and ``LAG`` read 0 when ``DETECTED`` is 0.
  ``SWEEPS`` counts the sweeps decided since the core reset.
* ``WEIGHT_I`` and ``WEIGHT_Q`` show W[ANTENNA][TAP] as the ring passed it
  most recently, sampled once per step. Read them while ``in_valid`` is low,
  or with the engine stopped, for a settled value. A TAP of TAPS or more
  reads 0.

AHB-Lite behaviour
------------------

The slave takes a transfer when ``hsel``, ``htrans[1]`` and ``hready`` are all
high. IDLE and BUSY transfers end OKAY with no wait state. Every other
transfer inserts wait states while it crosses into ``clk`` and back, and ends
OKAY, or ERROR with the usual two-cycle response.

A transfer ends with ERROR, and has no effect, when

* ``hsize`` is not 32 bits, in any window;
* the address is outside the four windows, or ``haddr[1:0]`` is not zero;
* it writes the reference halves;
* the bridge sees the core in reset when the transfer starts, or while it
  waits for the core.

Store and history writes wait for a free slot, at most eight cycles for each
macro access, so a transfer takes about 15 ``hclk`` cycles at the most. A
32-bit store write reads the 64-bit entry, replaces its half and writes it
back, so lone, reversed and interleaved half writes all read back as
written.

Where requests meet
-------------------

================================================ =============================================
case                                             outcome
================================================ =============================================
AHB write to a store entry that the correlator   the replay uses the old or the new entry; the
reads in the same replay                         order is free, and the next replay uses the
                                                 new one
AHB write to the candidate that a copy reads     the copy takes the old or the new entry; the
                                                 order is free
AHB read of a reference half during a copy or    returns the entry as it stands; entries ahead
while the engine reads it                        of the copy still hold the old reference
AHB write to a history entry in the cycles       the order is free; a write lands before or
where the tracker writes or reads that row       after the tracker's access, never merged
FORCE while a copy runs or a switch is pending   held, and replaces any request already held
                                                 until that request's copy starts, eight cycles
                                                 after the switch
detection and FORCE in the same cycle            the force is kept as the newer request
write of DETECT between the end of a sweep and   applies to that sweep's decision or only to
its decision                                     the next; the order is free
write to a field while its unit uses it          takes effect as listed under Registers
write whose acknowledge crosses an ``rst_n``     may or may not have taken effect; ends ERROR
assertion
write interrupted by ``hresetn``                 may or may not have taken effect
transfer in the first ``hclk`` cycle after        accepted and served
``hresetn`` is released
transfer while the core is in reset              ERROR
================================================ =============================================

Resets
------

``rst_n`` is asserted asynchronously and may be released at any time. It must
stay low for at least 64 ``clk`` cycles and 8 ``hclk`` cycles. ``hresetn``
must stay low for at least 8 ``hclk`` cycles and 8 ``clk`` cycles, and is
released synchronously to ``hclk``. A reset of one domain clears only that
domain. The macros are never cleared, so candidate sequences loaded before a
core reset are still there after it.
