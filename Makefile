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

# Checks run on every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Picture of the placed design for the run records
.PHONY: placement-image
placement-image: $(BUILD)/ric/5_place.odb
	echo 'read_db $(BUILD)/ric/5_place.odb; write_def $(BUILD)/ric/5_place.def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/placement_image.py -rd def=$(BUILD)/ric/5_place.def -rd out=runs/placement.png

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

# Rebuild to GDS, run the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh
