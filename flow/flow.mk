# Implementation flow: synthesis, scan, floorplan, power grid and placement

FLOW_HOME ?= /opt/orfs/flow
TAPS ?= 3
SYNTH_VT ?= L SL
CLOCK_PERIOD ?= 1017
CORE_UTILIZATION ?= 52
CORE_WIDTH ?= 438.048
CORE_HEIGHT ?= 110.16
# Global placement at a target of 0.70 with one site of padding a side,
# which converges (runs/placement_converged.rst, trial G)
PLACE_DENSITY ?= 0.70
PLACE_PAD ?= 1

RIC_RESULTS := $(BUILD)/ric
RIC_REPORTS := $(RIC_RESULTS)/reports
RIC_LOGS := $(RIC_RESULTS)/logs
RIC_ENV := ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) RESULT_DIR=$(RIC_RESULTS) REPORT_DIR=$(RIC_REPORTS) TMPDIR=/tmp
OPENROAD := openroad -no_init -no_splash -exit

# RTL sources: design.json when it exists, else our own ordered list
ifneq ($(wildcard $(ROOT)/design.json),)
RIC_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
RIC_SOURCE_LIST := design.json
else
RIC_SOURCES := $(shell sed -e 's/\#.*//' $(ROOT)/flow/rtl.list)
RIC_SOURCE_LIST := flow/rtl.list
endif

# Settings stamps
# Each is rewritten only when its settings change, so that make reruns the
# stage that reads them and the ones after it.
define ric_stamp
	@mkdir -p $(@D)
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

$(RIC_RESULTS)/synth.settings: ric-force
	$(call ric_stamp,TAPS=$(TAPS) SYNTH_VT=$(SYNTH_VT) CLOCK_PERIOD=$(CLOCK_PERIOD))

$(RIC_RESULTS)/floorplan.settings: ric-force
	$(call ric_stamp,CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT))

$(RIC_RESULTS)/gplace.settings: ric-force
	$(call ric_stamp,PLACE_DENSITY=$(PLACE_DENSITY) PLACE_PAD=$(PLACE_PAD))

.PHONY: ric-force
ric-force:

# Content stamps
# A stage depends on a stamp of its committed inputs' content, not on their
# dates. The stamp is rewritten only when the content differs, so a fresh
# checkout over a kept build folder reruns only the stages whose inputs
# changed. A missing input fails the stamp, and with it the stage.
RIC_INPUTS_1_synth := flow/synth.tcl $(RIC_SOURCES) $(RIC_SOURCE_LIST)
RIC_INPUTS_1_scan := flow/scan.tcl flow/platform.tcl
RIC_INPUTS_2_floorplan := flow/floorplan.tcl flow/platform.tcl
RIC_INPUTS_3_pdn := flow/pdn.tcl flow/platform.tcl
RIC_INPUTS_4_gplace := flow/gplace.tcl flow/platform.tcl constraints/ric.sdc
RIC_INPUTS_5_place := flow/place.tcl flow/platform.tcl constraints/ric.sdc
RIC_INPUTS_5_1_spares := flow/spares.tcl flow/platform.tcl
RIC_INPUTS_5_2_scan := flow/scan_stitch.tcl flow/platform.tcl
RIC_INPUTS_6_1_cts := flow/cts.tcl flow/clock_rules.tcl flow/clock_tree.tcl flow/cts_gates.tcl flow/scan_leaves.tcl flow/corners.tcl flow/platform.tcl \
  constraints/ric.sdc
RIC_INPUTS_6_2_grt := flow/grt.tcl flow/corners.tcl flow/platform.tcl constraints/ric.sdc
RIC_INPUTS_6_3_route := flow/drt.tcl flow/platform.tcl
RIC_INPUTS_6_4_eco := flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/held_wires.tcl \
  flow/eco_route_metal_check.tcl flow/corners.tcl flow/platform.tcl \
  constraints/ric.sdc
RIC_INPUTS_6_5_eco := $(RIC_INPUTS_6_4_eco)
RIC_INPUTS_6_6_vt := flow/eco_vt.tcl flow/corners.tcl flow/platform.tcl constraints/ric.sdc
RIC_INPUTS_6_7_recover := flow/recover.tcl flow/corners.tcl flow/platform.tcl constraints/ric.sdc
RIC_INPUTS_6_final := flow/final.tcl flow/platform.tcl
RIC_INPUTS_6_gds := flow/gds.py
RIC_INPUTS_views := flow/views.tcl flow/platform.tcl constraints/ric.sdc

$(RIC_RESULTS)/%.inputs: ric-force
	@mkdir -p $(@D)
	@sha256sum $(RIC_INPUTS_$*) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# Stages
$(RIC_RESULTS)/1_synth.v: $(RIC_RESULTS)/1_synth.inputs $(RIC_RESULTS)/synth.settings
	@mkdir -p $(RIC_LOGS)
	$(RIC_ENV) TAPS=$(TAPS) SYNTH_VT="$(SYNTH_VT)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  yosys -q -l $(RIC_LOGS)/1_synth.log -c flow/synth.tcl

$(RIC_RESULTS)/1_scan.odb: $(RIC_RESULTS)/1_scan.inputs $(RIC_RESULTS)/1_synth.v
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/1_scan.log flow/scan.tcl

$(RIC_RESULTS)/2_floorplan.odb: $(RIC_RESULTS)/2_floorplan.inputs $(RIC_RESULTS)/1_scan.odb $(RIC_RESULTS)/floorplan.settings
	$(RIC_ENV) CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
	  $(OPENROAD) -log $(RIC_LOGS)/2_floorplan.log flow/floorplan.tcl

$(RIC_RESULTS)/3_pdn.odb: $(RIC_RESULTS)/3_pdn.inputs $(RIC_RESULTS)/2_floorplan.odb
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/3_pdn.log flow/pdn.tcl

$(RIC_RESULTS)/4_gplace.odb: $(RIC_RESULTS)/4_gplace.inputs $(RIC_RESULTS)/3_pdn.odb $(RIC_RESULTS)/gplace.settings
	$(RIC_ENV) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_PAD=$(PLACE_PAD) $(OPENROAD) -log $(RIC_LOGS)/4_gplace.log flow/gplace.tcl

$(RIC_RESULTS)/5_place.odb: $(RIC_RESULTS)/5_place.inputs $(RIC_RESULTS)/4_gplace.odb
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/5_place.log flow/place.tcl

.PHONY: synth scan floorplan pdn gplace place
synth: $(RIC_RESULTS)/1_synth.v
scan: $(RIC_RESULTS)/1_scan.odb
floorplan: $(RIC_RESULTS)/2_floorplan.odb
pdn: $(RIC_RESULTS)/3_pdn.odb
gplace: $(RIC_RESULTS)/4_gplace.odb
place: $(RIC_RESULTS)/5_place.odb

# Reports and checks
# report-STAGE times a database at the slow corner in both modes and fails on
# an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or a loose supply pin.
.PHONY: report report-4_gplace report-5_place
report: report-5_place
report-4_gplace report-5_place: report-%: $(RIC_RESULTS)/%.odb flow/report.tcl
	$(RIC_ENV) REPORT_STAGE=$* SIGNOFF_MODE=func $(OPENROAD) -log $(RIC_LOGS)/report_$*_func.log flow/report.tcl
	$(RIC_ENV) REPORT_STAGE=$* SIGNOFF_MODE=shift $(OPENROAD) -log $(RIC_LOGS)/report_$*_shift.log flow/report.tcl

# Floorplan and scan targets on a placed database
# Global placement leaves cells off the rows, so its check holds only the rows
# to the macro keep-outs.
.PHONY: check-floorplan check-floorplan-4_gplace check-floorplan-5_place check-floorplan-6_final check-floorplan-selftest
check-floorplan: check-floorplan-5_place
check-floorplan-4_gplace check-floorplan-5_place check-floorplan-6_final: check-floorplan-%: $(RIC_RESULTS)/%.odb scripts/check_floorplan.py
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_floorplan.py --db $< \
	  --utilization $(CORE_UTILIZATION) $(if $(filter 4_gplace,$*),--global-placement)

# The check must reject a floorplan with known faults, and for those faults.
RIC_SELFTEST_LOG := $(RIC_LOGS)/check_floorplan_selftest.log
check-floorplan-selftest: scripts/check_floorplan.py tests/cases/floorplan/bad_floorplan.def
	@mkdir -p $(RIC_LOGS)
	@if FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_floorplan.py \
	    --def tests/cases/floorplan/bad_floorplan.def --utilization $(CORE_UTILIZATION) > $(RIC_SELFTEST_LOG) 2>&1; then \
	  cat $(RIC_SELFTEST_LOG); echo "check-floorplan-selftest: the bad floorplan passed"; exit 1; \
	fi
	@grep '^FAIL' $(RIC_SELFTEST_LOG)
	@for fault in 'stands in R180' 'faces its pins to the core edge' 'in_i\[0\] is on the north edge' \
	    'clk is on the south edge' 'out_i\[0\] at .* east of the engine zone' 'not scan flops' \
	    'signal routing ends' 'net hsel is routed above M7' 'SLVT share 50.0% is over 25%' 'utilization .* is outside' 'check_floorplan: FAIL'; do \
	  grep -q "$$fault" $(RIC_SELFTEST_LOG) || { echo "check-floorplan-selftest: no failure for '$$fault'"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: PASS, the bad floorplan fails for each of its faults"

# CI: the flow through global placement and its checks
.PHONY: ci-flow
ci-flow: report-4_gplace check-floorplan-4_gplace check-floorplan-selftest

# Sign-off's constraint and tap checks before routing
EARLY_ODB ?= $(RIC_RESULTS)/4_gplace.odb
.PHONY: early
early: $(EARLY_ODB)
	signoff run signoff/ric.toml --early $(EARLY_ODB)

# Back end: scan chains, spares, clock tree, routing, ECO and the final layout
$(RIC_RESULTS)/5_1_spares.odb: $(RIC_RESULTS)/5_1_spares.inputs $(RIC_RESULTS)/5_place.odb
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/5_1_spares.log flow/spares.tcl

$(RIC_RESULTS)/5_2_scan.odb: $(RIC_RESULTS)/5_2_scan.inputs $(RIC_RESULTS)/5_1_spares.odb
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/5_2_scan.log flow/scan_stitch.tcl

$(RIC_RESULTS)/6_1_cts.odb: $(RIC_RESULTS)/6_1_cts.inputs $(RIC_RESULTS)/5_2_scan.odb
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/6_1_cts.log flow/cts.tcl

$(RIC_RESULTS)/6_2_grt.odb: $(RIC_RESULTS)/6_2_grt.inputs $(RIC_RESULTS)/6_1_cts.odb
	@mkdir -p $(RIC_REPORTS)
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/6_2_grt.log flow/grt.tcl

$(RIC_RESULTS)/6_3_route.odb: $(RIC_RESULTS)/6_3_route.inputs $(RIC_RESULTS)/6_2_grt.odb
	@mkdir -p $(RIC_REPORTS)
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/6_3_route.log flow/drt.tcl

# Two rounds of timing ECO, the second on the first one's extracted wires.
# The first splits the slow clock leaves, so that the second repairs hold on
# the split leaves' routed wires. Each round edits and routes globally in
# one session, then routes in detail in sessions of their own
# (flow/eco_route.sh). The detailed route keeps the wires of every net that
# the round did not change, the clock's included, holds the ruled clock
# wires at their rule's spacing, and falls back to routing every signal net
# again when it stops or leaves violations.
# ECO_FULL_ROUTE=1 starts with the full route.
ECO_FULL_ROUTE ?=
$(RIC_RESULTS)/eco.settings: ric-force
	$(call ric_stamp,ECO_FULL_ROUTE=$(ECO_FULL_ROUTE))

$(RIC_RESULTS)/6_4_eco.odb: $(RIC_RESULTS)/6_4_eco.inputs $(RIC_RESULTS)/eco.settings $(RIC_RESULTS)/6_3_route.odb
	$(RIC_ENV) ECO_FROM=6_3_route ECO_TO=6_4_eco ECO_CLOCK_SLEW=55 \
	  $(OPENROAD) -log $(RIC_LOGS)/6_4_eco.log flow/eco.tcl
	$(RIC_ENV) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) ROUTE_SPEF=$(RIC_RESULTS)/6_4_eco.spef flow/eco_route.sh \
	  $(RIC_RESULTS)/6_4_eco_edit.odb $@ $(RIC_REPORTS)/6_4_eco_drc.rpt $(RIC_LOGS)/6_4_eco_route

$(RIC_RESULTS)/6_5_eco.odb: $(RIC_RESULTS)/6_5_eco.inputs $(RIC_RESULTS)/eco.settings $(RIC_RESULTS)/6_4_eco.odb
	$(RIC_ENV) ECO_FROM=6_4_eco ECO_TO=6_5_eco \
	  $(OPENROAD) -log $(RIC_LOGS)/6_5_eco.log flow/eco.tcl
	$(RIC_ENV) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) ROUTE_SPEF=$(RIC_RESULTS)/6_5_eco.spef flow/eco_route.sh \
	  $(RIC_RESULTS)/6_5_eco_edit.odb $@ $(RIC_REPORTS)/6_5_eco_drc.rpt $(RIC_LOGS)/6_5_eco_route

# The last setup misses, by threshold swaps that keep every wire
$(RIC_RESULTS)/6_6_vt.odb: $(RIC_RESULTS)/6_6_vt.inputs $(RIC_RESULTS)/6_5_eco.odb
	$(RIC_ENV) ECO_FROM=6_5_eco ECO_TO=6_6_vt $(OPENROAD) -log $(RIC_LOGS)/6_6_vt.log flow/eco_vt.tcl

# Threshold swap-back after the last timing stage, in place, on paths that
# keep the recovery margin of setup slack at SS (specification, Physical
# design: Power recovery)
RECOVER_MARGIN ?= 25
$(RIC_RESULTS)/recover.settings: ric-force
	$(call ric_stamp,RECOVER_MARGIN=$(RECOVER_MARGIN))

$(RIC_RESULTS)/6_7_recover.odb: $(RIC_RESULTS)/6_7_recover.inputs $(RIC_RESULTS)/recover.settings $(RIC_RESULTS)/6_6_vt.odb
	$(RIC_ENV) ECO_FROM=6_6_vt ECO_TO=6_7_recover RECOVER_MARGIN=$(RECOVER_MARGIN) \
	  $(OPENROAD) -log $(RIC_LOGS)/6_7_recover.log flow/recover.tcl

