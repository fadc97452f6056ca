First routed layout
===================

The placed block of the placement record was taken on through scan
stitching, spare cells, the clock tree, global and detailed routing, fill and
GDS with the flow's own stages (``make route`` and then ``make final``), eight
threads, on the database of commit 5206a76's placement. The first GDS was
streamed straight from the routed database, before the timing ECO, and judged
by a full sign-off run.

.. image:: layout.png

The picture shows M2 to M7 only (M2 blue, M3 red, M4 green, M5 orange, M6
purple, M7 teal). It is made by ``flow/layout_image.py`` from the GDS.

Stages
------

=========== ======= ============================================================
stage       time    result
=========== ======= ============================================================
scan-stitch 8 s     9 chains of 879 flops on clk, 1 of 91 on hclk
spares      9 s     80 spare gates and 4 free flops beside the L3 update error
cts         4.4 min BUFx12 tree, 23 SRAMs on register leaves, 4,641 hold buffers
grt         12 min  no overflow, 631 mm, 16% of the routing resources in use
route       50 min  0 violations after 8 optimization passes, 15,642 after the first
final       2 min   666,801 fill cells, both supply nets connected
gds         11 s    KLayout stream with the platform's layer map
=========== ======= ============================================================

Timing after each stage, in ps, from ``make report-corners-STAGE`` (SS and
FF, mode ``func``, 5% OCV). The clock tree stage uses placement estimates with
clock wires on M5, the route stage the extracted SPEF.

=========== =========== =========== ========= ========= ===========
stage       SS setup    SS TNS      SS hold   FF setup  FF hold
=========== =========== =========== ========= ========= ===========
cts         +2.5        0           +12.4     +247.4    -3.4
grt         -45.3       -376.6      n/a       n/a       +0.8 (both)
route       -52.6       -607.0      +10.6     +265.7    -0.7
=========== =========== =========== ========= ========= ===========

The global route row is the stage's own log, with both corners in one figure
for hold. Clock arrivals on the routed layout (latest rising edge)::

   corner clock sinks   count    min ps   mean ps    max ps   skew ps
   slow   clk   flops    7911     360.6     414.9     483.0     122.3
   slow   clk   macros     23     425.8     462.8     500.0      74.2
   slow   hclk  flops      91     146.2     157.1     162.5      16.4
   fast   clk   flops    7911     228.9     262.5     313.8      84.9

Sign-off of the first GDS
-------------------------

``signoff run signoff/ric.toml -j 8 --out build/signoff/full -D
layout=build/ric/first`` took 33 minutes. Its verdict and the checks that
failed::

   SIGNOFF FAIL ric (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=50543 core_area_um2=48160 cell_area_um2=8852.1 wire_length_um=5.348e+05 period_ns=1.0172 setup_slack_ns=-0.052599 hold_slack_ns=-0.00074 ...
   FAIL  slack        33 of 36 items passed, 557 s
           fail setup/func/SS: -0.052599 ns (at least 0), hist_addr[1]$_DFF_P_/QN to rsp_rdata[22]$_DFF_P_/D; 42 of 17827 endpoints miss, by 0.607 ns in all
           fail hold/func/FF: -0.00074 ns (at least 0), hist_addr[5]$_DFF_P_/QN to u_store.access_word[4]$_DFFE_PP_/D; 1 of 17744 endpoints miss, by 0.00074 ns in all
   FAIL  clocks       14 of 16 items passed, 1170 s
           fail slew/func/TT: 112.31 ps (at most 60), u_store.sign_address[6]$_DFF_P_/CLK; 28 of 8002 pins over
   FAIL  electrical   11 of 13 items passed, 550 s
           fail slew/func/SS: 6 pins over; worst place6978/A 0.3264 ns (at most 0.32), place8244/A 0.3246 ns (at most 0.32)
   PASS  routing      5 of 5 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 1901 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  grid         7 of 7 items passed, 328 s

Setup and hold agree with the flow's own report to the picosecond. DRC ran on
108 of the die's 540 windows and found markers only in the 16 rules that stock
blocks break too. The ``record`` check wants a row in runs/signoff.csv, which
a run with ``--record`` writes.

The netlist checks (rtl, structure, crossings, equiv) did not run::

   ERROR rtl          0 of 1 items passed, 18 s
           error run: yosys exited with 1: .../layout/final.v:244405: ERROR: Cannot add cell `\scan_input_0'
           because a signal with the same name was already created

The scan stitch named each port buffer and the net that it drives alike
(``scan_input_N``). OpenROAD writes that as a cell and a wire of one name,
which Yosys refuses. The stitch now names them ``scan_in_buffer_N`` and
``scan_chain_N_in`` (commit 569874c).

The clock slew misses are the registers that share a leaf with the SRAMs. Each
SRAM clock pin was joined to the leaf of its nearest register, and on the
north edge that register can be 30 to 45 um away, so some leaves carry three
macro pins at the end of long wires (``clknet_leaf_261_clk_regs`` drives the
even macros of slices 3, 4 and 5). The tree has to give each SRAM a leaf
buffer of its own next to its pin, which needs a new clock tree and route.
The six slew misses of 0.33 ns against 0.32 ns are on placement buffers; the
ECO stage repairs timing only, not slew.

Timing ECO
----------

``make eco`` read the routed database with its SPEF for both corners and
started from the same figures as sign-off (SS setup -52.6 ps, FF hold
-0.7 ps). Repair with those parasitics reported::

       final |       0 |      18 |        1 |      0 |     2 |    +0.0% |    0.607 |    -2114.3 |        0.0 |      0 | u_tracker.count\[5\]$_SDFFE_PP0P_/D
   [INFO RSZ-0032] Inserted 252 hold buffers.
   eco: 622 nets changed

The 622 changed nets lost their wires and were routed again. The first pass
left 894 violations and the second 253, at about 17 minutes a pass with
sign-off sharing the eight cores. The third pass stopped the stage after
48 minutes, on a net that the repair had not touched::

   [ERROR DRT-1231] Pin u_store.copy_lag\[8\]$_DFFE_PP_/D does not have access point
   Error: eco.tcl, 85 DRT-1231

So no ECO database or GDS was written, and the best layout is still the one
streamed from the routed database. The next step is to destroy the wires of
the nets on such pins as well and route again, or to destroy every wire,
keep the guides and route the whole block.

What is open
------------

- The netlist checks, gatesim, power and IR did not run on this layout
  because of the name clash, which the stitch no longer makes.
- Clock-pin slew at TT (28 register pins up to 112 ps against 60 ps) needs a
  leaf buffer for each SRAM.
- The ECO stage stops with DRT-1231, so setup (-52.6 ps at SS) and hold
  (-0.7 ps at FF) are still missed.
- The ECO stage repairs no slew, so six placement buffers stay 7 ps over
  their 320 ps limit at SS.
