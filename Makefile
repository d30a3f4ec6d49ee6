# ----------------------------------------------------------------------
# Makefile: rx_dfe builds, checks and hand-off views
# ----------------------------------------------------------------------

SHELL  := /bin/bash
ROOT   := $(CURDIR)
BUILD  := build

.PHONY: all cases model-test bench ci clean

all: place

# ----------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------

cases:
	python3 model/make_cases.py

model-test:
	python3 model/test_model.py

# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

bench:
	bash tb/run_bench.sh

# ----------------------------------------------------------------------
# Tools and flow
# ----------------------------------------------------------------------

include flow/flow.mk
include scripts/own_checks.mk
include flow/clock_structure.mk
include flow/handoff.mk
include flow/antenna.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# Test command
# ----------------------------------------------------------------------

.PHONY: check
check:
	bash scripts/check.sh