$(RIC_RESULTS)/6_final.odb: $(RIC_RESULTS)/6_final.inputs $(RIC_RESULTS)/6_7_recover.odb
	$(RIC_ENV) $(OPENROAD) -log $(RIC_LOGS)/6_final.log flow/final.tcl

PYTHON_EXE ?= python3
$(RIC_RESULTS)/6_final.gds: $(RIC_RESULTS)/6_gds.inputs $(RIC_RESULTS)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py --def $(RIC_RESULTS)/6_final.def --out $@ \
	  > $(RIC_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(RIC_LOGS)/6_final_gds.log; exit 1; }

$(RIC_RESULTS)/5_2_scan.v $(RIC_RESULTS)/5_2_scan.chains: $(RIC_RESULTS)/5_2_scan.odb
$(RIC_RESULTS)/6_1_cts.chains: $(RIC_RESULTS)/6_1_cts.odb
$(RIC_RESULTS)/6_final.def $(RIC_RESULTS)/6_final.v: $(RIC_RESULTS)/6_final.odb

.PHONY: spares scan-stitch cts grt route eco recover final
spares: $(RIC_RESULTS)/5_1_spares.odb
scan-stitch: $(RIC_RESULTS)/5_2_scan.odb
cts: $(RIC_RESULTS)/6_1_cts.odb
grt: $(RIC_RESULTS)/6_2_grt.odb
route: $(RIC_RESULTS)/6_3_route.odb
eco: $(RIC_RESULTS)/6_6_vt.odb
recover: $(RIC_RESULTS)/6_7_recover.odb
final: $(RIC_RESULTS)/6_final.odb $(RIC_RESULTS)/6_final.gds

# Hand-off views
# A revision's views come from its final layout. The platform has one
# extraction rule set, the one that the sign-off run uses too, so a single
# extraction gives the SPEF of every corner. Each corner's timing model and
# each mode's constraints are written in a session of their own.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS ?= 2
RIC_INPUTS_views_layout := flow/views_layout.tcl flow/platform.tcl
RIC_INPUTS_views_sdc := flow/views_sdc.tcl flow/platform.tcl constraints/ric.sdc

# view_rules NAME,LAYOUT: the views of one revision, named NAME*, from its
# layout folder
# Every revision keeps the cell name ric in its netlist, LEF, Liberty and
# GDS, so the chip reads the views of one revision only.
define view_rules
$(2)/views.inputs $(2)/views_layout.inputs $(2)/views_sdc.inputs: $(2)/%.inputs: ric-force
	@mkdir -p $$(@D)
	@sha256sum $$(RIC_INPUTS_$$*) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@

$(2)/views/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/views/$(1).lef $(2)/views/$(1).v $(2)/views/$(1)_SS.spef &: $(2)/views_layout.inputs $(2)/6_final.odb
	@mkdir -p $(2)/views $(2)/logs
	ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) RESULT_DIR=$(2) TMPDIR=/tmp VIEW_THREADS=$(VIEW_THREADS) \
	  VIEW_LEF=$(2)/views/$(1).lef VIEW_NETLIST=$(2)/views/$(1).v VIEW_SPEF=$(2)/views/$(1)_SS.spef \
	  $(OPENROAD) -log $(2)/logs/views_layout.log flow/views_layout.tcl

$(2)/views/$(1)_TT.spef $(2)/views/$(1)_FF.spef: $(2)/views/$(1)_SS.spef
	cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib): $(2)/views/$(1)_%.lib: $(2)/views.inputs $(2)/6_final.odb $(2)/views/$(1)_%.spef
	@mkdir -p $(2)/logs
	ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) RESULT_DIR=$(2) TMPDIR=/tmp VIEW_THREADS=$(VIEW_THREADS) \
	  VIEW_CORNER=$$* VIEW_SPEF=$(2)/views/$(1)_$$*.spef VIEW_LIBRARY=$(1)_$$* VIEW_CELL=ric VIEW_OUT=$$@ \
	  $(OPENROAD) -log $(2)/logs/views_$$*.log flow/views.tcl

$(foreach mode,$(VIEW_MODES),$(2)/views/$(1)_$(mode).sdc): $(2)/views/$(1)_%.sdc: $(2)/views_sdc.inputs $(2)/6_final.odb $(2)/views/$(1)_SS.spef
	@mkdir -p $(2)/logs
	ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) RESULT_DIR=$(2) TMPDIR=/tmp VIEW_THREADS=$(VIEW_THREADS) \
	  VIEW_MODE=$$* VIEW_SPEF=$(2)/views/$(1)_SS.spef VIEW_OUT=$$@ \
	  $(OPENROAD) -log $(2)/logs/views_$$*.log flow/views_sdc.tcl

