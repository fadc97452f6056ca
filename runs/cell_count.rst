Cell count and the tap count
============================

The plan sizes the block at about 50,000 cells and lets the tap count of the
engine follow the first synthesis. We synthesized the full RTL at each legal
tap count with the flow's own synthesis (``make synth TAPS=N``: flat, LVT with
SLVT allowed, flops with scan twins), RTL at commit 8d50b7d.

==== ======== ========= ========= ======================
TAPS cells    flops     SLVT      distance from 50,000
==== ======== ========= ========= ======================
3    53,590   8,087     7.4%      +3,590
4    60,778   8,947     7.5%      +10,778
5    67,971   n/a       7.3%      +17,971
==== ======== ========= ========= ======================

The counts exclude nothing: buffers, ties and the 25 clock gates are in, the
23 macros are not. TAPS = 3 comes nearest, so it is the block's setting from
here on. At TAPS = 3 the cells take about 7,200 um2 besides 16,900 um2 of
macros.

The correlator is half again its estimate (18,100 cells against 12,000),
because each of its 64 twenty-bit accumulators maps to about 175 cells. The
engine is 27,800 cells at TAPS = 4 against the plan's 21,000.

LEAD = floor((TAPS - 1) / 2) is 1 at both TAPS = 3 and TAPS = 4, so the copy
alignment does not change. At TAPS = 3 the taps span lag - 1 to lag + 1, so a
path between two samples is covered whichever neighbour the peak picks, and a
path that drifts by a sample for good is followed by the move rule (R15).
The model evaluation in the algorithm notes gives 14.2 dB and 14.1 dB of
cancellation for the two neighbouring lags at TAPS = 3.
