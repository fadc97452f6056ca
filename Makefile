# Amboseli-RIC block build
# Each area keeps its rules in its own fragment.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all
all: place

include flow/flow.mk
include tests/tests.mk
include formal/formal.mk
include eco/eco.mk
include flow/eco_clip.mk
include flow/spares.mk

# Checks run on every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Picture of the placed design for the run records
.PHONY: placement-image
placement-image: $(BUILD)/ric/5_place.odb
	echo 'read_db $(BUILD)/ric/5_place.odb; write_def $(BUILD)/ric/5_place.def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/placement_image.py -rd def=$(BUILD)/ric/5_place.def -rd out=runs/placement.png

# Cell density of the global placement against the placer's target, by zone,
# with the padding that the placer gave each cell
DENSITY_DB ?= $(BUILD)/ric/4_gplace.odb
DENSITY_TARGET ?= $(PLACE_DENSITY)
DENSITY_PNG ?= runs/placement_density.png
.PHONY: density-map
density-map: $(DENSITY_DB)
	openroad -python -exit scripts/density_map.py --db $< --target $(DENSITY_TARGET) --pad-sites $(PLACE_PAD) \
	  --scale 2 --png $(DENSITY_PNG)

# Pictures of the routed design: cells shaded by unit, and the clock tree
.PHONY: unit-image clock-image
unit-image: $(BUILD)/ric/6_final.odb
	openroad -threads 2 -no_init -no_splash -python flow/unit_image.py $< runs/layout_units.png

clock-image: $(BUILD)/ric/6_final.odb
	openroad -threads 2 -no_init -no_splash -python flow/unit_image.py --clock $< runs/clock_tree.png

# Four-state reset simulation in Icarus: no output unknown after reset, and a
# run without the core reset must fail
RESET4_BUILD := $(BUILD)/reset4

.PHONY: reset4 reset4-selftest
$(RESET4_BUILD)/ric_reset4.vvp: rtl/files.f $(shell cat rtl/files.f) $(wildcard sim/*.v) tests/reset4/ric_reset4_tb.sv
	mkdir -p $(RESET4_BUILD)
	iverilog -g2012 -o $@ -s ric_reset4_tb $$(cat rtl/files.f) sim/*.v tests/reset4/ric_reset4_tb.sv \
	  > $(RESET4_BUILD)/build.log 2>&1 || { grep -i error $(RESET4_BUILD)/build.log | head; exit 1; }

reset4: $(RESET4_BUILD)/ric_reset4.vvp
	timeout 900 vvp -n $< > $(RESET4_BUILD)/run.log 2>&1; tail -n 3 $(RESET4_BUILD)/run.log
	grep -q '^RESET4 PASS' $(RESET4_BUILD)/run.log

reset4-selftest: $(RESET4_BUILD)/ric_reset4.vvp
	timeout 900 vvp -n $< +skip_core_reset > $(RESET4_BUILD)/selftest.log 2>&1; tail -n 2 $(RESET4_BUILD)/selftest.log
	grep -q '^RESET4 FAIL' $(RESET4_BUILD)/selftest.log

# Flop names of the synthesized netlist against the RTL's registers. A netlist
# with a merged-word name and a private name must fail first.
REGISTER_NAMES_LOG := $(BUILD)/register_names_selftest.log

.PHONY: check-register-names
check-register-names: $(RIC_RESULTS)/1_synth.v scripts/check_register_names.py
	@mkdir -p $(BUILD)
	@if scripts/check_register_names.py --netlist tests/cases/register_names/bad_names.v \
	  --taps $(TAPS) --flow-home $(FLOW_HOME) > $(REGISTER_NAMES_LOG) 2>&1; then \
	  cat $(REGISTER_NAMES_LOG); echo "check-register-names: the bad netlist passed"; exit 1; \
	fi
	@for fault in '^  u_store.even_stage\[0\]\[8\]$$' '^  _96988_$$' '2 flops carry no RTL register name'; do \
	  grep -q "$$fault" $(REGISTER_NAMES_LOG) || { cat $(REGISTER_NAMES_LOG); echo "check-register-names: no failure for '$$fault'"; exit 1; }; \
	done
	scripts/check_register_names.py --netlist $< --taps $(TAPS) --flow-home $(FLOW_HOME)

# The handoff run on a copy of the RTL in which candidate 6's even macro
# takes the copy's address for a copy of any candidate. A store write that
# meets the start of a held copy then lands elsewhere, and the run must fail
# at a store read-back.
COPY_SELFTEST_BUILD := $(BUILD)/tb/copy-selftest

.PHONY: bench-copy-selftest
bench-copy-selftest:
	rm -rf $(COPY_SELFTEST_BUILD)
	mkdir -p $(COPY_SELFTEST_BUILD)/rtl
	cp rtl/*.sv $(COPY_SELFTEST_BUILD)/rtl/
	sed -i "/assign copy = copy_read/s/copy_source == 3'(c)/(copy_source == 3'(c) || c == 6 \&\& p == 0)/" \
	  $(COPY_SELFTEST_BUILD)/rtl/ric_replica_store.sv
	@! cmp -s rtl/ric_replica_store.sv $(COPY_SELFTEST_BUILD)/rtl/ric_replica_store.sv \
	  || { echo "bench-copy-selftest: the change did not apply"; exit 1; }
	verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module ric_tb +incdir+tb \
	  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  -Mdir $(COPY_SELFTEST_BUILD)/obj -o ric_tb \
	  $$(sed 's|^rtl/|$(COPY_SELFTEST_BUILD)/rtl/|' rtl/files.f) $$(ls sim/*.v) $(BENCH_SOURCES) \
	  > $(COPY_SELFTEST_BUILD)/build.log 2>&1 || { tail -n 30 $(COPY_SELFTEST_BUILD)/build.log; exit 1; }
	timeout 300 $(COPY_SELFTEST_BUILD)/obj/ric_tb +test=handoff +period_ns=$(BENCH_PERIOD) \
	  > $(COPY_SELFTEST_BUILD)/handoff.log 2>&1 || true
	@grep -m 3 'BENCH FAIL' $(COPY_SELFTEST_BUILD)/handoff.log || true
	@grep -q 'BENCH FAIL at .*: read [0-9a-f]* gave' $(COPY_SELFTEST_BUILD)/handoff.log
	@! grep -q '^BENCH PASS' $(COPY_SELFTEST_BUILD)/handoff.log
	@echo "bench-copy-selftest: the faulty copy failed the handoff run, as it must"

# Rebuild to GDS, run the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh
