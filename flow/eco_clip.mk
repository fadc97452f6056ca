# Clip ECO: the patched RTL synthesized alone, its changed registers' logic
# patched into the routed base layout, and the check of that layout

ECO_BASE ?= $(RIC_RESULTS)
ECO_RESULTS ?= $(BUILD)/ric_eco
ECO_THREADS ?= 8
# The change is metal only. Its route holds every wire that the patch did not
# touch (flow/eco_route_metal.tcl), and there is no full-route fallback.
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_ENV := ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) RESULT_DIR=$(ECO_RESULTS) REPORT_DIR=$(ECO_RESULTS)/reports TMPDIR=/tmp

# Synthesis of the patched tree with the base's own script and settings
# The patched design description names its files from the repository root,
# and the script reads the description in ROOT, so a copy with absolute paths
# stands in a folder of its own.
ECO_SYNTH_ROOT := $(ECO_RESULTS)/synth_root
$(ECO_SYNTH_ROOT)/design.json: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [os.path.abspath(path) for path in design["files"]]; \
	  design["inc"] = [os.path.abspath(path) for path in design.get("inc", [])]; \
	  print(json.dumps(design, indent=2))' $< > $@

$(ECO_RESULTS)/1_synth.inputs: $(ECO_SYNTH_ROOT)/design.json ric-force
	@sha256sum $< $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<) \
	  flow/synth.tcl > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(ECO_RESULTS)/synth.settings: ric-force
	$(call ric_stamp,TAPS=$(TAPS) SYNTH_VT=$(SYNTH_VT) CLOCK_PERIOD=$(CLOCK_PERIOD))

$(ECO_RESULTS)/1_synth.v: $(ECO_RESULTS)/1_synth.inputs $(ECO_RESULTS)/synth.settings
	@mkdir -p $(ECO_LOGS)
	ROOT=$(ECO_SYNTH_ROOT) FLOW_HOME=$(FLOW_HOME) RESULT_DIR=$(ECO_RESULTS) REPORT_DIR=$(ECO_RESULTS)/reports \
	  TMPDIR=/tmp TAPS=$(TAPS) SYNTH_VT="$(SYNTH_VT)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  yosys -q -l $(ECO_LOGS)/1_synth.log -c flow/synth.tcl

# Netlist patch against the base layout, then the layout stage
$(ECO_RESULTS)/eco_patch.txt: $(ECO_RESULTS)/1_synth.v $(ECO_BASE)/6_final.odb flow/eco_clip_patch.py
	@mkdir -p $(ECO_LOGS)
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit flow/eco_clip_patch.py --db $(ECO_BASE)/6_final.odb \
	  --synth $(ECO_RESULTS)/1_synth.v --out $@ > $(ECO_LOGS)/eco_patch.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_patch.log; exit 1; }
	grep '^eco_clip_patch: [0-9]' $(ECO_LOGS)/eco_patch.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_patch.txt $(ECO_BASE)/6_final.odb flow/eco_clip.tcl \
    flow/eco_clip_finish.tcl flow/eco_route_metal.tcl flow/eco_route_metal_scratch.tcl flow/held_wires.tcl flow/eco_route_metal_check.tcl \
    flow/platform.tcl
	$(ECO_ENV) ECO_BASE=$(ECO_BASE) $(OPENROAD) -log $(ECO_LOGS)/6_edit.log flow/eco_clip.tcl
	$(ECO_ENV) ECO_THREADS=$(ECO_THREADS) ROUTE_IN=$(ECO_RESULTS)/6_edit.odb ROUTE_OUT=$@ \
	  ROUTE_DRC=$(ECO_RESULTS)/reports/6_final_drc.rpt ROUTE_FINISH=$(ROOT)/flow/eco_clip_finish.tcl \
	  ROUTE_SPEF=$(ECO_RESULTS)/6_final.spef ROUTE_SCRATCH=$(ECO_RESULTS)/route \
	  $(OPENROAD) -log $(ECO_LOGS)/6_final_route.log flow/eco_route_metal.tcl
	@grep '^eco_route_metal:' $(ECO_LOGS)/6_final_route.log

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb

# Setup and hold at both corners, and the L3 update error inputs
$(ECO_RESULTS)/reports/6_final_l3.txt: $(ECO_RESULTS)/6_final.spef flow/eco_clip_timing.tcl
	$(ECO_ENV) ECO_THREADS=$(ECO_THREADS) $(OPENROAD) -log $(ECO_LOGS)/6_final_timing.log flow/eco_clip_timing.tcl

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb flow/gds.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py --def $(ECO_RESULTS)/6_final.def --out $@ \
	  > $(ECO_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_final_gds.log; exit 1; }

# The ECO layout against the base: cells added and moved, macros, pins and
# the clock tree
CHECK_ECO := FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_eco.py

.PHONY: eco-clip check-eco check-eco-selftest check-eco-wires check-eco-wires-selftest
eco-clip: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/reports/6_final_l3.txt
	$(CHECK_ECO) --base $(ECO_BASE)/6_final.odb --eco $(ECO_RESULTS)/6_final.odb > $(ECO_LOGS)/check_eco.log 2>&1; \
	  status=$$?; cat $(ECO_LOGS)/check_eco.log; exit $$status
	$(MAKE) --no-print-directory check-eco-wires

# Every net that the patch did not touch keeps its wires and vias exactly, and
# each touched one is routed. Nets that the route released after a DRT-1231
# stop are named by its log.
COMPARE_WIRES := FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/compare_wires.py
check-eco-wires: $(ECO_RESULTS)/6_final.odb scripts/compare_wires.py
	$(COMPARE_WIRES) --reference $(ECO_RESULTS)/6_edit.odb --routed $< \
	  $$(sed -n 's/^eco_route_metal: released //p' $(ECO_LOGS)/6_final_route.log | sed 's/^/--released /')

