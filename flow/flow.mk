# Compositor slice implementation flow through placement

FLOW_DIR ?= build/flow
FLOW_LOGS = $(FLOW_DIR)/logs
FLOW_THREADS ?= 8
RTL_DIR ?= rtl
CHECK_DB ?= $(FLOW_DIR)/placed.odb

# Synthesis in ORFS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 is
# barred so that flops map to DFFHQNx1, which has the SDFHx1 scan twin.
ORFS_RESULTS = $(FLOW_DIR)/results/asap7/comp_slice/base
ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	$(if $(LANES),LANES=$(LANES)) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# Own stages in OpenROAD
# A stage's database is removed when the stage fails, so that make never builds on it.
OPENROAD_RUN := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
FLOW_TCL := flow/settings.tcl flow/scripts/libraries.tcl flow/scripts/lefs.tcl flow/scripts/constraints.tcl
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	FLOW_DIR=$(FLOW_DIR) bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log' || { rm -f $@; exit 1; }
endef

.PHONY: synth floorplan pdn scan slices gpl place picture check-floorplan check-slices

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
slices: $(FLOW_DIR)/slices.odb
gpl: $(FLOW_DIR)/gpl.odb
place: $(FLOW_DIR)/placed.odb

# Synthesis takes only the period from the SDC (ABC_CLOCK_PERIOD_IN_PS), so an SDC edit reruns
# the stages from global placement on, and not synthesis.
$(FLOW_DIR)/synth.v: $(wildcard $(RTL_DIR)/*.v) flow/config.mk flow/scripts/synth_names.tcl
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: synthesis"
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	COUNT_INPUT=$@ bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/count_cells.tcl 2>&1 | tee $(FLOW_LOGS)/synth_count.log' || { rm -f $@; exit 1; }

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v flow/scripts/floorplan.tcl $(FLOW_TCL)
	$(call run_stage,floorplan)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb flow/scripts/pdn.tcl $(FLOW_TCL)
	$(call run_stage,pdn)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb flow/scripts/scan.tcl $(FLOW_TCL)
	$(call run_stage,scan)

$(FLOW_DIR)/slices.odb: $(FLOW_DIR)/scan.odb flow/scripts/slices.tcl flow/scripts/slice_rule.tcl $(FLOW_TCL)
	$(call run_stage,slices)

$(FLOW_DIR)/gpl.odb: $(FLOW_DIR)/slices.odb flow/scripts/gpl.tcl flow/scripts/stitch.tcl constraints/comp_slice_func.sdc $(FLOW_TCL)
	$(call run_stage,gpl)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/gpl.odb flow/scripts/place.tcl constraints/comp_slice_func.sdc $(FLOW_TCL)
	$(call run_stage,place)
	COUNT_INPUT=$@ bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/count_cells.tcl 2>&1 | tee $(FLOW_LOGS)/place_count.log' || { rm -f $@; exit 1; }

# Picture of the placed design, lanes' slice registers in color
picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb flow/scripts/picture.py
	klayout -zz -rd def=$(FLOW_DIR)/placed.def -rd png=$@ -r flow/scripts/picture.py

# Checks on the placed database, or on another one given as CHECK_DB
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-slices: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_slices.tcl
