Cancellation algorithm
======================

Each antenna runs a complex NLMS filter of ``TAPS`` taps on the reference
that the handoff copied into the active ping-pong half. The copy is shifted by
LEAD = floor((TAPS - 1) / 2), so the taps cover the delays lag - LEAD to
lag + TAPS - 1 - LEAD and straddle the detected lag. The step is normalised by
the reference power over the taps, and the weights keep 8 bits below the 18
that the filter uses. The specification, section NLMS engine, gives the
arithmetic.

We take the figures below from ``model/evaluate.py``, which feeds synthetic
antenna samples through ``nlms_sample`` of the bit-exact model, so they carry
every rounding and saturation of the hardware. They are taken on a fixed
reference half, without the capture, correlator and handoff around it.

Test signal
-----------

The aggressor's reference is an OFDM-like period of 2,048 samples. Every bin
up to 0.4 of the sample rate on either side of DC carries a random QPSK
symbol (DC itself is left empty), and the time signal is scaled to an rms of 36 and rounded to the 8-bit
I and Q that the replica store holds. The path delays this periodic sequence
by a fractional number of samples (a phase ramp over the bins) and reaches
each of the eight antennas with its own complex gain, of magnitude about 60,
so the interference is about 2,200 LSB rms. Complex noise of 20 LSB rms is
added and the sum is rounded and saturated to 16 bits.

Depth is the interference power at the input over the power of the residual
interference at the output (output minus the added noise), averaged over the
last of three periods and all antennas. The bound is the depth of the best
fixed taps, found by least squares over one period, and "captured" is the
share of the path's power that those taps reproduce. ``MU_SHIFT`` is 2.

Path between two lags
---------------------

A path at 100.5 samples correlates almost equally at lags 100 and 101, so a
detection may settle on either. Because of the LEAD offset both copies cover
the path from both sides. At 3 and 5 taps the two copies are mirror images
around the path and give the same depth. At 4 taps the copy at lag 100 is
centred on the path, while the copy at lag 101 reaches one sample further
after it than before, and the centred copy is 2 dB deeper.

Command ``python3 model/evaluate.py``, seed 101:

==== === ============== ======== ======== =========
TAPS lag delays in taps captured bound dB engine dB
==== === ============== ======== ======== =========
3    100 99 to 101      0.966    14.7     14.2
3    101 100 to 102     0.966    14.7     14.1
4    100 99 to 102      0.988    19.3     18.6
4    101 100 to 103     0.980    17.0     16.4
5    100 98 to 102      0.994    22.4     21.8
5    101 99 to 103      0.994    22.4     21.8
==== === ============== ======== ======== =========

The engine comes within 0.7 dB of the bound in every case. Since either
neighbour is nearly as good as the other, a detection that moves by one
sample does not start a handoff by itself, and a peak that alternates between
the two lags leaves the filter running.

Path that drifts
----------------

A path that moves for good is another matter. With a copy at lag 100 and
4 taps, the taps cover 99 to 102. When the path drifts to 98.6 samples the
peak moves to lag 99, one sample away, and the taps miss the delay at 98.

Command ``python3 model/evaluate.py``, seed 101, ``TAPS`` 4:

=== ============== ======== ======== =========
lag delays in taps captured bound dB engine dB
=== ============== ======== ======== =========
100 99 to 102      0.881    9.2      8.6
99  98 to 101      0.984    17.9     17.3
=== ============== ======== ======== =========

Staying at lag 100 costs almost 9 dB. This is why we let a detection one
sample from the target, on the same side in ``MOVE_HITS`` consecutive
decisions, start a handoff to the new lag.

Weak aggressor
--------------

An aggressor that arrives only a few tens of LSB above the noise still has to
be cancelled, and every error it leaves is well below 128 LSB. The weights
hold 26 bits and the update is shifted by r = ``MU_SHIFT`` + NORM - 16, so
while ``MU_SHIFT`` + NORM is at most 16 every nonzero product moves a weight.
With this reference NORM is about 14.

Here the path is at 60.3 samples with a gain of 1, the copy is at lag 60 with
4 taps, and the noise is 2 LSB rms. No input component exceeds 107 LSB, and
the best fixed taps would leave 3.2 LSB rms.

Command ``python3 model/evaluate.py``, seed 101, ``TAPS`` 4 (residual
interference in LSB over eight antennas):

============ ========= ======== ========= ======== =========
steps        input rms MU 0 rms MU 0 peak MU 2 rms MU 2 peak
============ ========= ======== ========= ======== =========
0 to 31      34.9      12.7     58        19.6     58
32 to 63     36.1      5.2      14        5.6      14
64 to 127    35.6      4.3      11        3.6      9
128 to 255   34.7      4.8      12        3.6      10
256 to 511   38.1      4.6      16        3.5      12
512 to 1023  36.4      4.8      17        3.7      12
1024 to 2047 35.7      4.7      16        3.6      11
2048 to 4095 36.1      4.7      18        3.6      12
============ ========= ======== ========= ======== =========

The residual falls to about 4 LSB rms within 64 steps and stays there, close
to what the fractional delay leaves outside four taps. With ``MU_SHIFT`` 0 the
larger step lets the noise move the weights more, and the residual stays
about 1 LSB higher.

Limits of these figures
-----------------------

Every figure rests on one seed, one reference sequence and a single path. No
desired uplink signal is present, so the misadjustment that a strong desired
signal causes is not shown, and the choice of ``MU_SHIFT`` for the field is
left open. The bench's workload case, with a desired user of 150 LSB rms,
exercises that mix bit-exactly but is not reduced to a depth figure here.
