Amboseli-RIC specification
==========================

Amboseli-RIC cancels remote interference on the uplink of eight
time-interleaved antennas. Atmospheric ducting brings a distant base station's
downlink into our uplink with a delay of up to one period of its reference
sequence. The block captures the sum of the antennas, finds which of eight
known aggressor sequences is present and at what delay, copies that sequence,
aligned to the delay, into a reference buffer, and then fits and subtracts it
on each antenna with a complex NLMS filter. The chip carries eight instances,
one for each group of eight antennas.

The block is one flat level ``ric`` in ASAP7 with 23 SRAM macros. The core
clock ``clk`` runs at 983.04 MHz, eight times the 122.88 Msps antenna rate, so
one instance serves eight antennas with one sample per cycle. Ports and
registers are specified in the interface document; this document is the plan
behind them. Every formula here is bit-exact, and the Python model in
``model/`` implements it.

Time base
---------

A free-running slot counter (0 to 7) names the antenna of each cycle, and the
time index n (11 bits) advances when the slot wraps from 7 to 0. One time step
is eight cycles, and one period of the aggressor sequence is 2,048 steps, or
16,384 cycles. The first sample that the input register takes after the core
reset has slot 0 and n = 0 and lies in period 0. A period counter bit, which
toggles whenever n wraps, selects the capture window.

All timing below is counted in the frame of the input register: cycle t is
the cycle in which the sample that was on ``in_*`` at the previous edge sits in
the input register, and slot(t) and n(t) are the counters' values in that
cycle.

The engine has four states:

=============  ==========================================================
state          meaning
=============  ==========================================================
disabled       ``CTRL.ENABLE`` is 0. Samples pass through unchanged.
waiting        enabled, no valid sample seen since the enable
aligning       the slot counter has been aligned; waiting for a step boundary
running        samples are accepted, cancelled and used for updates
=============  ==========================================================

In the waiting state, the first cycle with a valid sample aligns the time
base: the slot counter takes ``in_ant`` of that sample in that cycle, and n
keeps the value of the cycle before, even where the free-running slot would
have wrapped in that cycle. The counter then counts on from there, so n
advances at the next wrap from 7 to 0. The engine enters the running state at the first cycle
with slot 0 that comes at least eight cycles after the aligning sample. We wait
that long because the loop starts its work on a sample two cycles before the
sample reaches the input register, and every step that begins eight cycles
after the alignment has been predicted with the aligned counter. The waiting state
begins two cycles after the enable bit is set. Clearing ``CTRL.ENABLE`` returns
the engine to the disabled state within four cycles of the write. A
realignment moves the step boundaries, so the results of the replays that run
in the period in which it happens are not defined.

A sample is accepted in cycle t when the engine is running, the sample is
valid and its antenna equals slot(t). A valid sample whose antenna differs from
the slot while the engine is running is passed through uncancelled, does not
update weights, and sets the sticky ``ERRORS.ANTENNA_ORDER`` bit. An invalid
cycle still advances the slot and updates nothing.

Units and data flow
-------------------

========== ========================= ===================================== ==========================
unit       module                    contents                              macros
========== ========================= ===================================== ==========================
capture    ``ric_capture``           antenna sum, scaling, window packing  2 x 256x128 (ping-pong)
correlator ``ric_correlator``,       32 lanes of sign-bit correlation      none
           ``ric_correlator_lane``
tracker    ``ric_peak_tracker``      peaks, sweeps, history, detection     1 x 256x32
store      ``ric_replica_store``     candidate slices, handoff copy,       16 x 256x64 data,
                                     reference feed to the engine          4 x 256x64 ping-pong
engine     ``ric_nlms``              weight loop, error, output            none
registers  ``ric_ahb_bridge``,       AHB-Lite slave, handshake into
           ``ric_registers``         ``clk``, control and status           none
========== ========================= ===================================== ==========================

The time base, the engine state and the input register sit in
``ric_time_base``. Macros sit behind the wrappers ``ric_sram_256x128``,
``ric_sram_256x64`` and ``ric_sram_256x32``, clock gates behind
``ric_clock_gate`` and two-flop synchronizers behind ``ric_synchronizer``.

Capture
~~~~~~~

Capture adds the accepted samples of each time step. For step n,

