Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
failing case worked through the plan step by step. A second reading of the
plan against the requirements added R13 to R16, the plan of the designed
clock tree of release 1.1 had one review pass of its own, R17 to R21, and so
had the plan of release 1.2's metal-only clip ECO, R22 to R26, and so had the
plan of release 1.3 (a converged placement, ruled clock nets and power
recovery), R27 to R31. The last column names the
test or run in this repository that shows the case, by its bench run name
(``+test=NAME``), model evaluation or flow step.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A path at 100.5 samples peaks equally at lags 100 and 101. With taps
       from the lag to lag + 3, a copy at 101 keeps under half the energy in
       the taps, and a peak that flips between the two lags restarts the
       filter every sweep.
     - The copy is offset by LEAD = floor((TAPS - 1) / 2) so that the taps
       straddle the lag. A handoff starts only for a new candidate, a lag
       that moves by more than one sample, or a force.
     - model evaluation (doc/algorithm.rst, fractional delay at both
       neighbouring lags); bench run ``alternate``
   * - R2
     - medium
     - With x = 64 on four taps, NORM = 14, and an error of 100 gives an
       update of 0.39 of a product LSB, which rounds to zero. Errors under
       128 LSB never move the weights.
     - Weights are 26 bits per component. The product uses the upper 18 and
       the update keeps 8 more fraction bits.
     - model evaluation (weak aggressor below 128 LSB); bench run
       ``small_error``
   * - R3
     - low
     - A clear applied at the ring during cycles 0 to 7 of step 0 hits the
       last antennas of step 2047 and misses the first ones of step 0, and
       the early taps of step 0 still come from the old half.
     - Each sample carries its step and half. The clear and the switch act
       on each antenna's first sample of the new half, and its early taps
       are read from the end of the new half.
     - bench run ``detect`` (every output compared with the model across the
       switch)
   * - R4
     - medium
     - Without a write mask, a low-half write followed by a high-half write
       to another entry merges the wrong halves, a lone high-half write
       commits a stale low half, and a lone low-half write is lost.
     - Every 32-bit store write is a read-merge-write of its 64-bit entry in
       two free slots.
     - bench run ``ahb`` (lone, reversed and interleaved half writes read
       back)
   * - R5
     - medium
     - A handoff forced at n = 2,000 needs about 684 cycles to copy, but the
       engine would switch at n = 0 with 290 of 512 words written.
     - The switch waits for the first n = 0 at least 1,024 cycles after the
       copy started, and the copy ends within 720 cycles.
     - bench run ``forced`` (forces at n = 1,900 and n = 2,000, bit-exact
       across each switch)
   * - R6
     - high
     - With a synchronized bridge reset, a NONSEQ write driven in the first
       ``hclk`` cycle after ``hresetn`` is released is missed while
       ``hreadyout`` is high, and completes OKAY without effect.
     - The bridge resets directly from ``hresetn``, which the fabric releases
       synchronously to ``hclk``, timed under the AHB port budget.
     - bench run ``resets`` (access in the first ``hclk`` cycle after
       ``hresetn``, written and read back)
   * - R7
     - high
     - (a) After a re-enable on another antenna phase the ring keeps its old
       order, so every antenna runs on another antenna's weights. (b) A core
       reset in mid-copy can leave the engine on a half-written half with old
       weights.
     - A reference-valid bit, cleared by ``rst_n`` and set at the first switch
       after a complete copy, passes samples through and holds the ring at
       zero while clear. The ring is also held at zero until the engine runs
       again after an enable (R16).
     - bench runs ``antenna`` and ``reset_core``
   * - R8
     - medium
     - The history macro is not cleared by ``rst_n``. From an all-ones start
       every stale row reads full magnitude, so a detection comes sweeps
       early, and from random starts a false candidate can win.
     - A saturating count of sweeps since ``rst_n`` limits the history rows
       that a decision reads.
     - bench run ``detect`` (first detection after ``rst_n``), repeated from
       random and all-ones starts by gate-level simulation
   * - R9
     - medium
     - The clip ECO makes the patched engine differ from the unpatched
       reference, so the loop proof fails, and gating the weights at L7
       would break the register-by-register sign-off equivalence.
     - The ECO gates the L3 update copy of e, in copies of both the engine
       and its reference, and the pair is proved again. The netlist ECO
       gates the same register's input.
     - ``make sec-eco`` on the patched pair (PASS at TAPS = 3, 4 and 5);
       sign-off equivalence and rtl checks of the ECO revision on its
       layout (PASS, runs/release.rst)
   * - R10
     - medium
     - After uncertainty, setup, clock-to-output and 5% OCV a stage has
       about 813 ps at SS, and 782 ps where a weight flop drives the Booth
       selects, against the 870 ps first assumed.
     - Stage budgets restated at 810 and 780 ps, with L2 held to 700 ps.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       reported per loop stage (runs/); routed slack per loop stage from
       ``make report-corners-6_6_vt`` (runs/release.rst)
   * - R11
     - high
     - The unit estimates sum to 43,500 cells at TAPS = 4, so the size target
       picks TAPS = 5, where L2 must reduce 10 rows in five 3:2 levels.
     - The L1 and L2 split is sized for 10 rows, with the first cross-tap
       3:2 level in L1.
     - cell count at the first synthesis and the TAPS choice (runs/); placed
       slack of L1 and L2 at that TAPS
   * - R12
     - low
     - Four ping-pong macros of 42 um cannot stack in a 110 um core, and a
       second column in R0 would face its pins into the back of the first.
     - Two columns of two, mirrored about one shared channel (west column MY,
       east column R0).
     - floorplan check in CI (scripts/check_floorplan.py); congestion map at
       global route
   * - R13
     - high
     - A handoff to A starts at cycle 2,000 and its switch waits for n = 0.
       A force of B at cycle 16,000 is copied into the same half, so the
       engine switches to a half holding parts of both, then switches back
       to an incomplete half while the tracker takes B as active.
     - One handoff at a time. A request that arrives during a copy or a
       pending switch is held, the newest replacing older ones, and starts
       eight cycles after the switch.
     - bench run ``forced`` (a second force while a switch is pending)
   * - R14
     - high
     - Only the release of ``rst_n`` was synchronized. An assertion close to
       an edge can reset the address-select flop of a read-merge-write but
       not its write enable, so the merged word lands on an unrelated entry
       of the store, which no reset repairs.
     - Both edges of ``rst_n`` pass the two-flop synchronizer, and only its
       output drives resets and macro controls.
     - sign-off crossings (the raw ``rst_n`` reaches only the synchronizer);
       bench run ``reset_core``
   * - R15
     - medium
     - At TAPS = 4 a reference copied at lag 100 covers 99 to 102. A path
       that drifts to 98.6 samples peaks at 99, one sample away, so no
       handoff starts and the taps miss delay 98 for as long as the path
       stays there.
     - A detection at exactly one sample from the target, on the same side,
       in ``MOVE_HITS`` consecutive decisions starts a handoff, while an
       alternating peak does not.
     - model evaluation (doc/algorithm.rst); bench runs ``drift`` and
       ``alternate``
   * - R16
     - medium
     - The ring clear at slot alignment comes after the first three samples
       of a re-enabled engine have used and updated another antenna's
       weights, because the loop starts a sample two cycles before it is
       registered.
     - The ring is held at zero from the disable until the engine runs, and
       the engine runs only from the first step that begins at least eight
       cycles after the aligning sample.
     - bench run ``antenna``
   * - R17
     - high
     - A tree balanced and judged at SS skews again at FF, where hold binds:
       the wire delay of the 440 um trunk stays while the buffers speed up,
       and the SRAMs' 50 ps input hold comes from a typical-only view, so a
       lead sized at SS is too short at FF.
     - Tree figures and the skew aim are given at SS and FF. Each SRAM's
       clock lead is sized from its input hold at FF, and its input setup is
       checked at SS with that lead.
     - the tree stage's lead report, the arrival tables at SS and FF of
       the tree stage and of the routed designed bases, and the SRAM table
       of ``make clock-report-6_final``: each SRAM's worst input hold at FF
       and input setup at SS with its lead (runs/clock_tree_designed.rst,
       runs/release_1_1.rst); the leads still land 20 to 50 ps off what
       they ask
   * - R18
     - high
     - A tree with no early leaf clocks the merged sample bus register near
       the mean, which left 49 correlator endpoints at -50.3 ps on the fifth
       pass, and the copies' netlist change voids every routed tree attempt
       made before it.
     - The bus copies come first. Until they time with a balanced leaf, that
       leaf stays early as listed useful skew.
     - placed correlator slack with the copies and ideal clocks, +20.5 ps,
       and the designed tree built on that netlist with no leaf kept early
       (runs/clock_tree_designed.rst, runs/release_1_1.rst)
   * - R19
     - high
     - A scripted trunk with the builder below it: a gated net gets a tree
       only if it is listed in -clk_nets, gated branches are not balanced,
       and set_clock_latency is ignored, so gated registers miss the depth
       and the slew limit.
     - The whole ``clk`` tree, gates' subtrees included, is built by the
       flow's script, each gate hung at the depth that meets the ungated
       arrival and sized to it; slew and gated arrivals are checked at the
       tree stage.
     - ``make clock-report-6_1_cts``: gated and ungated arrivals and
       clock-pin slew at the tree stage, before global route
       (runs/clock_tree_designed.rst, runs/release_1_1.rst)
   * - R20
     - medium
     - The ECO revision keeps the base's tree, so any miss of the base (port
       skew, the 60 ps L3 margin of the clip gate) is final for it, and a
       designed tree that misses after three attempts leaves no release.
     - L3 of at least 60 ps joins the tree's must-pass list, a trial clip ECO
       runs on the first routed designed base, and release 1.0 stands if the
       designed tree cannot pass.
     - L3 at +89.1 ps on the first routed designed base (flow report), and
       the trial ``make eco-clip`` with ``make check-eco`` on that base,
       which passed (runs/clock_tree_designed.rst); the release build's
       clip ECO and L3 (runs/release_1_1.rst)
   * - R21
     - medium
     - Three routed tree attempts and a clean three-hour ``make signoff``
       exceed an eight-hour session, and a rebuild of 1.0 drifts from the
       released layout.
     - Before-figures come from the release records, with a rebuild's
       breakdowns labelled as such; incremental ECO rounds come first; tree
       variants are compared at the tree and global-route stages; the clean
       run starts with at least four hours of a session left.
     - runs/before_tree.rst, runs/clock_tree_designed.rst (tree attempts
       at the tree and global-route stages), the time per ECO round before
       and after in runs/eco_incremental.rst, and the clean build's time
       per stage in runs/release_1_1.rst
   * - R22
     - high
     - The ECO route falls back to removing every signal wire when the
       incremental route stops, and removes untouched nets with a vertex in a
       pin, 47 SRAM inputs among them. A full route of one edit read +4.9 ps
       of hold at FF against +9.2 ps incremental, and a metal-only change can
       add no buffer to win it back.
     - In metal-only mode there is no full-route fallback and no
       precautionary rip-up, and a DRT-1231 stop adds only the net it names,
       as does a violation that the router's last pass leaves between a
       routed net and a held net without a rule.
       Setup at SS and hold at SS, TT and FF are judged over the whole block.
     - The trial metal-only ECO on the release 1.1 base and the clip ECO on
       the base with spares: nets rerouted, ``make check-eco-wires`` (every
       untouched wire unchanged), whole-block slack at every corner from
       sign-off (runs/release_1_2.rst)
   * - R23
     - high
     - Spares went in after the placement-time stitch, so spare flops joined
       no chain, and the scan check skipped ``spare_*`` flops. A spare flop
       on a gated leaf loads only while its gate is enabled.
     - Groups go in after detailed placement and before the stitch, each
       spare flop on the ungated ``clk`` net. The scan check requires every
       scan flop on a chain, spares included, and its self-test fails with a
       spare left off.
     - ``make check-scan`` on the base with spares (77 spare flops, all on
       chains), ``make check-scan-selftest``, and the clock report with the
       spare flops among the ungated registers (runs/release_1_2.rst)
   * - R24
     - medium
     - A base accepted at 60 ps of L3 leaves the metal-only ECO under 60 ps,
       since the clip gate cost 11.7 ps in release 1.1 with new cells at
       their target points, and fixed spares cost more.
     - The base's L3 on the update error inputs must exceed 60 ps by the
       loss that the trial measures (at least 72 ps by release 1.1's
       figures), and the metal-only ECO runs on the first routed base.
     - The trial's L3 (+83.1 ps on the base, +83.4 ps through the rewired
       gates), ``make check-l3`` on the base with spares, and the flow's
       corner report on its ECO (runs/release_1_2.rst)
   * - R25
     - medium
     - The ECO synthesis maps the changed RTL over nearly every master, and
       the patch maps each new gate one to one onto a spare of the same
       truth table, so an AND3 or a buffer finds no spare and becomes an
       added cell. In release 1.1, 5 of 36 new gates were added cells.
     - The changed cone is mapped onto the kinds that the free cells hold,
       decomposing a gate where its kind runs short, with the truth-table
       match kept as the check.
     - The trial ECO on the release 1.1 base (0 cells added, a buffer built
       from an AND2), and ``frozen`` with ``base_layers`` in the sign-off of
       the clip ECO (runs/release_1_2.rst)
   * - R26
     - medium
     - The trial needs the release 1.1 base's final layout, about 100 minutes
       to rebuild, so trial, new base and ECO fill about six hours before any
       retry, and a base retry pushes the clean build into a third session.
     - The rebuild starts first, with the spare plan and the patch written
       alongside, and the first session ends with the routed new base and its
       ECO, so that the clean build starts the second.
     - The run records with the time of each stage, and the two clean
       ``make signoff`` runs of 93 and 96 minutes (runs/release_1_2.rst, The
       release build)
   * - R27
     - high
     - A recovery stage swaps and downsizes every path above its margin. The
       L3 update error inputs hold +85.2 ps against the 72 ps that ``make
       check-l3`` asks, far above any whole-block margin (setup +9.5 ps), so
       the stage slows the copy of e, the update enable and the clip flag,
       and the metal-only gate, which can add or resize nothing, leaves
       ``ric_eco`` under 60 ps. check-l3 read only the threshold swap
       stage's report, so the loss would show a full base build late.
     - The fan-in of ``u_nlms.l3_update_error_*`` is left out of recovery,
       and check-l3 reads the last stage that changes a cell.
     - ``flow/recover.tcl`` (the fan-in kept, and the stage stops if a kept
       cell changed), ``make check-l3`` on the swap-back stage's report, and
       L3 on the ECO layout (runs/release_1_3.rst, Power recovery, The
       first base and The release build)
   * - R28
     - medium
     - Recovery before the detailed route is judged on global-route wires,
       but release 1.2's base left the detailed route at -57.9 ps setup and
       -13.6 ps hold, closed only by two ECO rounds of sizing and threshold
       swaps and a final SLVT swap. Paths recovered to the margin go
       negative after routing, and the rounds undo the recovery with more
       SLVT.
     - Threshold swap-back runs after the last timing stage, in place on
       extracted wires, with hold at SS and FF checked; downsizing and
       hold-buffer give-back before the route only within a margin at least
       the measured global-route-to-final drop.
     - The slack and SLVT count before and after the swap-back stage, the
       drop from global route to the final layout measured by
       ``scripts/slack_drop.py``, and the trial of the router's own power
       recovery at that margin, which broke it and was left out
       (runs/release_1_3.rst, Power recovery)
   * - R29
     - medium
     - The metal-only route holds untouched wires as plain shapes, so an ECO
       wire can run at minimum spacing beside a ruled clock wire; a check
       that reads only the rule's name on the net passes that, and passes a
       rule set after routing on default-width wires.
     - The scratch session holds ruled wires with their rule's spacing; the
       own check measures each ruled net's width and spacing in both
       revisions, and its self-test fails on a minimum-spaced neighbour and
       on a rule set after routing.
     - ``make check-clock-rules`` on both revisions' final databases and
       ``make check-clock-rules-selftest`` (runs/release_1_3.rst, The first
       base and The release build)
   * - R30
     - medium
     - The underflow came from the global router's incremental update after
       repair. The global route stage now routes again in full, so a ruled
       trial can pass it, but the timing ECO rounds still repair on the
       incremental update (where release 1.1's segmentation faults came
       from), so the base can stop there about 45 minutes into its build.
     - One ruled trial goes through the ECO rounds before the base build; a
       round that stops routes globally in full after its edits before the
       rule is questioned; a router that cannot carry the rule leaves a
       reproducer in tests/ and an open item.
     - The ruled base builds through both ECO rounds and their logs
       (runs/release_1_3.rst, The first base, The first clean build and
       The release build)
   * - R31
     - medium
     - A hard blockage or halo in the channels between macros takes the
       sites that the spare groups (one per channel, legalized with every
       other cell locked), every SRAM's clock buffer and most of the 736
       SRAM-input hold buffers need. Pushed out, spare coverage (29.0 um
       against 30) fails and the SRAM leads and input setup (+5.8 ps worst
       in release 1.1) suffer.
     - Channel blockages stay soft or are lifted after global placement, and
       every placement trial runs the spares stage and ``make
       check-spares``.
     - No blockage was needed; ``make check-spares`` on the spare stage of
       each placement trial taken to the clock tree and on the final base,
       and the clock report's SRAM table (runs/placement_converged.rst,
       runs/release_1_3.rst, The release build)

