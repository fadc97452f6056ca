# placeholder

# reference model: vector cases and its own tests
.PHONY: vectors model-test
vectors:
	python3 model/generate.py

model-test:
	python3 -m pytest -q tests/model

# detection units: directed test through the block's ports
DETECT_BUILD := $(BUILD)/detect
.PHONY: test-detect
test-detect:
	mkdir -p $(DETECT_BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module detect_tb -Mdir $(DETECT_BUILD)/obj -o detect_tb \
	  $$(cat rtl/files.f) sim/*.v tests/detect/detect_tb.sv > $(DETECT_BUILD)/build.log
	$(DETECT_BUILD)/obj/detect_tb | tee $(DETECT_BUILD)/detect.log
	grep -q '^DETECT PASS' $(DETECT_BUILD)/detect.log

# peripheral modules: benches of the cells, the time base and the bridge with
# the register file, then a generic synthesis that rejects latches and loops
PERIPH_BUILD := $(BUILD)/periph
PERIPH_SOURCES := sim/ICGx1_ASAP7_75t_L.v sim/fakeram_256x128.v sim/fakeram_256x64.v \
  sim/fakeram7_256x32.v rtl/ric_synchronizer.sv rtl/ric_clock_gate.sv \
  rtl/ric_sram_256x128.sv rtl/ric_sram_256x64.sv rtl/ric_sram_256x32.sv \
  rtl/ric_time_base.sv rtl/ric_ahb_bridge.sv rtl/ric_registers.sv
PERIPH_BENCHES := cells_tb time_base_tb periph_tb

.PHONY: test-periph
test-periph:
	mkdir -p $(PERIPH_BUILD)
	set -e; for bench in $(PERIPH_BENCHES); do \
	  verilator --binary --timing -j 1 --threads 1 --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --top-module $$bench \
	    -Mdir $(PERIPH_BUILD)/obj_$$bench -o $$bench \
	    $(PERIPH_SOURCES) tests/periph/$$bench.sv > $(PERIPH_BUILD)/build_$$bench.log 2>&1 \
	    || { tail -n 20 $(PERIPH_BUILD)/build_$$bench.log; exit 1; }; \
	  timeout 300 $(PERIPH_BUILD)/obj_$$bench/$$bench > $(PERIPH_BUILD)/$$bench.log 2>&1; \
	  grep -v '^- ' $(PERIPH_BUILD)/$$bench.log | tail -n 3; \
	  ! grep -q '^FAIL' $(PERIPH_BUILD)/$$bench.log; \
	  grep -qE '^(CELLS|TIME BASE|PERIPH) PASS$$' $(PERIPH_BUILD)/$$bench.log; \
	done
	ROOT=$(ROOT) PERIPH_BUILD=$(PERIPH_BUILD) yosys -q -c tests/periph/synth.tcl
