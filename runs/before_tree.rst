Release 1.0: clock tree, hold buffers and power before the designed tree
=========================================================================

Release 1.1 replaces the ``clk`` tree of release 1.0, which is the stock
tree builder's output with its leaves hung again afterwards (the
specification of release 1.0, Floorplan and clocking). This record holds
the figures that the new tree is judged against.

Signed figures
--------------

These come from the release build of 1.0 (``make signoff`` at 48f8ab8,
runs/release.rst) and the figures that its sign-off runs wrote to
runs/signoff.csv at 17f67f6.

========================== ====================
figure                     release 1.0 (``ric``)
========================== ====================
setup at SS                +7.6 ps
hold at SS, TT, FF         +23.8, +12.0, +6.5 ps
register skew              197.7 ps
port skew                  32.2 ps
clock-pin slew at TT       47.6 ps
hold buffers               2,149
power                      120.1 mW
cell area                  8,444 um2
placed cells               57,712
loop L3 (flow report)      +77.2 ps
========================== ====================

Breakdowns of a rebuild
-----------------------

The breakdowns need a layout, so they come from a rebuild of 17f67f6 with
``make final`` at eight threads, and they are that rebuild's figures. The
rebuild is not the released layout: its synthesis gave 54,051 cells
against the release's 54,028, because at 17f67f6 the netlist depended on
the path of the checkout (the sources were read by absolute path, which
979341c changed). Its final layout reads setup +3.4 ps at SS and hold
+20.8 ps at SS and +7.0 ps at FF. ``make clock-report-6_final`` and
``make clock-report-hold`` (flow/clock_report.tcl) measured it on the
extracted wires of its second ECO round. Its self-test, ``make
clock-report-selftest``, stops the report on a routed stage without its
SPEF and on a register whose clock pin is open, as it must.

Register clock arrivals in ps (latest, rising edge), by the clock gate that
the register is behind:

================================== ====== ============================= =============================
registers                          count  SS min / mean / max           FF min / mean / max
================================== ====== ============================= =============================
ungated                            5,727  449.3 / 483.3 / 541.0         281.9 / 306.7 / 353.1
capture replay gate                128    611.6 / 615.7 / 621.8         391.5 / 395.6 / 400.2
capture word gate                  128    514.2 / 522.7 / 535.3         331.0 / 338.0 / 347.5
correlator result gates, 0 to 7    1,280  438.2 / 478.6 / 541.7         271.1 / 301.3 / 349.5
register file gates (7)            155    455.5 / 495.1 / 502.1         283.4 / 309.8 / 313.6
store tap gate                     96     413.3 / 416.4 / 424.1         262.3 / 265.0 / 270.8
store feed, even and odd gates     181    483.5 / 505.3 / 522.2         304.1 / 318.0 / 325.7
tracker gate                       248    489.4 / 495.3 / 501.0         306.5 / 311.0 / 315.8
all ``clk`` registers              7,943  413.3 / 485.6 / 621.8         262.3 / 307.7 / 400.2
SRAM clock pins                    23     430.0 / 473.6 / 518.2         269.1 / 302.7 / 340.1
all ``hclk`` registers             91     137.2 / 150.7 / 161.1         78.2 / 86.5 / 92.5
================================== ====== ============================= =============================

The p5 and p95 of all ``clk`` registers are 447.7 and 530.8 ps at SS, and
278.6 and 342.3 ps at FF. The register skew of this rebuild is 208.5 ps at
SS and 137.8 ps at FF. The two groups at the ends are the capture replay
gate's registers, whose gate hangs on a late tree net, and the store tap
gate's, whose gate hangs early.

The tree has 941 BUFx12 (23 of them SRAM clock buffers), no inverters and
22 gates, in 15 levels from the port. The sinks sit 11 to 15 buffers deep
(224, 5,942, 1,666, 6 and 128 sinks), on 733 leaf nets of 1 to 20 sinks
(10.9 on average), with 25,085 um of clock wire.

Hold buffers, by the stage that inserted them and the kind of endpoint they
serve (a buffer counts under the first kind among its nearest endpoints):

========== ===== ========== ========== =========== ===========
stage      new   SRAM input register D register SI register SE
========== ===== ========== ========== =========== ===========
clock tree 1,707 714        591        402         0
global     253   39         108        105         1
route
ECO 1      190   28         103        59          0
ECO 2      21    10         6          5           0
total      2,171 791        808        571         1
========== ===== ========== ========== =========== ===========

Most hold buffers serve the SRAM inputs, which need 50 ps of hold, and
short register paths between leaves whose arrivals differ by up to 200 ps.

Power at TT comes from sign-off's own power check (``signoff run
signoff/ric.toml --only power`` on this rebuild), whose activity is a
simulation of the bench's workload on the final netlist:

=============== ========
group           power
=============== ========
clock network   7.07 mW
registers       8.12 mW
other logic     4.59 mW
SRAMs           100.31 mW
total           120.10 mW
=============== ========
