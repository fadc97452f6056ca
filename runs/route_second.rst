Second pass to GDS
==================

The first routed layout (route_first.rst) asked for three changes, and all
three went into this pass:

* A register read takes its word in one cycle and answers in the next
  (commit c103f11). The register read select spans the whole block, and it
  held the 32 worst paths of the first layout.
* Each SRAM has a clock buffer of its own next to its clock pin, fed from the
  net that feeds its nearest register's leaf buffer (commit d3f55b6).
* The timing ECO repairs slew as well as timing, and routes again when a pin
  loses its access point (DRT-1231).

The block was rebuilt from synthesis with ``make final`` at eight threads.
The first ECO round's layout was signed off as it stood, and a second round
followed (below). The picture is of the second round's layout.

.. image:: layout.png

Stages
------

=========== ======= ============================================================
stage       time    result
=========== ======= ============================================================
synthesis   4.7 min 54,051 cells to spare cells, SLVT 7.6% (placement.rst)
to spares
cts         15 min  BUFx12 tree, 23 SRAM clock buffers, 5,428 hold buffers
grt         11 min  no overflow, 673 mm, 17% of the routing resources in use
route       40 min  0 violations after the optimization passes
eco         28 min  first round: 6 slew buffers, 4 resized cells, 290 hold
                    buffers, 589 nets routed again, 0 violations
final       3 min   671,600 fill cells, both supply nets connected
=========== ======= ============================================================

Timing after each stage, in ps, from ``make report-corners-STAGE`` (SS and
FF, mode ``func``, 5% OCV), on extracted parasitics from the route stage on:

=========== =========== =========== ========= ========= ===========
stage       SS setup    SS TNS      SS hold   FF setup  FF hold
=========== =========== =========== ========= ========= ===========
cts         +1.5        0           +7.3      n/a       n/a
grt         -14.6       -143.7      n/a       n/a       -0.2 (both)
route       -13.9       -22.9       +8.0      +296.9    -4.7
eco         -22.8       -144.4      +13.3     +296.9    +9.3
=========== =========== =========== ========= ========= ===========

The cts and grt rows are the stages' own figures at their last report, on
estimated wires. The register read change did what it was meant to: no
path to ``rsp_rdata`` is among the misses. Clock arrivals on the routed
layout (latest rising edge)::

   corner clock sinks   count    min ps   mean ps    max ps   skew ps
   slow   clk   flops    7943     395.5     432.6     466.3      70.8
   slow   clk   macros     23     426.9     448.9     479.8      52.9
   slow   hclk  flops      91     154.9     166.6     171.4      16.5
   fast   clk   flops    7943     257.1     276.6     310.8      53.7

Skew at the registers fell from 122 to 71 ps at SS. The SRAMs are clocked
16 ps later than the registers' mean on average.

The first ECO round met setup in its own estimate, on the route stage's
wires, but the 589 nets it routed again came out longer, and the routed
result was worse than before it: 11 endpoints miss by up to 22.8 ps, all
in the copy counter and the correlator accumulators::

   u_store.copy_count[5]$_SDFFE_PP0P_/D   1348.67 1371.49  -22.82 (VIOLATED)
   u_correlator.g_slice[3].g_lane[1].u_lane.accumulator_q[19]$_SDFF_PP0_/D  -10.90 (VIOLATED)

Sign-off of the first ECO round
-------------------------------

``make signoff-run SIGNOFF_FLAGS=--record`` took 20 minutes. Every check
read the final netlist this time::

   SIGNOFF FAIL ric (not signed off): 17 passed; failed: gatesim, equiv, power, ir, parasitics, slack, clocks, electrical, record; open: rtl, structure, crossings
   figures: ... die_area_um2=50642 core_area_um2=48255 cell_area_um2=8792.4 wire_length_um=5.6997e+05 power_mw=120.35 period_ns=1.0172 setup_slack_ns=-0.022824 hold_slack_ns=0.007806 ...
   fail setup/func/SS: -0.022824 ns (at least 0), target_lag[1]$_SDFFE_PP0P_/QN to u_store.copy_count[5]$_SDFFE_PP0P_/D; 11 of 17891 endpoints miss, by 0.1444 ns in all
   fail slew/func/TT: 61.479 ps (at most 60), u_store.odd_stage[0][9]$_DFF_P_/CLK; 8 of 8034 pins over
   fail registers: 28 of 8295 registers' next states differ from the RTL: u_correlator.sign_line[1][30], ...

Most failures were pending rows that no longer failed: gate simulation,
equivalence with the synthesized netlist, power (120 mW), static IR drop
(1.35% against 2%), parasitics, hold (+7.8 ps at FF) and the data slew. The
structure and crossings checks wanted the two unread inputs and the 87
crossings between ``clk`` and ``hclk`` listed, which they now are (commit
e17fd53, both pass with ``--only``).

What remains:

