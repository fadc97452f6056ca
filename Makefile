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
