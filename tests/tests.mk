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
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module detect_tb -Mdir $(DETECT_BUILD)/obj -o detect_tb \
	  $$(cat rtl/files.f) sim/*.v tests/detect/detect_tb.sv > $(DETECT_BUILD)/build.log
	$(DETECT_BUILD)/obj/detect_tb | tee $(DETECT_BUILD)/detect.log
	grep -q '^DETECT PASS' $(DETECT_BUILD)/detect.log