# The comparison must fail when a held net gains a segment and a touched net
# loses its wire.
check-eco-wires-selftest: $(ECO_RESULTS)/6_final.odb scripts/compare_wires.py tests/cases/eco/compare_wires_selftest.sh
	BAD_CHANGED_NET=$$(grep -m 1 '^eco_clip_net' $(ECO_RESULTS)/eco_nets.txt) \
	  bash tests/cases/eco/compare_wires_selftest.sh $(ECO_RESULTS)/6_edit.odb $< $(ECO_RESULTS)/compare_wires_selftest

# The route's DRC check must pass the clean scratch route and fail the same
# route with a segment of a changed net over a held clock net, with a short
# between the two. In the timing ECO's ruled-only mode a short with a ruled
# net must fail and one with a plain net must be left
# (tests/cases/eco/route_check_selftest.sh).
.PHONY: check-eco-route-selftest
check-eco-route-selftest: $(ECO_RESULTS)/6_final.odb flow/eco_route_metal_check.tcl tests/cases/eco/route_check_selftest.sh \
    tests/cases/eco/make_bad_route.tcl
	BAD_HELD_NET=clknet_clk_1_0 BAD_CHANGED_NET=$$(grep -m 1 '^eco_clip_net' $(ECO_RESULTS)/eco_nets.txt) \
	  ECO_THREADS=$(ECO_THREADS) bash tests/cases/eco/route_check_selftest.sh $(ECO_RESULTS)/route/routed.odb \
	  $(ECO_RESULTS)/route/nets.txt $(ECO_RESULTS)/route_check_selftest

check-eco: $(ECO_RESULTS)/6_final.odb scripts/check_eco.py
	@mkdir -p $(ECO_LOGS)
	$(CHECK_ECO) --base $(ECO_BASE)/6_final.odb --eco $< > $(ECO_LOGS)/check_eco.log 2>&1; \
	  status=$$?; cat $(ECO_LOGS)/check_eco.log; exit $$status

# The check must reject a layout with known faults, made from the base by
# tests/cases/eco/make_bad_eco.tcl, and for those faults. The flop that joins
# an existing leaf is allowed and must not be reported.
ECO_SELFTEST_DB := $(ECO_RESULTS)/bad_eco.odb
ECO_SELFTEST_LOG := $(ECO_LOGS)/check_eco_selftest.log
check-eco-selftest: $(ECO_BASE)/6_final.odb scripts/check_eco.py tests/cases/eco/make_bad_eco.tcl
	@mkdir -p $(ECO_LOGS)
	ECO_BASE=$(ECO_BASE) BAD_ECO_DB=$(ECO_SELFTEST_DB) $(OPENROAD) -log $(ECO_LOGS)/make_bad_eco.log \
	  tests/cases/eco/make_bad_eco.tcl > /dev/null
	@if $(CHECK_ECO) --base $(ECO_BASE)/6_final.odb --eco $(ECO_SELFTEST_DB) > $(ECO_SELFTEST_LOG) 2>&1; then \
	  cat $(ECO_SELFTEST_LOG); echo "check-eco-selftest: the bad ECO layout passed"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_SELFTEST_LOG)
	@for fault in '403 cells added and 1 moved, 404 against the limit of 400' '^FAIL macro .* moved from' \
	    'pin in_i\[0\] moved or reshaped' '^FAIL clock cell clkbuf_.* moved from' \
	    '^FAIL clock sink .*/CLK moved from net clknet_leaf_' 'new clock sink bad_flop_root/CLK on net clk,' \
	    '1 new flops on existing leaves' 'nets: .* rerouted' 'check_eco: FAIL ([0-9]*)$$'; do \
	  grep -q -- "$$fault" $(ECO_SELFTEST_LOG) || { echo "check-eco-selftest: no report for '$$fault'"; exit 1; }; \
	done
	@! grep -q '^FAIL.*bad_flop_leaf' $(ECO_SELFTEST_LOG) || { echo "check-eco-selftest: the flop on a leaf was reported"; exit 1; }
	@echo "check-eco-selftest: PASS, the bad ECO layout fails for each of its faults"
	@rm -f $(ECO_SELFTEST_DB)

# Own checks of the ECO layout: scan shift through every chain of its netlist,
# floorplan, and setup, hold and clock arrivals at both corners
.PHONY: check-scan-eco check-floorplan-eco report-corners-eco
check-scan-eco: $(ECO_RESULTS)/6_final.v $(RIC_RESULTS)/6_1_cts.chains scripts/check_scan.py
	python3 scripts/check_scan.py --netlist $(ECO_RESULTS)/6_final.v --chains $(RIC_RESULTS)/6_1_cts.chains

check-floorplan-eco: $(ECO_RESULTS)/6_final.odb scripts/check_floorplan.py
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_floorplan.py --db $< --utilization $(CORE_UTILIZATION)

report-corners-eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef flow/stage_report.tcl
	$(ECO_ENV) REPORT_STAGE=6_final $(OPENROAD) -log $(ECO_LOGS)/report_corners_6_final.log flow/stage_report.tcl

# Sign-off run of the ECO revision
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/ric_eco
.PHONY: signoff-run-eco
signoff-run-eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds eco-rtl
	signoff run signoff/ric_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Hand-off views of the ECO layout, named ric_eco* with the cell still ric
$(eval $(call view_rules,ric_eco,$(ECO_RESULTS)))
