# placeholder

# reference model: vector cases and its own tests
.PHONY: vectors model-test
vectors:
	python3 model/generate.py

model-test:
	python3 -m pytest -q tests/model
