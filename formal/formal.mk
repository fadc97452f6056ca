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

# Clip ECO: the patched ric_nlms against the patched reference, the same
# proof as sec on the copies that eco-rtl writes
ECO_SEC_BUILD = $(NLMS_BUILD)/sec-eco

.PHONY: sec-eco sec-eco-selftest
sec-eco: eco-rtl
	@mkdir -p $(ECO_SEC_BUILD)
	sed 's/TAPS=4/TAPS=$(SEC_TAPS)/; s|rtl/ric_nlms|$(ECO_SRC)/rtl/ric_nlms|' formal/nlms.eqy \
	  > $(ECO_SEC_BUILD)/taps$(SEC_TAPS).eqy
	eqy -f -j 2 -d $(ECO_SEC_BUILD)/taps$(SEC_TAPS) $(ECO_SEC_BUILD)/taps$(SEC_TAPS).eqy \
	  > $(ECO_SEC_BUILD)/taps$(SEC_TAPS).log 2>&1 || true
	@grep -E "DONE|summary: Elapsed clock" $(ECO_SEC_BUILD)/taps$(SEC_TAPS).log
	@grep -q "DONE (PASS" $(ECO_SEC_BUILD)/taps$(SEC_TAPS).log

# A copy of the patched ric_nlms that gates only the I half of the update
# copy of e must fail the proof against the patched reference, and the
# patched ric_nlms must fail against the base reference when smp_clip is
# left free.
ECO_SELFTEST_BUILD = $(NLMS_BUILD)/sec-eco-selftest

sec-eco-selftest: eco-rtl
	@mkdir -p $(ECO_SELFTEST_BUILD)
	sed '/l3_update_error_q <=/s/update_enable & !smp_clip/update_enable/' \
	  $(ECO_SRC)/rtl/ric_nlms.sv > $(ECO_SELFTEST_BUILD)/ric_nlms.sv
	@! cmp -s $(ECO_SRC)/rtl/ric_nlms.sv $(ECO_SELFTEST_BUILD)/ric_nlms.sv \
	  || { echo "sec-eco-selftest: the change did not apply"; exit 1; }
	sed 's/TAPS=4/TAPS=$(SEC_TAPS)/; s|rtl/ric_nlms_reference.sv|$(ECO_SRC)/rtl/ric_nlms_reference.sv|; s|rtl/ric_nlms.sv|$(ECO_SELFTEST_BUILD)/ric_nlms.sv|' \
	  formal/nlms.eqy > $(ECO_SELFTEST_BUILD)/broken.eqy
	eqy -f -j 2 -d $(ECO_SELFTEST_BUILD)/run $(ECO_SELFTEST_BUILD)/broken.eqy \
	  > $(ECO_SELFTEST_BUILD)/run.log 2>&1 || true
	@grep -E "DONE|not equivalent" $(ECO_SELFTEST_BUILD)/run.log | head -5
	@grep -q "DONE (FAIL" $(ECO_SELFTEST_BUILD)/run.log
	@echo "sec-eco-selftest: the half-gated copy failed the proof, as it must"
	sed 's/TAPS=4/TAPS=$(SEC_TAPS)/; s|rtl/ric_nlms.sv|$(ECO_SRC)/rtl/ric_nlms.sv|' formal/nlms.eqy \
	  > $(ECO_SELFTEST_BUILD)/untied.eqy
	eqy -f -j 2 -d $(ECO_SELFTEST_BUILD)/untied $(ECO_SELFTEST_BUILD)/untied.eqy \
	  > $(ECO_SELFTEST_BUILD)/untied.log 2>&1 || true
	@grep -E "DONE|not equivalent" $(ECO_SELFTEST_BUILD)/untied.log | head -5
	@grep -q "DONE (FAIL" $(ECO_SELFTEST_BUILD)/untied.log
	@echo "sec-eco-selftest: the ECO engine against the base reference with smp_clip free failed, as it must"

# With smp_clip tied low in both designs, the patched ric_nlms must still
# match the unpatched reference, so the ECO changes nothing but clipped
# samples' updates.
ECO_UNCLIPPED_BUILD = $(NLMS_BUILD)/sec-eco-unclipped

.PHONY: sec-eco-unclipped
sec-eco-unclipped: eco-rtl
	@mkdir -p $(ECO_UNCLIPPED_BUILD)
	sed -e 's/TAPS=4/TAPS=$(SEC_TAPS)/; s|rtl/ric_nlms.sv|$(ECO_SRC)/rtl/ric_nlms.sv|' \
	  -e "/^prep -top ric_nlms$$/a delete -port ric_nlms/smp_clip; cd ric_nlms; connect -set smp_clip 1'b0; cd" \
	  formal/nlms.eqy > $(ECO_UNCLIPPED_BUILD)/taps$(SEC_TAPS).eqy
	@test $$(grep -c 'connect -set smp_clip' $(ECO_UNCLIPPED_BUILD)/taps$(SEC_TAPS).eqy) -eq 2 \
	  || { echo "sec-eco-unclipped: the tie did not apply to both designs"; exit 1; }
	eqy -f -j 2 -d $(ECO_UNCLIPPED_BUILD)/taps$(SEC_TAPS) $(ECO_UNCLIPPED_BUILD)/taps$(SEC_TAPS).eqy \
	  > $(ECO_UNCLIPPED_BUILD)/taps$(SEC_TAPS).log 2>&1 || true
	@grep -E "DONE|summary: Elapsed clock" $(ECO_UNCLIPPED_BUILD)/taps$(SEC_TAPS).log
	@grep -q "DONE (PASS" $(ECO_UNCLIPPED_BUILD)/taps$(SEC_TAPS).log
