Clock tree and hold buffers
===========================

The clock tree stage of the second pass (commit a565b33) inserted 5,428 hold
buffers, about a tenth of the block's cells. We counted them by the pin that
each chain of hold buffers ends on, and by the cell that drives it:

=================================== ========= =========
hold buffers ending on              a565b33   300abc2
=================================== ========= =========
scan input (QN to SI)               4,028     380
SRAM write data                     258       47
other functional pins               1,001     712
  of them after an input port       141       124
total                               5,428     1,263
=================================== ========= =========

Of the shift paths, 2,706 were inside the correlator. The correlator's result
registers sit behind eight clock gates, and the tree builder puts the 25
clock gates on a short tree of their own, apart from the registers::

   cts: u_correlator.g_slice\[2\].u_result_gate.u_icg ... registers 135 ps after the gate
   slow   clk   flops    7911     397.6     441.1     528.4     130.8

so a gated register was clocked about 130 ps before the ungated chain
registers around it. The chains, stitched by location before the tree,
stepped between gated and ungated leaves at random, and each such step
needed several buffers.

Experiments
-----------

Each row is the clock tree stage run again on the placed database of
a565b33 with one change (scratch copies of flow/cts.tcl, 4 threads). Hold
violations are endpoints with negative hold slack at FF right after the
tree, before any repair. Setup is the estimate after repair.

=========================================== ========== ========= ============ =========
change                                      hold viol. setup     hold buffers setup
                                            after tree viol.     after repair after rep.
=========================================== ========== ========= ============ =========
stock tree, chains by location (a565b33)    1,928      110       5,428        \+2.5 ps
chains stitched again by leaf (A)           802        125       1,963        \+2.0 ps
A with -balance_levels                      802        125       not run
A with clusters of 24 within 40 um          703        213       2,242        \+1.6 ps
A with clusters of 30 within 60 um          688        291       not run
A with clusters of 16 within 30 um          840        148       not run
A, gates moved to the mean arrival          1,814      136       not run
A, SRAMs fed one level earlier (M)          495        172       1,381        \+1.1 ps
M, gates moved to their fan-in's arrival    422        169       1,213        \+0.9 ps
flow/cts.tcl at 300abc2 (the last row with  n/a        n/a       1,263        \+2.9 ps
a 60 um limit on the gate's wire)
=========================================== ========== ========= ============ =========

-balance_levels changed nothing, because the gates are on their own tree.
Fixed clusters cut the hold violations a little and cost setup, and the one
that we repaired needed more buffers. Moving every gate to the mean arrival
of all ungated registers put the correlator's result registers 20 to 40 ps
after the chain that feeds them, and their D inputs then missed hold (988
endpoints). Aiming each gate at the registers in its fan-in instead gave the
fewest violations.

The SRAMs' inputs need 50 ps of hold (the macro's Liberty), against about
10 ps at a register, so an SRAM clocked with its neighbours needs two or
three buffers on each write data bit. Feeding each SRAM's clock buffer one
tree level higher clocks it about 30 ps earlier, and the violations at SRAM
pins all but went.

Result and what is left
-----------------------

flow/cts.tcl now moves the gates, feeds the SRAMs one level earlier and
stitches the chains again along the leaves (the specification, Floorplan and
clocking). On the placed database of a565b33 the stage took 4 minutes
instead of 15 and added 1,263 hold buffers instead of 5,428. Estimated
after repair: setup +2.9 ps at SS, hold +7.8 ps at FF.

The aim of no more than 1,000 hold buffers is not met by 263. What remains:

* 380 on shift paths, mostly where the chain of the correlator steps from a
  later leaf to an earlier one (about 700 steps between leaves in ``clk``).
* 124 after input ports, whose hold is set by the registers clocked later
  than the mean arrival that the port budgets count from.
* about 700 on short functional paths between leaves, mostly the
  correlator's sample chain, whose next value passes a NAND and an OA21.

Register clock arrivals at SS after the tree, estimated from placement, for
the ``clk`` registers of the last experiment: 413 to 519 ps (p5 to p95: 448
to 496 ps, mean 469 ps). The aim of 35 ps of register skew is not met
either. The spread comes from the builder's own tree: before any of the
steps above the ungated registers alone spread over 440 to 479 ps (p5 to
p95). The figures of the routed layout are in the record of its run.

The routed build
----------------

The build of runs/route_third.rst (commit 4284836, the netlist with the
RTL's register names, so a placement of its own) put in more than the
experiments:

=================================== =========
hold buffers, clock tree stage      4284836
=================================== =========
scan input (QN to SI)               412
SRAM write data                     165
other functional pins               1,376
  of them after an input port       191
total                               1,953
=================================== =========

The global route stage added 353 and the two timing ECO rounds 151 and 96,
2,553 in all against 6,727 in the second pass. The largest single group is
the capture word: 274 buffers start at its registers and most end on the
window SRAMs' write data, because the word's clock gate now clocks those
registers with their fan-in, later than the SRAMs.

On the routed layout the register clock arrivals spread over 211 ps at SS
(416 to 628 ps), and sign-off's register skew is 198 ps, against 66 ps in the
second pass. Most of it is routing: the timing ECO rounds route the clock
nets again (runs/route_third.rst). Three changes follow from these figures,
and none is in this build:

* keep the clock wires in the timing ECO rounds;
* run the tree builder's clock net repair after the gates and SRAM buffers
  move, since they now hang on long upper tree nets (a wire buffer ahead of
  two leaves added about 90 ps at FF);
* leave a gate early when no register of its own clock feeds it (the
  command gate, whose registers launch the register read path), and feed
  the window SRAMs from the capture word gate's input net.

Fifth pass
----------

The fifth pass (runs/route_fifth.rst) changed the tree stage for the port
registers: late leaves hung again by arrival, a wider gate search, and the
gates of port registers moved by measured arrival. Hold buffers of its
third build (commit fe52a48 for the stage inputs):

=================================== ========= =========
stage                               fourth    fifth
=================================== ========= =========
clock tree                          1,953     1,707
global route                        352       219
first timing ECO round              134       190
second timing ECO round             59        21
=================================== ========= =========

The aim of no more than 1,000 is still missed, and the leaf step did not
aim at the register skew: it leaves early leaves where the builder put
them, since one of them clocks the sample bus register of all 32 lanes and
the correlator's chain paths need that register early (runs/route_fifth.rst,
second build).