.PHONY: views-$(1)
views-$(1): $(addprefix $(2)/views/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
endef

$(eval $(call view_rules,ric,$(RIC_RESULTS)))

# The clip ECO revision's rules stand at the end of flow/eco_clip.mk.
.PHONY: views
views: views-ric views-ric_eco

# Scan shift through every chain of a netlist, against the order stitched
# along the clock tree
SCAN_NETLIST ?= $(RIC_RESULTS)/6_final.v
.PHONY: check-scan check-scan-selftest
check-scan: $(SCAN_NETLIST) $(RIC_RESULTS)/6_1_cts.chains scripts/check_scan.py
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --chains $(RIC_RESULTS)/6_1_cts.chains

# The check must reject a netlist with known chain faults, and for those faults,
# and accept its clean chain through a spare flop.
SCAN_SELFTEST_LOG := $(RIC_LOGS)/check_scan_selftest.log
check-scan-selftest: scripts/check_scan.py tests/cases/scan/bad_scan.v tests/cases/scan/bad_scan.chains
	@mkdir -p $(RIC_LOGS)
	@if python3 scripts/check_scan.py --netlist tests/cases/scan/bad_scan.v \
	    --chains tests/cases/scan/bad_scan.chains > $(SCAN_SELFTEST_LOG) 2>&1; then \
	  cat $(SCAN_SELFTEST_LOG); echo "check-scan-selftest: the bad chains passed"; exit 1; \
	fi
	@grep '^FAIL' $(SCAN_SELFTEST_LOG)
	@for fault in 'order differs from the record' 'reached cell gate' 'SE of a0 comes from cell tie' \
	    'clocked from port hclk' 'ends on the synchronizer first stage' 'lost is on no chain' \
	    'spare_g1_flop is on no chain' 'spare_flop_0 is on no chain' \
	    'does not leave scan_out\[1\]' 'check_scan: FAIL'; do \
	  grep -q "$$fault" $(SCAN_SELFTEST_LOG) || { echo "check-scan-selftest: no failure for '$$fault'"; exit 1; }; \
	done
	@grep -q '^chain 3: clk, 2 flops, the stream leaves after 2 clocks' $(SCAN_SELFTEST_LOG) \
	  || { echo "check-scan-selftest: the chain through the spare flop does not shift"; exit 1; }
	@if grep -E '^FAIL .*(chain 3|spare_g0_|\bd0\b)' $(SCAN_SELFTEST_LOG); then \
	  echo "check-scan-selftest: the chain through the spare flop failed"; exit 1; \
	fi
	@echo "check-scan-selftest: PASS, the bad chains fail for each of their faults and the spare's chain shifts"

# Sign-off's power figures of the final layout alone, split into clock,
# registers, other logic and SRAMs in its report.json
.PHONY: signoff-power power-split power-split-selftest
signoff-power: $(RIC_RESULTS)/6_final.odb
	signoff run signoff/ric.toml --only power -j 4 --out $(BUILD)/signoff/ric-power
	python3 scripts/power_split.py $(BUILD)/signoff/ric-power

# The same split of a full sign-off run's power, by default the base's
power-split:
	python3 scripts/power_split.py $(SIGNOFF_OUT)

# The split must pass on its good case and stop on a total that does not
# hold the limits' macro powers.
power-split-selftest: scripts/power_split.py
	@mkdir -p $(BUILD)
	python3 scripts/power_split.py tests/cases/power_split/good > /dev/null
	@if python3 scripts/power_split.py tests/cases/power_split/bad_total > $(BUILD)/power_split_bad.log 2>&1; then \
	  echo "power-split-selftest: the bad total passed"; exit 1; fi
	@grep -q "not the limits' macro powers" $(BUILD)/power_split_bad.log \
	  || { cat $(BUILD)/power_split_bad.log; echo "power-split-selftest: no report of the bad total"; exit 1; }
	@echo "power-split-selftest: PASS, the bad total fails"

# Full sign-off of the final layout; it takes hours, so start it in the background.
SIGNOFF_OUT ?= $(BUILD)/signoff/ric
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
.PHONY: signoff-run
signoff-run: $(RIC_RESULTS)/6_final.odb $(RIC_RESULTS)/6_final.gds
	signoff run signoff/ric.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Setup, hold and clock arrivals of a stage at both corners
REPORT_CORNER_STAGES := 6_1_cts 6_3_route 6_4_eco 6_5_eco 6_6_vt 6_7_recover
.PHONY: $(addprefix report-corners-,$(REPORT_CORNER_STAGES))
$(addprefix report-corners-,$(REPORT_CORNER_STAGES)): report-corners-%: $(RIC_RESULTS)/%.odb flow/stage_report.tcl
	$(RIC_ENV) REPORT_STAGE=$* $(OPENROAD) -log $(RIC_LOGS)/report_corners_$*.log flow/stage_report.tcl

# The swap stage must stop when a cell changes size.
.PHONY: eco-vt-selftest
eco-vt-selftest: $(RIC_RESULTS)/6_5_eco.odb flow/eco_vt.tcl tests/cases/eco/bad_vt_swap.tcl
	@mkdir -p $(RIC_LOGS)
	@if $(RIC_ENV) ECO_FROM=6_5_eco ECO_TO=6_6_bad $(OPENROAD) tests/cases/eco/bad_vt_swap.tcl \
	    > $(RIC_LOGS)/eco_vt_selftest.log 2>&1; then \
	  echo "eco-vt-selftest: the resized cell passed"; rm -f $(RIC_RESULTS)/6_6_bad.*; exit 1; \
	fi
	@grep -q 'eco_vt: .* changed size, NAND2x1_ASAP7_75t_L to NAND2x2_ASAP7_75t_L' $(RIC_LOGS)/eco_vt_selftest.log \
	  || { tail -5 $(RIC_LOGS)/eco_vt_selftest.log; echo "eco-vt-selftest: no report of the resized cell"; exit 1; }
	@test ! -f $(RIC_RESULTS)/6_6_bad.odb || { echo "eco-vt-selftest: a database was written"; exit 1; }
	@echo "eco-vt-selftest: PASS, the resized cell stops the stage"

# Clock tree, register clock arrivals and clock-pin slew of a stage
# Each corner is timed in a session of its own, since several loaded corners
# can mix their clock latencies. The reports read the databases as they stand
# in CLOCK_REPORT_RESULTS and build no stage, so that another build folder
# can be read in place.
CLOCK_REPORT_RESULTS ?= $(RIC_RESULTS)
CLOCK_REPORT_STAGES := 6_1_cts 6_2_grt 6_3_route 6_4_eco 6_5_eco 6_6_vt 6_7_recover 6_final
CLOCK_REPORT_THREADS ?= 4
HOLD_REPORT_STAGES ?= 5_2_scan 6_1_cts 6_2_grt 6_3_route 6_4_eco 6_5_eco
CLOCK_REPORT_ENV = ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp SIGNOFF_MODE=func FLOW_THREADS=$(CLOCK_REPORT_THREADS)

.PHONY: $(addprefix clock-report-,$(CLOCK_REPORT_STAGES)) clock-report-hold clock-report-selftest
$(addprefix clock-report-,$(CLOCK_REPORT_STAGES)): clock-report-%: flow/clock_report.tcl
	@mkdir -p $(RIC_REPORTS) $(RIC_LOGS)
	@rm -f $(RIC_REPORTS)/$*_clock_tree.txt $(RIC_REPORTS)/$*_clock_{SS,FF,TT}.{keys,table}
	for corner in SS FF TT; do \
	  $(CLOCK_REPORT_ENV) RESULT_DIR=$(CLOCK_REPORT_RESULTS) REPORT_DIR=$(RIC_REPORTS) REPORT_STAGE=$* REPORT_CORNER=$$corner \
	    $(OPENROAD) -log $(RIC_LOGS)/clock_report_$*_$$corner.log flow/clock_report.tcl || exit 1; \
	done
	{ echo "stage $*"; cat $(RIC_REPORTS)/$*_clock_{SS,FF,TT}.keys; echo; cat $(RIC_REPORTS)/$*_clock_{SS,FF,TT}.table; } \
	  > $(RIC_REPORTS)/$*_clock_tree.txt

clock-report-hold: flow/clock_report.tcl
	@mkdir -p $(RIC_REPORTS) $(RIC_LOGS)
	@rm -f $(RIC_REPORTS)/hold_buffers.{keys,table,txt}
	$(CLOCK_REPORT_ENV) RESULT_DIR=$(CLOCK_REPORT_RESULTS) REPORT_DIR=$(RIC_REPORTS) HOLD_STAGES="$(HOLD_REPORT_STAGES)" \
	  $(OPENROAD) -log $(RIC_LOGS)/clock_report_hold.log flow/clock_report.tcl
	{ echo "stages $(HOLD_REPORT_STAGES)"; cat $(RIC_REPORTS)/hold_buffers.keys; echo; cat $(RIC_REPORTS)/hold_buffers.table; } \
	  > $(RIC_REPORTS)/hold_buffers.txt

# The report must stop on a routed stage without its SPEF, and on a register
# whose clock pin is open. Both cases are made from the clock tree database.
CLOCK_SELFTEST_DIR := $(RIC_RESULTS)/clock_report_selftest
clock-report-selftest: flow/clock_report.tcl tests/cases/clock_report/open_clock_pin.tcl
	@test -f $(CLOCK_REPORT_RESULTS)/6_1_cts.odb || { echo "clock-report-selftest: no $(CLOCK_REPORT_RESULTS)/6_1_cts.odb"; exit 1; }
	@rm -rf $(CLOCK_SELFTEST_DIR)
	@mkdir -p $(CLOCK_SELFTEST_DIR)/no_spef $(CLOCK_SELFTEST_DIR)/open_pin
	ln -s $(CLOCK_REPORT_RESULTS)/6_1_cts.odb $(CLOCK_SELFTEST_DIR)/no_spef/6_3_route.odb
	@if $(CLOCK_REPORT_ENV) RESULT_DIR=$(CLOCK_SELFTEST_DIR)/no_spef REPORT_DIR=$(CLOCK_SELFTEST_DIR)/no_spef \
	    REPORT_STAGE=6_3_route REPORT_CORNER=SS $(OPENROAD) flow/clock_report.tcl > $(CLOCK_SELFTEST_DIR)/no_spef.log 2>&1; then \
	  echo "clock-report-selftest: the stage without a SPEF passed"; exit 1; \
	fi
	@grep 'clock_report: FAIL no SPEF .*/6_3_route.spef for 6_3_route' $(CLOCK_SELFTEST_DIR)/no_spef.log \
	  || { tail -5 $(CLOCK_SELFTEST_DIR)/no_spef.log; echo "clock-report-selftest: no report of the missing SPEF"; exit 1; }
	SELFTEST_FROM=$(CLOCK_REPORT_RESULTS)/6_1_cts.odb SELFTEST_TO=$(CLOCK_SELFTEST_DIR)/open_pin/6_1_cts.odb \
	  $(OPENROAD) -threads $(CLOCK_REPORT_THREADS) tests/cases/clock_report/open_clock_pin.tcl > $(CLOCK_SELFTEST_DIR)/open_pin_case.log 2>&1
	@grep '^open_clock_pin:' $(CLOCK_SELFTEST_DIR)/open_pin_case.log
	@if $(CLOCK_REPORT_ENV) RESULT_DIR=$(CLOCK_SELFTEST_DIR)/open_pin REPORT_DIR=$(CLOCK_SELFTEST_DIR)/open_pin \
	    REPORT_STAGE=6_1_cts REPORT_CORNER=SS $(OPENROAD) flow/clock_report.tcl > $(CLOCK_SELFTEST_DIR)/open_pin.log 2>&1; then \
	  echo "clock-report-selftest: the open clock pin passed"; exit 1; \
	fi
	@grep 'clock_report: FAIL .*/CLK (SDFH.*) has no clock arrival' $(CLOCK_SELFTEST_DIR)/open_pin.log \
	  || { tail -5 $(CLOCK_SELFTEST_DIR)/open_pin.log; echo "clock-report-selftest: no report of the open clock pin"; exit 1; }
	@echo "clock-report-selftest: PASS, the missing SPEF and the open clock pin each stop the report"

# Clock nets routed to their rules (specification, Floorplan and clocking:
# Clock routing plan), measured on the wires of a final layout
CLOCK_RULES_DB ?= $(RIC_RESULTS)/6_final.odb
.PHONY: check-clock-rules check-clock-rules-selftest
check-clock-rules: $(CLOCK_RULES_DB) scripts/check_clock_rules.py
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_clock_rules.py --db $<

# The check must fail a ruled net with a neighbour at minimum spacing, a net
# whose rule was set after its route and a planned net without its rule, and
# pass the good case. The committed cases must match their generator.
CLOCK_RULES_CASES := tests/cases/clock_rules
CLOCK_RULES_SELFTEST_DIR := $(BUILD)/check_clock_rules_selftest
check-clock-rules-selftest: scripts/check_clock_rules.py $(CLOCK_RULES_CASES)/make_clock_rule_cases.py \
    $(CLOCK_RULES_CASES)/good_rules.def $(CLOCK_RULES_CASES)/bad_rules.def
	@rm -rf $(CLOCK_RULES_SELFTEST_DIR)
	@mkdir -p $(CLOCK_RULES_SELFTEST_DIR)
	@python3 $(CLOCK_RULES_CASES)/make_clock_rule_cases.py $(CLOCK_RULES_SELFTEST_DIR)
	@for case in good bad; do \
	  cmp -s $(CLOCK_RULES_SELFTEST_DIR)/$${case}_rules.def $(CLOCK_RULES_CASES)/$${case}_rules.def \
	    || { echo "check-clock-rules-selftest: $(CLOCK_RULES_CASES)/$${case}_rules.def differs from its generator's output"; exit 1; }; \
	done
	@if FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_clock_rules.py --ports clk \
	    --def $(CLOCK_RULES_CASES)/bad_rules.def > $(CLOCK_RULES_SELFTEST_DIR)/bad.log 2>&1; then \
	  cat $(CLOCK_RULES_SELFTEST_DIR)/bad.log; echo "check-clock-rules-selftest: the bad case passed"; exit 1; \
	fi
	@grep '^FAIL' $(CLOCK_RULES_SELFTEST_DIR)/bad.log
	@for fault in 'FAIL clknet_clk_root runs 0.024 um from n_signal on M4 .* its rule asks 0.048 um' \
	    'FAIL clknet_clk_1_0 has 1 segments on M4 to M7 narrower than CLK_5W2S asks' \
	    'FAIL clknet_clk_5_0 is planned on CLK_2S and carries the default rule' '^check_clock_rules: FAIL (3)$$'; do \
	  grep -q "$$fault" $(CLOCK_RULES_SELFTEST_DIR)/bad.log || { echo "check-clock-rules-selftest: no failure for '$$fault'"; exit 1; }; \
	done
	@FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_clock_rules.py --ports clk \
	    --def $(CLOCK_RULES_CASES)/good_rules.def > $(CLOCK_RULES_SELFTEST_DIR)/good.log 2>&1 \
	  || { cat $(CLOCK_RULES_SELFTEST_DIR)/good.log; echo "check-clock-rules-selftest: the good case failed"; exit 1; }
	@grep -q '^check_clock_rules: 4 planned nets, 3 on CLK_5W2S, 1 on CLK_2S' $(CLOCK_RULES_SELFTEST_DIR)/good.log \
	  || { cat $(CLOCK_RULES_SELFTEST_DIR)/good.log; echo "check-clock-rules-selftest: the good case's plan is wrong"; exit 1; }
	@echo "check-clock-rules-selftest: PASS, the bad case fails for each of its faults and the good case passes"

# Drop of setup slack at SS from the global route to the final layout,
# endpoint by endpoint, which bounds any recovery before the route
# (specification, Power recovery)
SLACK_DROP_FROM ?= 6_2_grt
SLACK_DROP_TO ?= 6_7_recover
SLACK_DROP_THREADS ?= 4
.PHONY: slack-drop slack-drop-selftest
slack-drop: $(RIC_RESULTS)/$(SLACK_DROP_FROM).odb $(RIC_RESULTS)/$(SLACK_DROP_TO).odb flow/slack_dump.tcl scripts/slack_drop.py
	@mkdir -p $(RIC_REPORTS) $(RIC_LOGS)
	for stage in $(SLACK_DROP_FROM) $(SLACK_DROP_TO); do \
	  $(RIC_ENV) FLOW_THREADS=$(SLACK_DROP_THREADS) REPORT_STAGE=$$stage SLACK_OUT=$(RIC_REPORTS)/$${stage}_slack.txt \
	    $(OPENROAD) -log $(RIC_LOGS)/slack_dump_$$stage.log flow/slack_dump.tcl || exit 1; \
	done
	python3 scripts/slack_drop.py $(RIC_REPORTS)/$(SLACK_DROP_FROM)_slack.txt $(RIC_REPORTS)/$(SLACK_DROP_TO)_slack.txt

# The drop must be read right from its hand-made case and must stop on a
# line that does not parse.
slack-drop-selftest: scripts/slack_drop.py
	@mkdir -p $(BUILD)
	@python3 scripts/slack_drop.py tests/cases/slack_drop/from.txt tests/cases/slack_drop/to.txt > $(BUILD)/slack_drop_good.log
	@grep -q 'largest 39.0' $(BUILD)/slack_drop_good.log && grep -q '3 within 150 ps' $(BUILD)/slack_drop_good.log \
	  && grep -q '1 of them lost slack, 2 gained' $(BUILD)/slack_drop_good.log \
	  || { cat $(BUILD)/slack_drop_good.log; echo "slack-drop-selftest: wrong figures for the good case"; exit 1; }
	@if python3 scripts/slack_drop.py tests/cases/slack_drop/from.txt tests/cases/slack_drop/bad.txt \
	    > $(BUILD)/slack_drop_bad.log 2>&1; then echo "slack-drop-selftest: the bad case passed"; exit 1; fi
	@grep -q 'line 2 does not parse' $(BUILD)/slack_drop_bad.log \
	  || { cat $(BUILD)/slack_drop_bad.log; echo "slack-drop-selftest: no report of the bad line"; exit 1; }
	@echo "slack-drop-selftest: PASS, the good case gives its figures and the bad line stops the script"

# The base's L3 update error inputs must keep the clip change's 60 ps plus
# what its metal-only gate costs there, as measured on release 1.1. The
# report is that of the last stage that changes a cell, the swap-back.
L3_ECO_MARGIN ?= 60
L3_ECO_LOSS ?= 12
L3_REPORT ?= $(RIC_REPORTS)/6_7_recover_loop.txt
.PHONY: check-l3 check-l3-selftest
check-l3:
	@test -f $(L3_REPORT) || { echo "check-l3: FAIL no report $(L3_REPORT)"; exit 1; }
	@awk -v need=$$(( $(L3_ECO_MARGIN) + $(L3_ECO_LOSS) )) \
	  '/^loop L3 update error inputs/ { found = 1; slack = $$(NF - 1); \
	    printf "check-l3: L3 update error inputs %.1f ps, at least %d ps needed\n", slack, need; \
	    if (slack + 0 < need) bad = 1 } \
	  END { if (!found) { print "check-l3: FAIL no L3 update error line"; exit 1 } \
	    if (bad) { print "check-l3: FAIL"; exit 1 } print "check-l3: PASS" }' $(L3_REPORT)

check-l3-selftest:
	@if $(MAKE) -s check-l3 L3_REPORT=tests/cases/l3/low_margin_loop.txt > /dev/null 2>&1; then \
	  echo "check-l3-selftest: the low margin passed"; exit 1; fi
	@echo "check-l3-selftest: PASS, 65.0 ps fails"
