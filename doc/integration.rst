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

On the release 1.3 layout the ``clk`` arrival at the registers, from the
block's pin, has a mean of 430.6 ps at SS, and the registers spread over
398.8 to 479.7 ps at SS and 265.9 to 333.7 ps at FF (runs/release_1_3.rst,
The release build, on the final extracted wires). Both revisions share the
tree.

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

The clip ECO is metal only, so the two revisions share every base layer. A
layer-by-layer comparison of the GDS files of release 1.3 (``make
compare-layers``, runs/release_1_3.rst, The release build) finds 7 of the
43 layers changed, M1 to M4 and the vias V1 to V3, and none outside the
metal stack. A chip that has taped out the base therefore needs new masks for M1 to
M4 and V1 to V3 only to take ``ric_eco``.

A later fix that nobody planned can be taken the same way. The base carries
73 spare groups of ten cells and a tie, placed so that every standard cell
lies within 30 um of one (the specification, Spare cells and late changes),
and ``make eco-clip`` shows the procedure: synthesize the changed RTL, map
its changed cone onto spares and freed gates by function, connect them in
the database, and route the touched nets with every other wire held. The
clip ECO uses only the clip field beside the L3 registers, so all 73 groups
stay free in both revisions. A spare flop is already a sink of the ungated
``clk`` tree and a member of a scan chain, so using one moves no clock sink
and changes no chain.

Views
-----

``make views`` writes the hand-off views of both revisions, each from its own
final layout: build/ric/views/ for the base and build/ric_eco/views/ for the
clip ECO revision. ``make views-ric`` and ``make views-ric_eco`` build one
revision alone. The ECO netlist keeps the top module ``ric``, so the ECO's
files are named ``ric_eco*`` but hold the same cell ``ric`` in the netlist,
the LEF macro, the Liberty cell and the GDS top cell. The chip reads the views
of one revision, and all eight instances take that one.

================= ========================================================= ============
file (base)       contents                                                  corner, mode
================= ========================================================= ============
ric.gds           filled layout, streamed with the platform's layer map     all
ric.lef           abstract of 442.368 x 114.48 um, signal pins on M4 and    all
                  M5, VDD and VSS on M9
ric.v             netlist without fill and tap cells                        all
ric_SS.spef       parasitics of every routed net                            SS
ric_TT.spef       the same parasitics                                       TT
ric_FF.spef       the same parasitics                                       FF
ric_SS.lib        timing model, library ``ric_SS``                          SS, func
ric_TT.lib        timing model, library ``ric_TT``                          TT, func
ric_FF.lib        timing model, library ``ric_FF``                          FF, func
ric_func.sdc      constraints as the timer read them on the final layout    func
ric_shift.sdc     constraints as the timer read them on the final layout    shift
================= ========================================================= ============

The corners are those of the platform's cell libraries (SS at 0.63 V and
100 C, TT at 0.7 V and 25 C, FF at 0.77 V and 0 C). The LEF obstructs every
layer from M1 to M9 over the block's shapes, which leave only a 2.16 um strip
free along the west edge, so no chip wire crosses the block.

ASAP7 has one extraction rule set, the platform's ``rcx_patterns.rules``. The
views extract each layout once with it, so the three SPEF files of a revision
are identical, and the corners differ only in their cell libraries. The
sign-off run extracts with the same rules.

Each timing model is written in an OpenROAD session with only its own
corner's libraries and SPEF loaded, because with several corners in one
session the fast model takes the slow clock-to-output and hides hold misses at
the chip level. The models are timed in functional mode from the constraints
without the input driving cell, since a model counts that cell into every arc,
and with ``scan_en`` left free.
They include the block's own derates. Each has the clock-to-output arcs of
every output, setup and hold arcs of the inputs, and the clock tree's shortest
and longest insertion delays. The arcs count from the clock pin, so they
include the insertion delay. ``rst_n`` has a setup arc only, because its hold
check is false. Because ``scan_en`` is free, the models have its setup and
hold arcs to ``clk``, and those of the scan inputs and outputs. ``test_mode``
and ``htrans[0]`` have no arcs, because neither is read. VDD and VSS appear as inputs without arcs, as OpenROAD
writes them.

Every port meets a flop before any SRAM, so no arc of the models runs through
an SRAM's own timing arcs. The SRAMs have only a typical view, which every
corner reads, and it still sets their pin loads on the clock tree and on the
nets that reach them. The models' SS and FF figures are estimates to that
extent, and so are the block's internal SS and FF paths through the SRAMs.

The constraint files are the block's constraints of each mode as written back
by the timer, with the driving cell. Their port delays refer to the register
nearest the mean clock arrival, which is found at SS on the extracted wires.

The models' sessions time the block without that driving cell, which is the
fastest an input can be driven, so their hold arcs hold for any chip
driver.

Chip integration uses the views as follows:

- The LEF places and routes the block, and the GDS replaces it at stream-out.
  The SRAMs have no layout in the platform and stay empty cells in the GDS.
- The Liberty at SS and FF times the chip's paths to and from the block, with
  the chip's own drivers and loads on the ports.
- The netlist and the SPEF time the block flat in the chip. The ``shift``
  constraints hold ``test_mode`` high and leave ``scan_en`` free, so flat
  timing with them checks the scan enable's paths to every scan flop and
  clock gate as well as the shift and capture paths.
- The netlist is the block's source for chip LVS and gate-level simulation.

``make views`` builds a revision's layout first where it is missing, and
fails when an input script is missing or a session fails. A view is rebuilt
only when its layout, or the content of its scripts and constraints, changes.