* Setup at SS, -22.8 ps on 11 endpoints, as above.
* Clock-pin slew at TT, 61.5 ps at 8 pins. They sit on two leaves of the
  gated trees whose nets were routed on M2 and M3 only (67.9 um of wire on
  ``clknet_3_2_0_u_store.odd_stage_clock``), so the slew grows from 25 ps at
  the buffer to 65 ps at SS at the far sinks.
* ``rtl`` pairs registers by name, and the names that synthesis gives the
  flops of unpacked arrays differ from the RTL's: ``even_stage[0][8]`` in the
  netlist is ``even_stage[1][0]`` in the RTL, and 48 netlist flops and 34 RTL
  flops have no partner. The registers that they feed then differ. The
  netlist equals the synthesized one (``equiv`` passes) and the testbench
  passes on it (``gatesim``), but that does not prove it against the RTL.
  Synthesis has to keep the RTL's register names.

A full sign-off run of this layout with the updated configuration and
pending list (``signoff run signoff/ric.toml -j 4 --out
build/signoff/round1``, 42 minutes) ended with only the pending items
open::

   SIGNOFF OPEN ric (not signed off): 26 passed; open: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Second ECO round
----------------

The second round starts from the first one's extracted wires. Its first
try repaired in an incremental global route and stopped at once with
RSZ-0074, since the first round's guides miss pins of some nets, so the
round routes the whole block globally first. Its next try split the two
slow clock leaves, repaired 11 setup and 21 hold endpoints (3 resized
cells, 23 hold buffers) and routed the changed nets again. The third
detailed pass stopped with DRT-1231 on a scan input::

   [ERROR DRT-1231] Pin u_correlator.chain\[52\]$_SDFF_PN0_/SI does not have access point

A second routing attempt in the same run, with the wires of that cell and
its neighbours removed, then stuck at 196 violations for 60 passes, so the
round now removes every signal wire after its global route and routes the
block again from the guides (commit a565b33). That took 46 minutes for the
whole stage and ended with 0 violations after seven passes::

   eco: clock leaf clknet_leaf_443_clk_regs keeps 4 sinks, clkbuf_split_0 takes 4
   eco: clock leaf clknet_3_2_0_u_store.odd_stage_clock keeps 4 sinks, clkbuf_split_1 takes 5
   eco: 55 nets changed, 28 cells new or resized, 145 cells beside them, 63954 wires removed

=========== =========== =========== ========= ========= ===========
stage       SS setup    SS TNS      SS hold   FF setup  FF hold
=========== =========== =========== ========= ========= ===========
eco, 1st    -22.8       -144.4      +13.3     +296.9    +9.3
eco, 2nd    -2.5        -2.5        +13.8     +285.0    +8.2
=========== =========== =========== ========= ========= ===========

Clock arrivals are as after the first round (skew 70.8 ps at SS, SRAMs
426.8 to 481.0 ps).

Sign-off of the second round
----------------------------

``make signoff-run SIGNOFF_FLAGS=--record`` on the second round's layout
(commit a565b33) took 26 minutes, and every check passed apart from the two
pending items::

   SIGNOFF OPEN ric (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=50642 core_area_um2=48255 cell_area_um2=8794.5 wire_length_um=5.7001e+05 power_mw=120.36 period_ns=1.0172 setup_slack_ns=-0.002525 hold_slack_ns=0.007719 ...
   fail setup/func/SS: -0.002525 ns (at least 0), hist_addr[0]$_DFF_P_/QN to u_registers.register_word[1]$_SDFFCE_PN0P_/D; 1 of 17891 endpoints miss, by 0.002525 ns in all

========================== ================== ==================
figure                     first round        second round
========================== ================== ==================
setup at SS                -22.8 ps, 11 paths -2.5 ps, 1 path
hold at FF                 +7.8 ps            +7.7 ps
clock-pin slew at TT       61.5 ps, 8 pins    47.0 ps
clock skew                 66.0 ps            66.0 ps
static IR drop             1.35%              1.35%
power                      120.35 mW          120.36 mW
cell area                  8,792.4 um2        8,794.5 um2
wire length                569,968 um         570,006 um
========================== ================== ==================

The one miss is the register read path, from the history window's address
bits through the read select to the new read word, 2.5 ps short after a
full detailed route. The flow's own report at the ECO stage had the same
figure. The ``rtl`` item stands as in the first round. runs/signoff.csv
holds this run's figures.

The project's own checks ran on this layout: the scan shift through all ten
chains (8,034 flops on chains, 4 spare flops), the floorplan check on the
routed database (utilization 54.5% without fill, 2.4% SLVT cells, no wire
above M7), and the four-state reset simulation (439 checks). The scan check
first stopped on the spare flops and the floorplan check on its wire walk,
which had not run on a routed database before; both are fixed (commits
7be08f8 and ce5832f).

The hand-off views were written once, from the first round's layout, with
``flow/views.tcl`` at SS and FF. They were not written again for the
second round.

