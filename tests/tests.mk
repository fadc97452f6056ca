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

# top-level testbench: every run, one run, and a corrupted case that must fail
BENCH_BUILD := $(BUILD)/tb
BENCH_PERIOD := 1.01725
BENCH_RUNS := workload detect alternate drift forced small_error antenna reset_core \
  ahb resets reset_sweep handoff
BENCH_SOURCES := tb/ric_tb_pkg.sv tb/ric_tb_ahb.sv tb/ric_tb.sv
BENCH_PROGRAM := $(BENCH_BUILD)/obj/ric_tb
BENCH_VERDICT = log=$(BENCH_BUILD)/$$run.log; \
  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $$log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then verdict=PASS; else verdict=FAIL; fi

.PHONY: bench bench-build bench-one bench-selftest
bench-build:
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module ric_tb +incdir+tb \
	  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  -Mdir $(BENCH_BUILD)/obj -o ric_tb \
	  $$(cat rtl/files.f) $$(ls sim/*.v 2>/dev/null) $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

bench: bench-build
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_PROGRAM) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/$$run.log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(BENCH_VERDICT); \
	  printf '%-12s %s %6.2f s  %s\n' $$run $$verdict $$seconds \
	    "$$(grep -m 1 'BENCH FAIL' $$log | cut -c 1-160)"; \
	  grep '^FIGURE' $$log | sed 's/^/             /'; \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: bench-build
	@run=$(TEST); timeout 300 $(BENCH_PROGRAM) +test=$$run +period_ns=$(BENCH_PERIOD) $(PLUSARGS) \
	  > $(BENCH_BUILD)/$$run.log 2>&1; code=$$?; \
	grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -n 40; \
	$(BENCH_VERDICT); echo "$$run $$verdict"; [ $$verdict = PASS ]

# One flipped bit in an expected output, and one in an expected read, must
# each make the run fail at the place of the flip.
SELFTEST_CASE := small_error
bench-selftest: bench-build
	@rm -rf $(BENCH_BUILD)/selftest; \
	status=0; \
	for target in expect ops; do \
	  mkdir -p $(BENCH_BUILD)/selftest/$$target; \
	  cp -r tests/cases/$(SELFTEST_CASE) $(BENCH_BUILD)/selftest/$$target/; \
	  place=$$(python3 tb/corrupt_case.py $$target $(BENCH_BUILD)/selftest/$$target/$(SELFTEST_CASE)); \
	  run=selftest_$$target; \
	  timeout 300 $(BENCH_PROGRAM) +test=$(SELFTEST_CASE) +cases=$(BENCH_BUILD)/selftest/$$target \
	    +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.log 2>&1; code=$$?; \
	  $(BENCH_VERDICT); \
	  if [ $$verdict = FAIL ] && grep 'BENCH FAIL' $$log | grep -q -F "$$place"; then \
	    echo "$$target flipped at $$place: caught"; \
	    grep -m 1 'BENCH FAIL' $$log | cut -c 1-200; \
	  else \
	    echo "$$target flipped at $$place: not caught"; status=1; \
	  fi; \
	done; \
	exit $$status
