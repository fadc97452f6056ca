# Clip ECO: patched copies of the RTL and the bench, and the ECO's bench runs

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_INPUTS := eco/rtl.patch eco/tb.patch eco/design.py design.json \
  $(sort $(wildcard rtl/*) $(wildcard tb/*))

# A bench holds at most twelve runs. The ECO changes only the weight update,
# so it drops alternate, which covers a detection rule that the base runs.
ECO_BENCH_RUNS := workload detect drift forced small_error antenna reset_core \
  ahb resets reset_sweep handoff clip

# Input digest
# The stamp is rewritten only when a patch, the base RTL or the bench changes
# in content, so a touched file does not rebuild the copies.
.PHONY: eco-rtl eco-inputs
$(ECO_BUILD)/inputs.sha256: eco-inputs
	@mkdir -p $(ECO_BUILD)
	@digest=$@.$$$$; \
	{ sha256sum $(ECO_INPUTS); echo "runs $(ECO_BENCH_RUNS)"; } > $$digest; \
	if cmp -s $$digest $@; then rm $$digest; else mv $$digest $@; fi

eco-inputs:
	@true

# Patched copies
$(ECO_SRC)/design.json: $(ECO_BUILD)/inputs.sha256
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	cd $(ECO_SRC).new && patch -p1 -F0 -s --no-backup-if-mismatch < $(ROOT)/eco/rtl.patch
	cd $(ECO_SRC).new && patch -p1 -F0 -s --no-backup-if-mismatch < $(ROOT)/eco/tb.patch
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $(ECO_SRC).new/rtl/files.f
	python3 eco/design.py --src $(ECO_SRC) --runs "$(ECO_BENCH_RUNS)" > $(ECO_SRC).new/design.json
	mv $(ECO_SRC).new $(ECO_SRC)

eco-rtl: $(ECO_SRC)/design.json

# ECO bench
ECO_BENCH_BUILD := $(ECO_BUILD)/tb
ECO_BENCH_PROGRAM := $(ECO_BENCH_BUILD)/obj/ric_tb
ECO_BENCH_VERDICT = last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $$log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then verdict=PASS; else verdict=FAIL; fi

$(ECO_BENCH_PROGRAM): $(ECO_SRC)/design.json $(wildcard sim/*.v)
	mkdir -p $(ECO_BENCH_BUILD)
	verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module ric_tb +incdir+$(ECO_SRC)/tb \
	  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  -Mdir $(ECO_BENCH_BUILD)/obj -o ric_tb \
	  $$(cat $(ECO_SRC)/rtl/files.f) $$(ls sim/*.v 2>/dev/null) \
	  $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES)) \
	  > $(ECO_BENCH_BUILD)/build.log 2>&1 || { tail -n 30 $(ECO_BENCH_BUILD)/build.log; exit 1; }

.PHONY: eco-bench eco-bench-selftest bench-clip
eco-bench: $(ECO_BENCH_PROGRAM)
	@passed=0; failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(ECO_BENCH_PROGRAM) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(ECO_BENCH_VERDICT); \
	  printf '%-12s %s %6.2f s  %s\n' $$run $$verdict $$seconds \
	    "$$(grep -m 1 'BENCH FAIL' $$log | cut -c 1-160)"; \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The ECO bench on the clip case with the base revision's expected outputs
# and reads must fail, at the first cycle where the revisions differ.
eco-bench-selftest: $(ECO_BENCH_PROGRAM)
	@rm -rf $(ECO_BENCH_BUILD)/selftest; mkdir -p $(ECO_BENCH_BUILD)/selftest
	cp -r tests/cases/clip $(ECO_BENCH_BUILD)/selftest/
	cp tests/cases/clip/expect.hex $(ECO_BENCH_BUILD)/selftest/clip/expect_eco.hex
	cp tests/cases/clip/ops.hex $(ECO_BENCH_BUILD)/selftest/clip/ops_eco.hex
	@log=$(ECO_BENCH_BUILD)/selftest.log; \
	first=$$(python3 eco/first_difference.py tests/cases/clip/expect.hex tests/cases/clip/expect_eco.hex); \
	timeout 300 $(ECO_BENCH_PROGRAM) +test=clip +cases=$(ECO_BENCH_BUILD)/selftest \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	$(ECO_BENCH_VERDICT); \
	grep -m 1 'BENCH FAIL' $$log | cut -c 1-200; \
	if [ $$verdict = FAIL ] && grep -m 1 'BENCH FAIL' $$log | grep -q "cycle $$first:"; then \
	  echo "base expectations on the ECO RTL: failed at cycle $$first, as they must"; \
	else \
	  echo "base expectations on the ECO RTL: not caught at cycle $$first"; exit 1; \
	fi

# Base revision on the clip case: the flag reaches out_clip and changes
# nothing else. The base bench already holds twelve runs, so this one runs
# on its own.
bench-clip:
	@$(MAKE) --no-print-directory bench-one TEST=clip

# Four-state reset simulation of the patched RTL, as make reset4 for the base
ECO_RESET4_BUILD := $(ECO_BUILD)/reset4

.PHONY: reset4-eco
$(ECO_RESET4_BUILD)/ric_reset4.vvp: $(ECO_SRC)/design.json $(wildcard sim/*.v) tests/reset4/ric_reset4_tb.sv
	mkdir -p $(ECO_RESET4_BUILD)
	iverilog -g2012 -o $@ -s ric_reset4_tb $$(cat $(ECO_SRC)/rtl/files.f) sim/*.v tests/reset4/ric_reset4_tb.sv \
	  > $(ECO_RESET4_BUILD)/build.log 2>&1 || { grep -i error $(ECO_RESET4_BUILD)/build.log | head; exit 1; }

reset4-eco: $(ECO_RESET4_BUILD)/ric_reset4.vvp
	timeout 900 vvp -n $< > $(ECO_RESET4_BUILD)/run.log 2>&1; tail -n 3 $(ECO_RESET4_BUILD)/run.log
	grep -q '^RESET4 PASS' $(ECO_RESET4_BUILD)/run.log
