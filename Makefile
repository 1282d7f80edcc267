# Whipbird-COMP compositor slice

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/comp_slice.toml
SIGNOFF_THREADS ?= 8

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/handoff.mk
include tests/netlist/netlist.mk

.PHONY: help cases unit unit-model unit-mul unit-lane signoff-function signoff-early ci
.PHONY: signoff signoff-tool signoff-own check-insertion check-vt check-vt-fault ir-estimate

help:
	@echo "make ci              CI checks: unit tests, sign-off function checks, flow through global placement, early sign-off, floorplan check"
	@echo "make bench           testbench runs in Verilator"
	@echo "make bench-lanes4    short testbench run at LANES = 4, the other legal value"
	@echo "make unit            unit tests of the model, the multiplier and the blend lane"
	@echo "make cases           regenerate tests/cases from the reference model"
	@echo "make model           Murphi models (outside CI)"
	@echo "make synth | floorplan | pdn | scan | slices | gpl | place | cts | postcts | grt | drt | eco | final | gds"
	@echo "make picture         layout pictures of the placed and the final database"
	@echo "make fingerprint-check   every stage's database against the committed release build"
	@echo "make handoff         hand-off views from the final database"
	@echo "make signoff         the flow to GDS, every sign-off check, then the own checks below"
	@echo "make check-floorplan | check-slices | check-insertion | check-vt | scan-shift | reset-four-state"
	@echo "make check-vt-fault | scan-shift-fault | reset-four-state-fault   each own check on its bad input"
	@echo "make ir-estimate     static drop estimate with the macros at Liberty, assumed and sign-off power"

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
signoff-early: gpl
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_DIR)/gpl.odb --out build/signoff/early

# Own checks on the final database
FINAL_DB = $(FINAL_DIR)/comp_slice.odb
FINAL_SPEF = $(FINAL_DIR)/comp_slice.spef

check-insertion: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) $(OPENROAD_RUN) scripts/check_insertion.tcl

check-vt: $(FINAL_DB)
	COUNT_INPUT=$(FINAL_DB) $(OPENROAD_RUN) flow/scripts/count_cells.tcl

# Show that the share check fails on a netlist that is mostly SLVT
check-vt-fault:
	! COUNT_INPUT=tests/cases/slvt_heavy.v $(OPENROAD_RUN) flow/scripts/count_cells.tcl

# Full sign-off: the flow to GDS, every check of the sign-off command, then the own scripts
OWN_CHECKS := scan-shift reset-four-state check-slices check-floorplan check-insertion check-vt
signoff: gds
	@mkdir -p build/signoff; \
	start=$$SECONDS; \
	tool=0; $(MAKE) --no-print-directory signoff-tool || tool=$$?; \
	own=0; $(MAKE) --no-print-directory -k signoff-own || own=$$?; \
	echo "signoff: sign-off command exit $$tool, own checks exit $$own, $$((SECONDS - start)) s"; \
	test $$tool -eq 0 -a $$own -eq 0

signoff-tool:
	@mkdir -p build/signoff
	bash -o pipefail -c 'signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/full 2>&1 | tee build/signoff/full.log'

signoff-own:
	@mkdir -p build/signoff; failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "=== own check: $$check"; \
		$(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL_DB) > build/signoff/own_$$check.log 2>&1 || failed="$$failed $$check"; \
		tail -3 build/signoff/own_$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Static drop estimate at each macro power, from the sign-off run's instance power
# liberty: the macros' own Liberty power; assumed: the specification's macro power alone;
# added: both, as sign-off's IR check takes them.
IR_DB ?= $(FINAL_DB)
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_DIR ?= build/ir
IR_CASES := liberty assumed added

ir-estimate:
	@test -f $(IR_POWER) || { echo "ir: ERROR no power table $(IR_POWER); run make signoff-tool first" >&2; exit 1; }
	@mkdir -p $(IR_DIR)
	@for case in $(IR_CASES); do \
		IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_MACROS=$$case IR_OUTPUT=$(IR_DIR) \
		bash -o pipefail -c "openroad -exit -no_init -no_splash -threads 1 flow/scripts/ir_estimate.tcl 2>&1 | tee $(IR_DIR)/ir_$$case.log" || exit 1; \
	done
	@cat $(addprefix $(IR_DIR)/drop_,$(addsuffix .txt,$(IR_CASES)))

# Continuous integration
ci:
	bash scripts/ci_steps.sh