.. code-block:: text

   S_I(n) = sum of in_i over the accepted samples of step n     (19-bit signed)
   s_I(n) = clamp((S_I(n) + 2^(c-1)) >> c, -127, 127)   for c = CAPTURE_SHIFT > 0
   s_I(n) = clamp(S_I(n), -127, 127)                    for c = 0

and likewise for Q. Shifts are arithmetic, so rounding is half up. The clamp is
symmetric so that a correlator sum can never overflow its 20 bits. A step with
no accepted sample stores zero.

Eight consecutive samples form one 128-bit window word. Word w (0 to 255) of
period p holds steps 8w to 8w + 7, with step 8w + j in bits 16j + 15 to 16j:
I in the low byte and Q in the high byte. The window of period p is written
into macro p mod 2 while macro (p + 1) mod 2 is replayed, so each macro is
written during one period and replayed during the next.

Correlator
~~~~~~~~~~

A replay reads the 2,048 samples of the previous period's window, one per
cycle. A period holds exactly eight replays, back to back. Lane (c, d), for
candidate c = 0 to 7 and lag offset d = 0 to 3, computes in replay j

.. code-block:: text

   L      = (lag_base + 4j + d) mod 2048
   b_c[i] = (sgn(r_c,I[i]), sgn(r_c,Q[i])),  sgn(v) = +1 for v >= 0, else -1
   R_I    = sum over m of  s_I[m] * b_I[(m - L) mod 2048] + s_Q[m] * b_Q[(m - L) mod 2048]
   R_Q    = sum over m of  s_Q[m] * b_I[(m - L) mod 2048] - s_I[m] * b_Q[(m - L) mod 2048]

where r_c[i] is sample i of candidate c in the store. This is the correlation
of the window with the conjugate of the candidate's sign sequence at delay L.
Each sum fits 20 bits signed because every term is at most 254 in magnitude.
The lanes copy their accumulators into result registers at the last sample of
a replay and clear them, and the 32 results drain to the tracker during the
following replay. Replays run 16 cycles behind the period, so that the window
word written in the first step of a period is ready for the last replay of
the period before.

The store sends each candidate's sign bits as one continuous stream, in which
replay J since the reset starts at sample -4J. The lag of each replay is then
applied on the window side: the replay starts at the word that holds the
lag's offset, and each lane delays the signs by the rest of the offset plus
its own d. The next window word is always read ahead, so no replay waits.

The replays of the first period after ``rst_n`` read a window that was never
written, and the tracker ignores them.

Sweeps and detection
~~~~~~~~~~~~~~~~~~~~

A sweep covers the lags ``LAG_START`` to ``LAG_START + 32 * P - 1`` (modulo
2,048) in P periods, where P is ``SWEEP_PERIODS`` (1 to 64). Sweep k, counted
from zero after ``rst_n``, uses periods 1 + kP to kP + P. Period q of the sweep
(q = 0 to P - 1) replays with lag_base = ``LAG_START`` + 32q. ``LAG_START`` and
``SWEEP_PERIODS`` are sampled in the first cycle of a sweep's first period, so
a write takes effect with the next sweep.

For each lane result the tracker computes the magnitude M = ``|R_I| + |R_Q|``
(20 bits unsigned). It keeps, for each candidate, the best magnitude of the
sweep and its lag. Results are taken in the order of the sweep (period, then
replay, then d), the first result starts the best, and a later one replaces it
only when strictly larger.

