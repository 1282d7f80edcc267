# Compositor slice implementation flow

FLOW_DIR ?= build/flow
FLOW_LOGS = $(FLOW_DIR)/logs
FLOW_STAMPS = $(FLOW_DIR)/stamps
FLOW_THREADS ?= 8
RTL_DIR ?= rtl
CHECK_DB ?= $(FLOW_DIR)/placed.odb
FINAL_DIR = $(FLOW_DIR)/final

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
FLOW_TCL := flow/settings.tcl flow/scripts/libraries.tcl flow/scripts/corners.tcl flow/scripts/lefs.tcl flow/scripts/constraints.tcl
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	FLOW_DIR=$(FLOW_DIR) bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log' || { rm -f $@; exit 1; }
endef

# Mirror a stage's legalized cells in a session of their own
define mirror_stage
	@echo "flow: $(1) mirroring"
	MIRROR_INPUT=$(FLOW_DIR)/$(1)_legal.odb MIRROR_OUTPUT=$@ \
		bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/mirror.tcl 2>&1 | tee $(FLOW_LOGS)/$(1)_mirror.log' || { rm -f $@; exit 1; }
endef

# Fingerprint a stage's database
# A rebuild from the same inputs must give the same fingerprints, and the first stage whose
# fingerprint differs from the committed one is where a rebuild went another way.
FLOW_FINGERPRINTS = $(FLOW_DIR)/fingerprints
define fingerprint
	@mkdir -p $(FLOW_FINGERPRINTS)
	bash flow/scripts/fingerprint.sh $(1) $@ $(FLOW_FINGERPRINTS)/$(1).txt || { rm -f $@; exit 1; }
endef

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates, so a checkout laid
# anew over a kept build folder reruns nothing. Each stamp holds the checksums of the stage's
# files and of the stamp before it, and is rewritten only when they change. Paths inside the
# build folder are written without it, so a build folder can be moved. Each make writes its
# own temporary file and renames it, so that targets can run side by side in one build folder.
define content_stamp
$(FLOW_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2) | sed 's| $(FLOW_DIR)/| |'; echo "LANES=$(LANES) THREADS=$(FLOW_THREADS)"; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "flow: inputs of $(1) changed"; fi
endef

