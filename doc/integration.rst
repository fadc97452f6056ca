Amboseli-RIC integration notes
==============================

The chip carries eight instances of ``ric``, one for each group of eight
antennas of the 64T64R radio. Each instance sits between the front end, on
its south edge, and the uplink receiver, on its north edge. Every instance is
the same hard block, with the same pins and views.

Clocks
------

========= =========== ==========================================================
clock     frequency   notes
========= =========== ==========================================================
clk       983.04 MHz  eight times the 122.88 Msps antenna rate; drives every
                      core register and all 23 macros
hclk      400 MHz     AHB fabric clock, asynchronous to ``clk``
========= =========== ==========================================================

Both clocks enter on the east edge. The block's port timing is stated from
the mean clock arrival at its registers, so the chip's clock tree must balance
``clk`` at the block's pin against the front end's and the receiver's
registers. In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` may be asserted at any time and must stay low for at least 64
``clk`` cycles and 8 ``hclk`` cycles. The block synchronizes both of its
edges. ``hresetn`` must be released synchronously to ``hclk``, as AHB
defines, and must stay low for at least 8 ``hclk`` cycles and 8 ``clk``
cycles. Either reset may be used alone. The SRAM contents survive both, so
the candidate sequences need to be loaded only once after power-up.

Port timing
-----------

========== ============= ============== =========================================
ports      clock         budget          source of the figure
========== ============= ============== =========================================
in_*       clk           410 ps input    front end
out_*      clk           460 ps output   uplink receiver
h* inputs  hclk          1,250 ps        AHB fabric
h* outputs hclk          1,125 ps        AHB fabric
others     own clock     30% of period   scan and test pins
========== ============= ============== =========================================

Every output leaves from a flop. The block assumes a driver of the strength
of BUFx2_ASAP7_75t_L and a load of 10 fF at each pin.

Pins and outline
----------------

The die is 442.368 x 114.48 um (core 438.048 x 110.16 um), fixed at RTL
freeze. The outline is about four times as long as wide. The input bus sits on the
south edge and the output bus on the north edge, both over the western third
of the block. AHB, clocks, resets and scan pins sit on the east short edge.
Signals use M1 to M7. M8 and M9 carry only power, and the power pins are on
M9.

Power
-----

The block has one supply, VDD, and ground, VSS. Static IR drop inside the
block is held to 2% of the supply with the SRAM powers of the specification
(1.5 mW for each 256x64 or 256x32 macro, 2.5 mW for each 256x128 macro). The
chip must feed the M9 pins at their full length, and its own drop adds to the
block's.

Software
--------

After power-up, software loads the eight candidate sequences into the replica
store, sets the capture scaling, the sweep and the detection fields, and sets
``CTRL.ENABLE``. The block then finds the aggressor, copies its reference and
cancels it without further help. The register map is in the interface
document.

Revisions
---------

Two revisions of the block ship, with the same pins, outline and clock tree,
and each with its own set of views. ``ric`` is the base. ``ric_eco`` carries the clip rule of the
specification (section Clip-gated update (ECO revision)): a sample with
``in_clip`` set is cancelled as before, but its antenna's weights are not
updated. The rule waits for the operator's field-trial approval, so the chip
takes whichever revision the trial decides. Software and the register map are
the same for both.

Views
-----

``make views`` writes the hand-off views of the final layout to
build/ric/views/:

=============== ===========================================================
file            contents
=============== ===========================================================
ric.gds         the filled layout, streamed with the platform's layer map
ric.lef         abstract with pins and obstructions on M1 to M7
ric.v           netlist, without fill and tap cells
ric.spef        extracted parasitics, one RC set for every corner
ric.sdc         the ``func`` constraints as the timer read them
ric_SS.lib      timing model at SS
ric_TT.lib      timing model at TT
ric_FF.lib      timing model at FF
=============== ===========================================================

Each timing model is written in an OpenROAD run with only its own corner's
libraries loaded, because with several corners in one run the fast model
takes the slow clock-to-output and hides hold misses at the chip level. The
models are timed without the input driving cell of the block's constraints,
since a model counts that cell into every arc. The SRAMs have only a typical
view, so every model uses it.