In cycles 56 to 64 of the period after a sweep the tracker writes each
candidate's best into the history macro, at row k mod 32 and address 8 * row + c, as
{1'b0, lag[10:0], magnitude[19:0]}. It then decides. In the cycle before
that write it takes one copy of ``DETECT_THRESHOLD``, ``DETECT_HITS`` and
``MOVE_HITS``, and the decision, its move rule included, uses only that copy,
so a write of ``DETECT`` applies to all of a decision or to none of it. Only rows written since
``rst_n`` count: a saturating count K of sweeps since reset (0 to 32) limits
the rows to the newest min(K, 32), because the history macro is not cleared.
For each candidate,

.. code-block:: text

   newest      = its entry in the row just written
   hits        = number of counted rows whose magnitude > DETECT_THRESHOLD
                 and whose lag is within one sample of newest.lag (circular)
   qualified   = newest.magnitude > DETECT_THRESHOLD and hits >= DETECT_HITS

The qualified candidate with the largest newest magnitude is detected, the
lowest index winning a tie. The decision of a sweep takes effect in the first
cycle of step 512 of the period that follows the sweep's last period, when
``DETECTION`` is updated and a handoff may start. The drain of the last replay,
the history write and the 256 history reads fit well inside those 4,096
cycles.

Handoff
~~~~~~~

The target is the candidate and lag of the newest handoff request since
``rst_n``. A request is made

* by a detection, when there is no target yet, or the detected candidate
  differs from the target's, or the detected lag is more than one sample from
  the target's lag;
* by a detection at exactly one sample from the target's lag, on the same side,
  in ``MOVE_HITS`` consecutive decisions (0 turns this off);
* by a write of ``FORCE`` with ``GO`` set, whatever the target.

A decision without detection, a detection at the target's lag, or one on the
other side restarts the count of consecutive moves. The move rule exists
because the taps span lag - LEAD to lag + TAPS - 1 - LEAD. A path that drifts
by a sample for good leaves one tap uncovered, while a peak that alternates
between two neighbouring lags must not restart the filter every sweep.

Only one handoff runs at a time. A request that arrives while a copy runs or a
switch is pending is held, and a newer request replaces a held one. A held
request starts its copy eight cycles after the pending switch, and until then
a newer request replaces it. A request in the cycle that the copy starts is
held behind it, and a request in the switch cycle itself counts as arriving
while the switch is pending. A request that arrives
with nothing pending starts its copy in the cycle it arrives. A force and a
decision in the same cycle make one request, the force, because the force is
the newer of the two. The move count restarts at every request.

The copy writes candidate c into the inactive ping-pong half so that entry n
holds r_c[(n - lag + LEAD) mod 2048], with LEAD = floor((TAPS - 1) / 2). Because
even and odd words sit in different macros, each destination word is built
from the previous source word and one new one, read from alternate macros. The
copy reads 513 source words in the slots that the correlator leaves free,
ahead of AHB accesses, and ends within 720 cycles (687 in simulation).

The engine switches halves in the first cycle with slot 0 and n = 0 that comes
at least 1,024 cycles after the copy started. The switch rule is stated from
the start of the copy, not from its end, so the switch time at the ports does
not depend on slot contention, and 1,024 cycles leave more than one step after
the copy's last write. At the switch the active half flips, the
reference-valid bit is set, and ``STATUS`` shows the new candidate and lag.

Examples: a handoff forced at n = 1,900 starts its copy at cycle 15,200 of the
period and switches at the next n = 0, 1,184 cycles later. One forced at
n = 2,000 is 384 cycles from the next n = 0, so it switches one period later.

NLMS engine
~~~~~~~~~~~

For antenna a at step n, with reference taps x[n - k] (k = 0 to TAPS - 1)
from the active half, read circularly within that half so that the taps of
step 0 come from the end of the same half:

.. code-block:: text

   w_hi   = W[a][k] >> 8                                     (18 of 26 bits)
   y_I    = sum over k of w_hi,I * x_I[n-k] - w_hi,Q * x_Q[n-k]
   y_Q    = sum over k of w_hi,I * x_Q[n-k] + w_hi,Q * x_I[n-k]
   e      = clamp(d - ((y + 128) >> 8), -32768, 32767)       (each component)
   p_k    = e * conj(x[n-k]):  p_I = e_I x_I + e_Q x_Q,  p_Q = e_Q x_I - e_I x_Q
   P      = sum over k of x_I[n-k]^2 + x_Q[n-k]^2
   NORM   = 0 for P <= 1, else ceil(log2(P))                 (0 to 18)
   r      = MU_SHIFT + NORM - 16
   delta  = p_k << -r                     for r <= 0
   delta  = (p_k + 2^(r-1)) >> r          for r > 0
   W[a][k] = clamp(W[a][k] + delta, -2^25, 2^25 - 1)

The update normalises the step by the reference power over the taps, so
``MU_SHIFT`` = 0 removes the whole error in one step. Weights hold 26 bits per
component. The filter product uses the upper 18, and the 8 bits below them let
errors well under 128 LSB still move the weights. A delta beyond 27 bits
saturates the sum in any case, so the hardware may clamp it to 27 bits first.

The weights of the eight antennas travel in a ring of eight register stages,
each antenna's weights with its own computation, and come back to the first
stage exactly eight cycles later, when that antenna's next sample arrives.

===== =============================================================== ==========
stage work                                                            budget
===== =============================================================== ==========
L1    w x x partial products, first cross-tap 3:2 level, carry-save   750 ps
L2    remaining compression, carry-propagate add, y                   700 ps
L3    e = d - y, rounding, saturation; output copy and update copy    450 ps
L4    e x conj(x) partial products, carry-save                        650 ps
L5    carry-propagate add of the update products                      600 ps
L6    shift by MU_SHIFT + NORM with rounding                          400 ps
L7    w + delta with saturation                                       500 ps
L8    ring register, clear multiplexer                                100 ps
===== =============================================================== ==========

A sample that sits in the input register in cycle t has its L1 work done in
cycle t - 2 and its error registered at the end of cycle t, and its output
register loads at the end of cycle t + 1. The latency from ``in_*`` to
``out_*`` is therefore three clock edges.

Clears and holds
^^^^^^^^^^^^^^^^

In cycle t with slot s, the weights W[s] are handled in this order:

1. When the engine is not running or the reference-valid bit is clear, W[s]
   is held at zero and the sample passes through.
2. Otherwise, when the half of step n differs from the half that W[s] was
   trained on, W[s] is cleared first. The clear takes effect on each antenna's
   first sample of the new half, valid or not.
3. An accepted sample is then cancelled and updates W[s]. Any other sample
   leaves W[s] as it is and passes through.

Holding the ring from the disable until the engine runs again means that a
front end which restarts on another antenna phase never inherits another
antenna's weights, including on the first samples after the enable.

Output
^^^^^^

``out_valid`` is ``in_valid`` delayed by three edges. A cancelled sample
leaves as e, any other valid sample leaves unchanged, and ``out_ant`` and
``out_clip`` are the sample's own. While ``out_valid`` is low, ``out_i``,
``out_q``, ``out_ant`` and ``out_clip`` are zero.

The clip flag travels with each sample and passes L3, where the update copy of
e is registered. The base revision ignores it. The clip ECO sets the update
copy of e to zero for a sample that carries the flag, which leaves that
antenna's weights unchanged for that step.

Clip-gated update (ECO revision)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both revisions ship. The base revision is built from ``rtl/`` as it stands,
and the ECO revision from copies of it with the patch in ``eco/``. Only the
ECO revision has the following rule. When an accepted sample carries
``in_clip``, it is cancelled and leaves on ``out_*`` exactly as in the base
revision, but it does not update the weights of its antenna. Every other
sample behaves as in the base revision.

================== =============================== ===============================
accepted sample    base revision                   ECO revision
================== =============================== ===============================
``in_clip`` = 0    cancelled, W[a] updated         cancelled, W[a] updated
``in_clip`` = 1    cancelled, W[a] updated         cancelled, W[a] unchanged
================== =============================== ===============================

The rule is applied where the update copy of e is registered in L3. For a
clipped sample that register loads zero for both components, as it does for
a sample that is not accepted. Then p_k = 0 for every tap, delta = 0 for every
r (the rounding term 2^(r-1) is shifted out), and W[a][k] + 0 needs no
saturation, so the 26-bit weights of that antenna stay the same bit for bit.
Only that one update is skipped. The clears and holds above, the other
antennas, capture and detection do not see the flag, and ``out_clip`` still
carries it. No register is added, and the latency stays at three clock edges.

For example, when the front end flags every sample of antenna 2 over a burst,
the ECO revision reads back the same weights of antenna 2 before and after the
burst, while the other antennas keep adapting.

Memories and time slots
-----------------------

Candidate c's sample i is stored in word i >> 2 at lane i mod 4, as 16 bits
{Q, I} at bits 16(i mod 4) + 15 to 16(i mod 4). Even words are in the slice's
even macro at address w >> 1 and odd words in its odd macro. The ping-pong
halves use the same layout for entry n.

Single-port macros are shared by time slot, not by arbitration. In each data
macro the correlator owns one cycle in eight, the copy takes the others while
it runs, and AHB accesses take a free slot and wait at most eight cycles. The
macros have no write mask, so each 32-bit AHB write to the store is a
read-merge-write of its 64-bit entry in two free slots, and every 32-bit write
stands on its own. The ping-pong macros serve the engine's reference reads,
the two words that hold a step's taps being read in slot 0 of the step
before, the copy's writes into the inactive half, and AHB reads.

Resets
------

A reset of one domain clears only that domain, and only control state is
reset. Every flop uses a synchronous reset.

``rst_n`` passes through a two-flop synchronizer in ``clk`` on both edges,
and only the synchronizer's output drives the core's synchronous resets and
the macro controls. The reset acts at every edge from the second edge after
``rst_n`` is first sampled low to the first edge after it is first sampled
high. The first normal edge is therefore the second edge after the one that
first samples ``rst_n`` high, and the input register takes its first sample
there. A fall of ``rst_n`` close to a clock edge therefore
reaches every core flop in the same cycle, so an interrupted read-merge-write
either completes or never writes. The core reset clears the time base, the
engine state, the reference-valid bit, the active half (half 0 becomes
active), the copy, the held request, the target, the sweeps, the sweep count
and every register field. It does not clear the macros. While the core
reset acts the input bus is ignored and ``out_valid`` is low.

``hresetn`` resets the AHB bridge directly, as a synchronous reset timed like
the other AHB inputs. While it is low, ``hreadyout`` is high, ``hresp`` is
OKAY and no transfer is accepted, and the first transfer after its release is
taken.

The bridge sees the core reset through a synchronizer into ``hclk``. While it
sees the core in reset, it answers every access with ERROR. It drops a pending
request when it sees the core reset, and the core side accepts a request only
after it has seen the request line low once since its own reset, so a request
raised before the reset is never executed twice. A store access can outlast
a short ``hresetn``, so the core side never acknowledges a request whose line
fell while it was being served. It finishes the access and then waits for the
next request.

The input register is cleared during the core reset, data included, so that
nothing of a sample taken before the reset reaches the output.

======== =================================== ===========================================
reset    minimum length                       what sets it
======== =================================== ===========================================
rst_n    64 ``clk`` cycles and 8 ``hclk``    synchronizer (2), copy and read-merge-write
         cycles                              drain (16), bridge sees it (3 ``hclk``) and
                                             drops its request
hresetn  8 ``hclk`` cycles and 8 ``clk``     bridge registers and synchronizers (2 +
         cycles                              2), core's handshake sees the request fall
======== =================================== ===========================================

Floorplan and clocking
----------------------

The outline was fixed at RTL freeze from the frozen netlist after scan:
7,879 um2 of cells and 17,205 um2 of macros, 25,084 um2 together. At 52%
starting utilization the core needs 48,238 um2, and four times as long as wide
that is 439.3 x 109.8 um. The height is rounded to 110.16 um (51 times
2.16 um, the common pitch of the rows and the M4 tracks) and the width to
438.048 um (a multiple of 0.432 um, the site and M5 grid). A margin of 2.16 um
on every side gives the die.

========== ===================== ============
outline    size (um)             area (um2)
========== ===================== ============
core       438.048 x 110.16      48,255
die        442.368 x 114.48      50,642
========== ===================== ============

The flow places the core at exactly this size (CORE_WIDTH, CORE_HEIGHT) and
stops when the netlist's starting utilization is more than one point from 52%.
x runs west to east along the long edges. The input bus is on
the south edge and the output bus on the north edge, over the engine zone.
AHB, clocks, resets and scan are on the east short edge.

========== ============= =========================================================
zone       x (um)        contents
========== ============= =========================================================
engine     0 to 130      NLMS engine in the middle band, capture beside it; at the
                         east end the four ping-pong macros in two columns of two,
                         mirrored about one shared pin channel (west column MY,
                         east column R0)
detection  130 to 400    the two window macros, then eight candidate slices, each
                         with one macro on the north edge and one on the south
                         edge and its four lanes between them, mirrored in pairs
                         about shared channels; the history macro at the east end
control    400 to 440    AHB bridge, registers, reset synchronizers, clock entry
========== ============= =========================================================

``clk`` drives every core register and all 23 macros. The bridge is the only
``hclk`` logic.

The ``clk`` tree is built by the flow's own script, not by the tree
builder, so that every register sits below the same number of buffers on
wires of the same length. We build it as an H-tree over the register region
(438 x 110 um), whose upper levels carry the long wires and are cut by
geometry, and whose lower levels are cut by register count.

===== ======= ============================== ============ ======================
level nodes   region                         wire to      buffer
                                             children
===== ======= ============================== ============ ======================
root  1       clock pin, east edge           220 um, one  BUFx24
                                             repeater
1     1       whole register region          110 um       BUFx24
2     2       219 x 110 um halves            55 um        BUFx24
3     4       110 x 110 um                   55 um        BUFx12, sized
4     16      55 x 55 um                     27 um        BUFx12, sized
tap   52      27 x 27 um, one tap for every  up to 15 um  BUFx12, sized
              200 registers                  a leaf
leaf  275     about 22 registers, cut by     inside the   BUFx3 to BUFx16f by
              count within the tap           tap          register count
===== ======= ============================== ============ ======================

Every level below level 2 cuts a region in four. A node stands at the centre
of its region, so the wires of one level are alike, and where the centre
falls on a macro the node moves out across the nearest macro edge. A tap
stands at the centre of its registers. A last region that holds fewer than
half a leaf joins the fullest of its siblings, because its one small leaf
would come early. Wires are estimated on M5 and routed on M4 to M7. No wire
between two tree buffers is longer than 110 um.

The aims on the routed base are a register skew (the spread of all
``clk`` register arrivals) of at most 50 ps at SS and at FF, and a latest
register arrival of at most 450 ps at SS. The flow's estimate after the
tree stage of the first attempt gave 74.6 ps of skew at SS and 55.2 ps at
FF, with a mean arrival of 432 ps at SS and 287 ps at FF
(runs/clock_tree_designed.rst). The run records give the figures of each
build.

The levels are then sized, top down, to the mean of their level: a buffer
whose output comes more than 4 ps after the mean takes the next stronger
size, and one that comes early the next weaker. A tap is judged by the mean
arrival of its registers against that of all ungated registers. The leaves
keep their size, because a leaf's input load moves the tap that feeds it.

Clock gates hang at the depth that brings their registers to the arrival of
the ungated registers. Each gate is an ICGx8DC placed at the centre of its
leaves and drives up to twelve leaves of about 22 registers, or its
registers directly where it has no more than one leaf. It hangs on the
level 4 or tap net within 100 um whose arrival, plus the gate's own delay to
its registers, comes nearest the mean of the ungated registers. The gates'
wires on one net stay within 60 um, since a gate's wire slows every branch
of the net that it hangs on. The choice is made twice, the second time on
the arrivals that the first leaves, and the gate's size then takes up the
last miss as for a tap. The gates' own leaves are one size stronger than
ungated leaves of the same count.

Each SRAM gets a buffer of its own beside the macro edge that carries its
clock pin. The inputs of an SRAM need 50 ps of hold (the macro's typical
view, which every corner reads), against about 10 ps at a register, so each
SRAM is clocked ahead of the registers by a lead that is sized from its
worst input hold slack at FF with the SRAM clocked at the mean, plus 10 ps.
The buffer hangs on the tree net whose arrival gives that lead, and the
input setup at SS with the lead is reported beside it. Where the lead
cannot be given, the hold repair adds buffers on those inputs.

The ``hclk`` tree is built the same way: a root at its pin and one tap over
the bridge's 12 ungated registers, with its three gates hung on the root net.

The scan chains are stitched again along the leaves (see below). The clock
tree and hold figures of each build are in the run records.

Clock routing plan
~~~~~~~~~~~~~~~~~~

Every net of a clock tree above the leaves is routed to a non-default rule,
so that the trunk and the branches that carry one edge to many registers
have less coupling and less resistance than the kit's minimum wire, and a
signal wire keeps its distance from them. The leaves stay on the default
rule, since each meets up to 22 register clock pins on M1 and pin access
there needs the layer's own width and spacing.

========== =============================================== ===================== =========
rule       nets                                            on M4 to M7           layers
========== =============================================== ===================== =========
CLK_5W2S   ``clk`` from the pin to the root buffer, the    twice the spacing;    M4 to M7
           root net and the trunk repeaters' nets, and     on M6 and M7 five
           the nets of levels 1 to 4 (the H-tree)          times the width too
                                                           (M4, M5: 24 nm at
                                                           48 nm; M6, M7:
                                                           160 nm at 64 nm)
CLK_2S     the tap nets, every net that feeds a clock      the width, twice the  M4 to M7
           gate's clock input, the gates' nets above       spacing (M4, M5:
           their leaves, and ``hclk`` from its pin to its  24 nm at 48 nm; M6,
           tap                                             M7: 32 nm at 64 nm)
default    the leaves: every net that reaches a register's the kit's rules       M4 to M7
           clock pin or an SRAM's ``clk``                                        in the
                                                                                 global
                                                                                 route
========== =============================================== ===================== =========

On M1 to M3, where every clock net meets its buffers' pins, both rules keep
the layer's own width and spacing. The rule is set on each net at the end of
the clock tree stage, before the first global route, so that the global and
the detailed route both build the net to it, and no later stage takes it
off. A net is ruled by what it drives, not by its name alone: the walk from
each clock pin through buffers, inverters and clock gates rules every net
that reaches no register or SRAM clock pin, and the names of the trunk and
the H-tree levels choose CLK_5W2S among them. The project's check reads the
same walk on the final layout of each revision and measures each ruled
net's wires: their width on M4 to M7, and their spacing to every other net
that runs beside them.

The trunk and the H-tree were planned at twice the width on M4 to M7. Every
routing layer from M2 to M7 is rectangle-only in the kit's technology file,
and on M4 and M5 the router could not join a 48 nm wire to the 24 nm pads of
the standard vias in rectangles: on the first ruled base its route held 185
markers after eight iterations, 180 of them Rect Only on M4 and M5 of the
trunk rule's nets, and still 118 to 160 after eighteen (runs/release_1_3.rst,
Clock routing rules; the reproducer is
tests/cases/clock_rules/rect_only_repro.tcl). The wider wire is therefore
on M6 and M7 only, and double spacing on all four layers.

