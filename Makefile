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
