# Whipbird-COMP compositor slice

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/comp_slice.toml
SIGNOFF_THREADS ?= 8

include tb/bench.mk
include model/model.mk
include flow/flow.mk

.PHONY: help cases unit unit-model unit-mul unit-lane signoff-function signoff-early ci

help:
	@echo "make ci              CI checks: unit tests, sign-off function checks, flow through global placement, early sign-off, floorplan check"
	@echo "make bench           testbench runs in Verilator"
	@echo "make bench-lanes4    short testbench run at LANES = 4, the other legal value"
	@echo "make unit            unit tests of the model, the multiplier and the blend lane"
	@echo "make cases           regenerate tests/cases from the reference model"
	@echo "make model           Murphi models (outside CI)"
	@echo "make synth | floorplan | pdn | scan | slices | gpl | place"
	@echo "make check-floorplan | check-slices"

# Test cases from the reference model
cases:
	python3 tests/gen_cases.py

# Unit tests
unit: unit-model unit-mul unit-lane

unit-model:
	python3 tests/unit/model/test_comp_model.py

unit-mul:
	bash tests/unit/mul/run.sh
	$(MAKE) --no-print-directory -C tests/formal mul

unit-lane:
	bash tests/unit/lane/run.sh

# Sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/function

# Constraints and taps on the placed database
signoff-early: gpl
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_DIR)/gpl.odb --out build/signoff/early

# Continuous integration
ci:
	bash scripts/ci_steps.sh