$(eval $(call content_stamp,synth,$(sort $(wildcard $(RTL_DIR)/*.v)) flow/config.mk flow/scripts/synth_names.tcl flow/scripts/count_cells.tcl))
$(eval $(call content_stamp,floorplan,$(FLOW_STAMPS)/synth.sum flow/scripts/floorplan.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,pdn,$(FLOW_STAMPS)/floorplan.sum flow/scripts/pdn.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,scan,$(FLOW_STAMPS)/pdn.sum flow/scripts/scan.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,slices,$(FLOW_STAMPS)/scan.sum flow/scripts/slices.tcl flow/scripts/slice_rule.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,gpl,$(FLOW_STAMPS)/slices.sum flow/scripts/gpl.tcl flow/scripts/stitch.tcl constraints/comp_slice_func.sdc $(FLOW_TCL)))
$(eval $(call content_stamp,place,$(FLOW_STAMPS)/gpl.sum flow/scripts/place.tcl flow/scripts/mirror.tcl flow/scripts/place_report.tcl \
	constraints/comp_slice_func.sdc $(FLOW_TCL)))
$(eval $(call content_stamp,cts,$(FLOW_STAMPS)/place.sum flow/scripts/cts.tcl flow/scripts/sram_clocks.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,postcts,$(FLOW_STAMPS)/cts.sum flow/scripts/postcts.tcl flow/scripts/mirror.tcl flow/scripts/postcts_report.tcl \
	$(FLOW_TCL)))
$(eval $(call content_stamp,grt,$(FLOW_STAMPS)/postcts.sum flow/scripts/grt.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,drt,$(FLOW_STAMPS)/grt.sum flow/scripts/drt.tcl flow/scripts/route_check.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,eco,$(FLOW_STAMPS)/drt.sum flow/scripts/eco_rounds.sh flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/route_check.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,final,$(FLOW_STAMPS)/eco.sum flow/scripts/final.tcl flow/scripts/timing_report.tcl $(FLOW_TCL)))
$(eval $(call content_stamp,gds,$(FLOW_STAMPS)/final.sum flow/scripts/gds_clear_dates.py))

.PHONY: FORCE synth floorplan pdn scan slices gpl place cts postcts grt drt eco final gds picture check-floorplan check-slices \
	route-check-fault fingerprint-check fingerprint-fault

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
slices: $(FLOW_DIR)/slices.odb
gpl: $(FLOW_DIR)/gpl.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
postcts: $(FLOW_DIR)/postcts.odb
grt: $(FLOW_DIR)/grt.odb
drt: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FINAL_DIR)/comp_slice.odb
gds: $(FINAL_DIR)/comp_slice.gds

# Synthesis takes only the period from the SDC (ABC_CLOCK_PERIOD_IN_PS), so an SDC edit reruns
# the stages from global placement on, and not synthesis.
$(FLOW_DIR)/synth.v: $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: synthesis"
	rm -rf $(ORFS_RESULTS) $(FLOW_DIR)/logs/asap7 $(FLOW_DIR)/objects/asap7
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	COUNT_INPUT=$@ bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/count_cells.tcl 2>&1 | tee $(FLOW_LOGS)/synth_count.log' || { rm -f $@; exit 1; }
	$(call fingerprint,synth)

$(FLOW_DIR)/floorplan.odb: $(FLOW_STAMPS)/floorplan.sum | $(FLOW_DIR)/synth.v
	$(call run_stage,floorplan)
	$(call fingerprint,floorplan)

$(FLOW_DIR)/pdn.odb: $(FLOW_STAMPS)/pdn.sum | $(FLOW_DIR)/floorplan.odb
	$(call run_stage,pdn)
	$(call fingerprint,pdn)

$(FLOW_DIR)/scan.odb: $(FLOW_STAMPS)/scan.sum | $(FLOW_DIR)/pdn.odb
	$(call run_stage,scan)
	$(call fingerprint,scan)

$(FLOW_DIR)/slices.odb: $(FLOW_STAMPS)/slices.sum | $(FLOW_DIR)/scan.odb
	$(call run_stage,slices)
	$(call fingerprint,slices)

$(FLOW_DIR)/gpl.odb: $(FLOW_STAMPS)/gpl.sum | $(FLOW_DIR)/slices.odb
	$(call run_stage,gpl)
	$(call fingerprint,gpl)

$(FLOW_DIR)/placed.odb: $(FLOW_STAMPS)/place.sum | $(FLOW_DIR)/gpl.odb
	$(call run_stage,place)
	$(call mirror_stage,place)
	$(call run_stage,place_report)
	COUNT_INPUT=$@ bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/count_cells.tcl 2>&1 | tee $(FLOW_LOGS)/place_count.log' || { rm -f $@; exit 1; }
	$(call fingerprint,place)

$(FLOW_DIR)/cts.odb: $(FLOW_STAMPS)/cts.sum | $(FLOW_DIR)/placed.odb
	$(call run_stage,cts)
	$(call fingerprint,cts)

$(FLOW_DIR)/postcts.odb: $(FLOW_STAMPS)/postcts.sum | $(FLOW_DIR)/cts.odb
	$(call run_stage,postcts)
	$(call mirror_stage,postcts)
	$(call run_stage,postcts_report)
	$(call fingerprint,postcts)

$(FLOW_DIR)/grt.odb: $(FLOW_STAMPS)/grt.sum | $(FLOW_DIR)/postcts.odb
	$(call run_stage,grt)
	$(call fingerprint,grt)

$(FLOW_DIR)/route.odb: $(FLOW_STAMPS)/drt.sum | $(FLOW_DIR)/grt.odb
	$(call run_stage,drt)
	$(call fingerprint,drt)

# Rounds of extraction and repair, each session with a log of its own
$(FLOW_DIR)/eco.odb: $(FLOW_STAMPS)/eco.sum | $(FLOW_DIR)/route.odb
	@echo "flow: eco"
	FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) bash flow/scripts/eco_rounds.sh || { rm -f $@; exit 1; }
	$(call fingerprint,eco)

$(FINAL_DIR)/comp_slice.odb: $(FLOW_STAMPS)/final.sum | $(FLOW_DIR)/eco.odb
	$(call run_stage,final)
	$(call fingerprint,final)

# Stream out with the platform's layer map through ORFS, which finds the LEFs from its results folder
$(FINAL_DIR)/comp_slice.gds: $(FLOW_STAMPS)/gds.sum | $(FINAL_DIR)/comp_slice.odb
	@echo "flow: gds"
	cp $(FINAL_DIR)/comp_slice.def $(ORFS_RESULTS)/6_final.def
	$(ORFS_MAKE) do-klayout_tech do-klayout do-gds-merged 2>&1 | tee $(FLOW_LOGS)/gds.log
	cp $(ORFS_RESULTS)/6_1_merged.gds $@.new
	python3 flow/scripts/gds_clear_dates.py $@.new
	mv $@.new $@
	$(call fingerprint,gds)

# Pictures of the placed and the final design, lanes' slice registers in color, clock buffers in black
picture: $(FLOW_DIR)/placed.png $(FINAL_DIR)/comp_slice.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb flow/scripts/picture.py
	klayout -zz -rd def=$(FLOW_DIR)/placed.def -rd png=$@ -r flow/scripts/picture.py

$(FINAL_DIR)/comp_slice.png: $(FINAL_DIR)/comp_slice.odb flow/scripts/picture.py
	klayout -zz -rd def=$(FINAL_DIR)/comp_slice.def -rd png=$@ -r flow/scripts/picture.py

# Checks on the placed database, or on another one given as CHECK_DB
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-slices: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_slices.tcl

# Show that both routing stages stop on a router report with violations and write no database
# The report is the router's own from run 09's route at iteration 5 (four end-of-line violations).
ROUTE_FAULT = $(FLOW_DIR)/route_fault
route_case = ROUTE_STAGE=$(1) ROUTE_REPORT=$(2) ROUTE_OUTPUT=$(ROUTE_FAULT)/$(1).odb \
	openroad -exit -no_init -no_splash -threads 1 tests/route/check_report.tcl

route-check-fault:
	@rm -rf $(ROUTE_FAULT); mkdir -p $(ROUTE_FAULT); : > $(ROUTE_FAULT)/clean.rpt
	@for stage in drt eco; do \
		for report in tests/cases/route_violations.rpt tests/cases/route_unparsed.rpt $(ROUTE_FAULT)/missing.rpt; do \
			if $(call route_case,$$stage,$$report) > $(ROUTE_FAULT)/case.log 2>&1; then \
				cat $(ROUTE_FAULT)/case.log; echo "FAIL: route-check-fault: $$stage passed on $$report"; exit 1; fi; \
			if [ -e $(ROUTE_FAULT)/$$stage.odb ]; then \
				echo "FAIL: route-check-fault: $$stage wrote its database on $$report"; exit 1; fi; \
			echo "route-check-fault: $$stage stopped on $$(basename $$report): $$(grep -m1 ERROR $(ROUTE_FAULT)/case.log)"; \
		done; \
		$(call route_case,$$stage,$(ROUTE_FAULT)/clean.rpt) > $(ROUTE_FAULT)/case.log 2>&1 || \
			{ cat $(ROUTE_FAULT)/case.log; echo "FAIL: route-check-fault: $$stage stopped on an empty report"; exit 1; }; \
		test -e $(ROUTE_FAULT)/$$stage.odb || { echo "FAIL: route-check-fault: $$stage wrote nothing on an empty report"; exit 1; }; \
		echo "route-check-fault: $$stage wrote its database on an empty report"; \
	done

# Compare every stage's fingerprint with the committed ones of the release build
FLOW_STAGES := synth floorplan pdn scan slices gpl place cts postcts grt drt eco final gds
FLOW_COMMITTED_FINGERPRINTS := signoff/fingerprints/flow

fingerprint-check:
	bash flow/scripts/fingerprint_compare.sh $(FLOW_COMMITTED_FINGERPRINTS) $(FLOW_FINGERPRINTS) $(FLOW_STAGES)

# Show that the comparison stops at the first stage that differs
fingerprint-fault:
	@mkdir -p $(FLOW_DIR)
	@if bash flow/scripts/fingerprint_compare.sh tests/cases/fingerprints/committed tests/cases/fingerprints/built synth place \
		> $(FLOW_DIR)/fingerprint_fault.log 2>&1; then \
		cat $(FLOW_DIR)/fingerprint_fault.log; echo "FAIL: fingerprint-fault: the comparison passed a changed placement"; exit 1; fi
	@grep -q "^fingerprint: first stage that differs: place " $(FLOW_DIR)/fingerprint_fault.log || \
		{ cat $(FLOW_DIR)/fingerprint_fault.log; echo "FAIL: fingerprint-fault: the comparison failed, but not at the place stage"; exit 1; }
	@echo "fingerprint-fault: the comparison stopped as expected:"; grep "differs" $(FLOW_DIR)/fingerprint_fault.log