Twice the width is not a legal width in this kit. The design rule deck
forbids a wire whose width is an even multiple of the layer's minimum (rules
M4.W.3 to M7.W.3: 48, 96 nm and so on on M4 and M5, 64, 128 nm and so on on
M6 and M7), and the technology file's width table lists 32, 160, 288, 416
and 544 nm on M6 and M7. A release 1.3 build with 64 nm on M6 and M7 failed
sign-off on M6.W.3 at the short M6 pieces whose 64 nm ends the deck measures
(runs/release_1_3.rst, The first clean build). The rule takes 160 nm, five times
the minimum, the first width above it that both the deck and the table
allow. It costs no more tracks than 96 nm would: a wire wider than 33 nm
asks 72 nm of spacing on M6 and M7, so either width keeps two tracks free on
each side. The router's own checker does not read the width table; the
deck's rule catches an even multiple only where it draws a window over it,
so a rule's width is chosen from the table and the deck, not from a clean
route.

Power recovery
--------------

The timing stages leave cells faster than their paths need, above all the
SLVT cells that the last threshold swaps put on paths that were short of
slack before the routed wires were known. Power is taken back in two places,
each on the timing that its stage can trust.

* Before the route, on global-route wires, cells may be sized down and hold
  buffers given back only on paths that keep the pre-route recovery margin,
  65 ps of setup slack at SS. The margin is at least the largest drop of
  setup slack from the global route to the final layout that the run
  records measure over the endpoints within 150 ps: 39.0 ps on the release
  1.2 build and 60.5 ps on the first base of release 1.3. The flow does no
  recovery before the route, since the router's own recovery did not hold a
  margin (runs/release_1_3.rst, Power recovery).
* After the last timing stage, on the extracted wires of the routed layout,
  an SLVT cell takes its LVT twin in place where every path through it keeps
  the recovery margin, 25 ps of setup slack at SS, and hold at SS and FF is
  checked over the whole block. The twin has the same footprint and pins, so
  no wire moves. A slower threshold than LVT is not used, since the flow
  times LVT and SLVT only.

The fan-in of the L3 update error registers (``u_nlms.l3_update_error_*``:
the copy of e, the update enable and the clip flag) is left out of both,
because the metal-only clip change adds its gate there with no cell to
spare. Clock cells, flops, clock gates and spare cells are left out too.
SLVT stays at most 25% of the cells.
