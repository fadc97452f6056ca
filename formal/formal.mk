# NLMS engine: unit test and the equivalence proof of the loop

NLMS_RTL ?= rtl/ric_nlms.sv
NLMS_BUILD := $(BUILD)/nlms
SEC_TAPS ?= $(TAPS)

# Unit test against the formulas, at every tap count the plan allows
.PHONY: test-nlms
test-nlms:
	@set -e; for taps in 3 4 5; do \
	  out=$(NLMS_BUILD)/unit/taps$$taps; \
	  rm -rf $$out; \
	  python3 tests/nlms/nlms_cases.py --taps $$taps --cycles 20000 --seed $$taps --out $$out; \
	  verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -GTAPS=$$taps \
	    --top-module ric_nlms_tb -Mdir $$out/obj $(NLMS_RTL) tests/nlms/ric_nlms_tb.sv > $$out/build.log 2>&1 \
	    || { tail -20 $$out/build.log; exit 1; }; \
	  $$out/obj/Vric_nlms_tb +vectors=$$out | tee $$out/run.log | grep -E "NLMS UNIT|cycle"; \
	  grep -q "NLMS UNIT PASS" $$out/run.log; \
	done

# Equivalence of ric_nlms with ric_nlms_reference, at the block's TAPS unless
# SEC_TAPS is given
.PHONY: sec
sec:
	@mkdir -p $(NLMS_BUILD)/sec
	sed 's/TAPS=4/TAPS=$(SEC_TAPS)/' formal/nlms.eqy > $(NLMS_BUILD)/sec/taps$(SEC_TAPS).eqy
	eqy -f -j 2 -d $(NLMS_BUILD)/sec/taps$(SEC_TAPS) $(NLMS_BUILD)/sec/taps$(SEC_TAPS).eqy \
	  > $(NLMS_BUILD)/sec/taps$(SEC_TAPS).log 2>&1 || true
	@grep -E "DONE|summary: Elapsed clock" $(NLMS_BUILD)/sec/taps$(SEC_TAPS).log
	@grep -q "DONE (PASS" $(NLMS_BUILD)/sec/taps$(SEC_TAPS).log

# The same proof on a copy of ric_nlms with the rounding constant of y_I
# off by one must fail, or the proof is not looking.
SELFTEST_BUILD := $(NLMS_BUILD)/sec-selftest

.PHONY: sec-selftest
sec-selftest:
	@mkdir -p $(SELFTEST_BUILD)
	sed '/y_products\[0\]\[Y_ROWS-1\]/s/(128)/(129)/' rtl/ric_nlms.sv > $(SELFTEST_BUILD)/ric_nlms.sv
	@! cmp -s rtl/ric_nlms.sv $(SELFTEST_BUILD)/ric_nlms.sv || { echo "sec-selftest: the change did not apply"; exit 1; }
	sed 's/TAPS=4/TAPS=$(SEC_TAPS)/; s|rtl/ric_nlms.sv|$(SELFTEST_BUILD)/ric_nlms.sv|' formal/nlms.eqy > $(SELFTEST_BUILD)/broken.eqy
	eqy -f -j 2 -d $(SELFTEST_BUILD)/run $(SELFTEST_BUILD)/broken.eqy > $(SELFTEST_BUILD)/run.log 2>&1 || true
	@grep -E "DONE|not equivalent" $(SELFTEST_BUILD)/run.log | head -5
	@grep -q "DONE (FAIL" $(SELFTEST_BUILD)/run.log
	@echo "sec-selftest: the broken copy failed the proof, as it must"
