# Spare groups of the final layout: every standard cell of the base within
# SPARES_LIMIT um of a free complete group
SPARES_LIMIT ?= 30
SPARES_DB ?= $(RIC_RESULTS)/6_final.odb

.PHONY: check-spares check-spares-selftest
check-spares: $(SPARES_DB) scripts/check_spares.py
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_spares.py --db $< --limit $(SPARES_LIMIT)

# The check must reject the bad case for each of its faults and pass the good
# one. The committed cases must also match what their generator writes now.
SPARES_CASES := tests/cases/spares
SPARES_SELFTEST_DIR := $(RIC_LOGS)/check_spares_selftest
check-spares-selftest: scripts/check_spares.py $(SPARES_CASES)/make_spares_cases.py \
    $(SPARES_CASES)/bad_spares.def $(SPARES_CASES)/good_spares.def
	@rm -rf $(SPARES_SELFTEST_DIR)
	@mkdir -p $(SPARES_SELFTEST_DIR)
	@python3 $(SPARES_CASES)/make_spares_cases.py $(SPARES_SELFTEST_DIR)
	@for case in bad good; do \
	  cmp -s $(SPARES_SELFTEST_DIR)/$${case}_spares.def $(SPARES_CASES)/$${case}_spares.def \
	    || { echo "check-spares-selftest: $(SPARES_CASES)/$${case}_spares.def differs from its generator's output"; exit 1; }; \
	done
	@if FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_spares.py \
	    --def $(SPARES_CASES)/bad_spares.def > $(SPARES_SELFTEST_DIR)/bad.log 2>&1; then \
	  cat $(SPARES_SELFTEST_DIR)/bad.log; echo "check-spares-selftest: the bad case passed"; exit 1; \
	fi
	@grep '^FAIL' $(SPARES_SELFTEST_DIR)/bad.log
	@for fault in 'FAIL spare_g2 has no xor2 cell' '^spare_g3 is not free, spare_g3_nand2/A on net u_logic_2_y' \
	    'spare groups: 6 found, 3 complete, 1 free' 'FAIL spare_g4_and2 input B is floating, no net' \
	    'FAIL spare_g4_flop input D is floating, net spare_g4_open has no driver' 'FAIL spare_g5 has 2 buf cells' \
	    'FAIL spare_g6 has no tie' 'FAIL spare_g6_or2 is AND2x2_ASAP7_75t_L, outside the OR2 family' \
	    'largest distance to the nearest free group: .* u_far at' 'FAIL 11 cells are farther than 30 um' \
	    'from u_far, macro within 30 um: u_ram' '^check_spares: FAIL (7)$$'; do \
	  grep -q "$$fault" $(SPARES_SELFTEST_DIR)/bad.log || { echo "check-spares-selftest: no failure for '$$fault'"; exit 1; }; \
	done
	@FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_spares.py \
	    --def $(SPARES_CASES)/good_spares.def > $(SPARES_SELFTEST_DIR)/good.log 2>&1 \
	  || { cat $(SPARES_SELFTEST_DIR)/good.log; echo "check-spares-selftest: the good case failed"; exit 1; }
	@for line in 'spare groups: 6 found, 6 complete, 4 free' '^spare_g6 is not free, spare_g6_buf/Y drives net' \
	    'cells checked: 15 ' '^check_spares: PASS$$'; do \
	  grep -q "$$line" $(SPARES_SELFTEST_DIR)/good.log || { cat $(SPARES_SELFTEST_DIR)/good.log; \
	    echo "check-spares-selftest: the good case does not report '$$line'"; exit 1; }; \
	done
	@echo "check-spares-selftest: PASS, the bad case fails for each of its faults and the good case passes"

# Mask layers of the two revisions' GDS files. With a metal-only clip ECO
# only the metal and via masks may differ.
.PHONY: compare-layers compare-layers-selftest
compare-layers: $(RIC_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds scripts/compare_layers.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/compare_layers.py --metal-only \
	  --base $(RIC_RESULTS)/6_final.gds --other $(ECO_RESULTS)/6_final.gds

# The comparison must pass a moved wire and fail a changed gate.
LAYERS_SELFTEST_DIR := $(BUILD)/compare_layers_selftest
compare-layers-selftest: scripts/compare_layers.py tests/cases/layers/make_layer_cases.py
	@rm -rf $(LAYERS_SELFTEST_DIR)
	@$(PYTHON_EXE) tests/cases/layers/make_layer_cases.py $(LAYERS_SELFTEST_DIR)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/compare_layers.py --metal-only \
	  --base $(LAYERS_SELFTEST_DIR)/base.gds --other $(LAYERS_SELFTEST_DIR)/metal.gds > $(LAYERS_SELFTEST_DIR)/metal.log 2>&1 \
	  || { cat $(LAYERS_SELFTEST_DIR)/metal.log; echo "compare-layers-selftest: the moved wire failed"; exit 1; }
	@grep -q 'compare_layers: 5 layers, 2 differ, 0 of them outside the metal stack' $(LAYERS_SELFTEST_DIR)/metal.log \
	  || { cat $(LAYERS_SELFTEST_DIR)/metal.log; echo "compare-layers-selftest: wrong count for the moved wire"; exit 1; }
	@if FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/compare_layers.py --metal-only \
	    --base $(LAYERS_SELFTEST_DIR)/base.gds --other $(LAYERS_SELFTEST_DIR)/front.gds > $(LAYERS_SELFTEST_DIR)/front.log 2>&1; then \
	  cat $(LAYERS_SELFTEST_DIR)/front.log; echo "compare-layers-selftest: the changed gate passed"; exit 1; \
	fi
	@grep -q 'FAIL base layer 7/0 (Gate drawing) differs' $(LAYERS_SELFTEST_DIR)/front.log \
	  || { cat $(LAYERS_SELFTEST_DIR)/front.log; echo "compare-layers-selftest: no report of the gate"; exit 1; }
	@echo "compare-layers-selftest: PASS, the moved wire passes and the changed gate fails"
