Placement at the real clock
===========================

The block is placed on its designed floorplan at 1017.25 ps (983.04 MHz) and
timed at SS with 5% OCV, 30 ps of setup uncertainty, scan flops and clock
gates in, ideal clocks. ``make place report`` from a clean clone of commit
5206a76, eight threads, 6.5 minutes.

.. image:: placement.png

First trial
-----------

The first placement ran at TAPS = 4 with the first RTL. Its worst path did
not touch the loop::

   clk   endpoints  19569  WNS    -94.2 ps  TNS    -2914.2 ps
   Startpoint: capture_shift[3]$_SDFF_PP0_
   Endpoint: u_capture.scaled_q[3]$_DFFE_PP_

``CAPTURE_SHIFT`` sits in the register file in the control zone at the east
end, and the capture scaler sits beside the engine at the west end, so about
270 ps of the path was wire. Capture now registers the setting and its
rounding constant beside the scaler. The loop's worst stage was L1 at
-30.7 ps, and the engine was rebalanced: L1 clears the registered rows of y
instead of gating the Booth digits and takes one more 3:2 level, and L3
subtracts only the low 16 bits of y and decides saturation from the upper
bits. ``make sec`` proves the rewrite against the reference (sec.rst).
Removing ABC's buffer chains before global placement cut its run time from
511 s to 204 s and its WNS from -115 to -93 ps.

Result at TAPS = 3
------------------

========================== ====================================
figure                     value
========================== ====================================
cells after synthesis      53,801 (SLVT 7.4%)
cells after placement      53,760 (SLVT 2.6%)
core                       437.2 x 110.2 um, utilization 52.0%
clk WNS, TNS (func)        -20.2 ps, -21.7 ps
hclk WNS (func)            +752.2 ps
shift mode                 met (+6,464 ps)
========================== ====================================

Worst slack of each loop stage, in ps, with L3 above the 60 ps that the clip
ECO needs:

==== ===== ===== ===== ===== ===== ===== =====
L1   L2    L3    L4    L5    L6    L7    L8
==== ===== ===== ===== ===== ===== ===== =====
108  187   109   322   181   101   96    410
==== ===== ===== ===== ===== ===== ===== =====

The two failing endpoints are the chip enables of store macros. The path
starts at the time base's n, decodes the correlator's slot and the copy's
turn, and ends on the macro's ``ce_in`` with its 50 ps setup::

   Startpoint: n[5]$_SDFFE_PP0P_
   Endpoint: u_store.g_slice[4].u_even.u_ram
   ...  957.5   data arrival time
        937.2   data required time
        -20.2   slack (VIOLATED)

That is within the 51 ps (5% of the period) allowed before the clock tree.
Registering the macro controls one cycle earlier in the store is the fix if
routing makes it worse. Hold, the clock tree and routing were not run here.

Second placement, after the register read change
-------------------------------------------------

The first routed layout missed setup on the register read path to
``rsp_rdata`` (route_first.rst). A register read now takes its word in one
cycle and answers in the next (commit c103f11). ``make spares
report-5_place`` at commit c0c0bce, eight threads, 4.7 minutes to spare
cells:

========================== ====================================
figure                     value
========================== ====================================
cells after synthesis      54,051 (SLVT 7.6%)
cells after placement      54,465 (SLVT 2.7%)
clk WNS, TNS (func)        +2.8 ps, 0.0 ps
hclk WNS (func)            +683.3 ps
shift mode                 met (+6,520 ps)
========================== ====================================

==== ===== ===== ===== ===== ===== ===== =====
L1   L2    L3    L4    L5    L6    L7    L8
==== ===== ===== ===== ===== ===== ===== =====
94   133   87    323   204   102   114   392
==== ===== ===== ===== ===== ===== ===== =====
