# Hand-off views

HANDOFF_DB ?= build/flow/final/comp_slice.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_PARASITICS ?= spef
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_THREADS := 4
HANDOFF_RUN := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CORNER_TCL := flow/scripts/handoff_corner.tcl flow/settings.tcl
HANDOFF_CONSTRAINTS := constraints/comp_slice_func.sdc constraints/comp_slice_shift.sdc

# Timing views read the extracted parasitics, or the placement estimate for trial views from a
# database that is not routed yet (HANDOFF_PARASITICS=placement).
HANDOFF_TIMING_INPUTS = $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/comp_slice.spef)

# Modes and corners of the timing views
HANDOFF_SCENES := func_ss func_ff shift_ss shift_ff
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/comp_slice,.gds .lef .v _lvs.v .spef _scan.txt) \
	$(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/comp_slice_$(scene).lib $(HANDOFF_DIR)/comp_slice_$(scene)_early.lib \
		$(HANDOFF_DIR)/comp_slice_$(scene).sdc)
HANDOFF_DERATES = $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_WORK)/derates_$(scene).txt)
HANDOFF_REFERENCES = $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_WORK)/timing_$(scene).txt $(HANDOFF_WORK)/model_arrivals_$(scene).txt) \
	$(HANDOFF_DERATES)
HANDOFF_MANIFEST = $(HANDOFF_DIR)/comp_slice_manifest.txt

# Run one hand-off session: script, log name, environment
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	start=$$SECONDS; $(3) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/comp_slice.spef \
		$(HANDOFF_RUN) $(1) 2>&1 | tee $(HANDOFF_LOGS)/$(2).log || { rm -f $@; exit 1; }; \
		echo "handoff: $(2) session took $$((SECONDS - start)) s"
endef

.PHONY: handoff-repeat-check handoff handoff-gds handoff-lef handoff-netlist handoff-lvs-netlist handoff-spef handoff-lib handoff-sdc handoff-scan \
	handoff-check handoff-check-fault handoff-lvs-fault handoff-models-fault handoff-ocv-fault handoff-derates handoff-always

# Run the sessions one at a time, so that the hand-off takes four threads at most
.NOTPARALLEL: handoff handoff-lib handoff-sdc handoff-check handoff-derates

# Build the views and the block's derated timing, check them, then list the views in the manifest
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DERATES) $(HANDOFF_WORK)/database_fingerprint.txt
	@start=$$SECONDS; rm -f $(HANDOFF_MANIFEST); \
	$(MAKE) --no-print-directory handoff-check; \
	echo "handoff: checks took $$((SECONDS - start)) s"
	@{ echo "# comp_slice hand-off views"; \
	echo "# Written by make handoff (flow/handoff.mk) from $(notdir $(HANDOFF_DB)), fingerprint SHA-256 $$(sed -n 's/^sha256 //p' $(HANDOFF_WORK)/database_fingerprint.txt)"; \
	printf '%-26s %12s  %s\n' "# file" bytes SHA-256; \
	for view in $(notdir $(HANDOFF_VIEWS)); do \
		printf '%-26s %12d  %s\n' $$view $$(stat -c %s $(HANDOFF_DIR)/$$view) $$(sha256sum $(HANDOFF_DIR)/$$view | cut -d' ' -f1); \
	done; } > $(HANDOFF_MANIFEST).new
	@mv $(HANDOFF_MANIFEST).new $(HANDOFF_MANIFEST)
	@echo "handoff: views in $(HANDOFF_DIR) from $(HANDOFF_DB), listed in $(HANDOFF_MANIFEST)"
	@cat $(HANDOFF_MANIFEST)

handoff-gds: $(HANDOFF_DIR)/comp_slice.gds
handoff-lef: $(HANDOFF_DIR)/comp_slice.lef
handoff-netlist: $(HANDOFF_DIR)/comp_slice.v
handoff-lvs-netlist: $(HANDOFF_DIR)/comp_slice_lvs.v
handoff-spef: $(HANDOFF_DIR)/comp_slice.spef
handoff-lib: $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/comp_slice_$(scene).lib $(HANDOFF_DIR)/comp_slice_$(scene)_early.lib)
handoff-sdc: $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/comp_slice_$(scene).sdc)
handoff-scan: $(HANDOFF_DIR)/comp_slice_scan.txt

# Stamp the database and the GDS by content
# The views depend on these stamps, not on the files, so that a hand-off target never starts
# the flow's own rules for them. A view is written again only when the content changes, and
# the views of another database are removed first, so that none of them is left behind.
$(HANDOFF_WORK)/database.sum: handoff-always
	@test -f $(HANDOFF_DB) || { echo "handoff: ERROR no database $(HANDOFF_DB); run the flow or set HANDOFF_DB" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(HANDOFF_DB); echo "HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(HANDOFF_VIEWS) $(HANDOFF_REFERENCES) $(HANDOFF_MANIFEST); echo "handoff: database $(HANDOFF_DB) is new or changed, old views removed"; fi

# Name the database by its fingerprint
# The .odb file's bytes do not repeat from the global-route stage on (a few hundred bytes, among
# them the pin access pattern numbers of some instances), while every instance, net, wire and
# pin repeats. The manifest therefore names the database by the SHA-256 of its DEF.
$(HANDOFF_WORK)/database_fingerprint.txt: $(HANDOFF_WORK)/database.sum flow/scripts/fingerprint.sh
	bash flow/scripts/fingerprint.sh handoff $(HANDOFF_DB) $@

$(HANDOFF_WORK)/gds.sum: handoff-always
	@test -f $(HANDOFF_GDS) || { echo "handoff: ERROR no GDS $(HANDOFF_GDS); the final stage writes it (make gds)" >&2; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the layout of the final stage
$(HANDOFF_DIR)/comp_slice.gds: $(HANDOFF_WORK)/database.sum $(HANDOFF_WORK)/gds.sum
	@test "$$(od -An -tx1 -N4 $(HANDOFF_GDS) | tr -d ' ')" = 00060002 || { echo "handoff: ERROR $(HANDOFF_GDS) has no GDSII header" >&2; exit 1; }
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@
	@echo "handoff: wrote $@ ($$(stat -c %s $@) bytes), a copy of $(HANDOFF_GDS)"

$(HANDOFF_DIR)/comp_slice.lef: $(HANDOFF_WORK)/database.sum flow/scripts/handoff_lef.tcl flow/settings.tcl
	$(call handoff_session,flow/scripts/handoff_lef.tcl,lef,HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/comp_slice.v: $(HANDOFF_WORK)/database.sum flow/scripts/handoff_netlist.tcl
	$(call handoff_session,flow/scripts/handoff_netlist.tcl,netlist,HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/comp_slice_lvs.v: $(HANDOFF_WORK)/database.sum flow/scripts/handoff_lvs_netlist.tcl
	$(call handoff_session,flow/scripts/handoff_lvs_netlist.tcl,lvs_netlist,HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/comp_slice.spef: $(HANDOFF_WORK)/database.sum flow/scripts/handoff_spef.tcl
	$(call handoff_session,flow/scripts/handoff_spef.tcl,spef,HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/comp_slice_scan.txt: $(HANDOFF_WORK)/database.sum scripts/scan_description.tcl flow/settings.tcl
	$(call handoff_session,scripts/scan_description.tcl,scan,SCAN_DB=$(HANDOFF_DB) SCAN_OUTPUT=$@)

# Write the latest and the earliest timing model for each mode and corner
# The step writes the earliest model and the block's clock-to-output beside the latest model.
$(HANDOFF_DIR)/comp_slice_%.lib: $(HANDOFF_WORK)/database.sum $(HANDOFF_TIMING_INPUTS) \
		flow/scripts/handoff_liberty.tcl $(HANDOFF_CORNER_TCL) $(HANDOFF_CONSTRAINTS)
	@rm -f $(HANDOFF_DIR)/comp_slice_$*_early.lib $(HANDOFF_WORK)/model_arrivals_$*.txt
	$(call handoff_session,flow/scripts/handoff_liberty.tcl,liberty_$*,HANDOFF_MODE=$(call handoff_mode,$*) \
		HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/comp_slice_%_early.lib: $(HANDOFF_DIR)/comp_slice_%.lib
	@test -f $@ || { echo "handoff: ERROR the model step of $* wrote no $@" >&2; exit 1; }

# Resolve each mode's constraints at each corner, and record the block timing they must give
$(HANDOFF_DIR)/comp_slice_%.sdc $(HANDOFF_WORK)/timing_%.txt: $(HANDOFF_WORK)/database.sum $(HANDOFF_TIMING_INPUTS) \
		flow/scripts/handoff_sdc.tcl $(HANDOFF_CORNER_TCL) $(HANDOFF_CONSTRAINTS)
	$(call handoff_session,flow/scripts/handoff_sdc.tcl,sdc_$*,HANDOFF_MODE=$(call handoff_mode,$*) \
		HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_OUTPUT=$(HANDOFF_DIR)/comp_slice_$*.sdc \
		HANDOFF_REFERENCE=$(HANDOFF_WORK)/timing_$*.txt)

# Check the pins across the views, then time each hand-off SDC on the views alone
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_REFERENCE ?= $(HANDOFF_WORK)

handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) $(HANDOFF_RUN) scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_pins.log || status=1; \
	klayout -b -r scripts/check_lvs_netlist.py -rd gds=$(HANDOFF_CHECK_DIR)/comp_slice.gds \
		-rd netlist=$(HANDOFF_CHECK_DIR)/comp_slice_lvs.v 2>&1 | tee $(HANDOFF_LOGS)/check_lvs_netlist.log || status=1; \
	for scene in $(HANDOFF_SCENES); do \
		HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_CHECK_REFERENCE=$(HANDOFF_CHECK_REFERENCE) \
		HANDOFF_MODE=$${scene%_*} HANDOFF_CORNER=$${scene#*_} \
		$(HANDOFF_RUN) scripts/check_handoff_timing.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_timing_$$scene.log || status=1; \
		HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_CHECK_REFERENCE=$(HANDOFF_CHECK_REFERENCE) \
		HANDOFF_MODE=$${scene%_*} HANDOFF_CORNER=$${scene#*_} \
		$(HANDOFF_RUN) scripts/check_handoff_models.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_models_$$scene.log || status=1; \
	done; \
	grep -h "^check_\(handoff\|handoff_timing\|handoff_models\|lvs_netlist\): \(PASS\|FAIL\)" $(HANDOFF_LOGS)/check_pins.log \
		$(HANDOFF_LOGS)/check_lvs_netlist.log \
		$(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_LOGS)/check_timing_$(scene).log $(HANDOFF_LOGS)/check_models_$(scene).log) || true; \
	exit $$status

# Show that the timing check fails on a hand-off SDC with one port delay moved by 5 ps
# The worst slack does not move with cmd_ready, so only the comparison port by port finds it.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-check-fault: $(HANDOFF_DIR)/comp_slice.v $(HANDOFF_DIR)/comp_slice.spef $(HANDOFF_DIR)/comp_slice_func_ss.sdc
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	ln -s $(abspath $(HANDOFF_DIR)/comp_slice.v) $(abspath $(HANDOFF_DIR)/comp_slice.spef) $(HANDOFF_FAULT)/
	awk '/^set_output_delay -clock clk -max [0-9.]+ \[get_ports cmd_ready\]$$/ { $$5 = sprintf("%.3f", $$5 + 5); moved++ } { print } END { exit moved != 1 }' \
		$(HANDOFF_DIR)/comp_slice_func_ss.sdc > $(HANDOFF_FAULT)/comp_slice_func_ss.sdc
	@diff $(HANDOFF_DIR)/comp_slice_func_ss.sdc $(HANDOFF_FAULT)/comp_slice_func_ss.sdc || true
	@if HANDOFF_CHECK_DIR=$(HANDOFF_FAULT) HANDOFF_CHECK_REFERENCE=$(HANDOFF_CHECK_REFERENCE) HANDOFF_MODE=func HANDOFF_CORNER=ss \
		$(HANDOFF_RUN) scripts/check_handoff_timing.tcl 2>&1 | tee $(HANDOFF_FAULT)/check.log; then \
		echo "FAIL: handoff-check-fault: the timing check passed with a moved port delay"; exit 1; fi
	@grep -q "^FAIL: cmd_ready setup/hold slack" $(HANDOFF_FAULT)/check.log || \
		{ echo "FAIL: handoff-check-fault: the timing check failed, but not on cmd_ready"; exit 1; }
	@echo "handoff-check-fault: the timing check failed as expected: $$(grep -m1 '^FAIL: cmd_ready' $(HANDOFF_FAULT)/check.log)"

# Show that the LVS netlist check fails on the netlist without decaps and on one decap short
handoff-lvs-fault: $(HANDOFF_DIR)/comp_slice.gds $(HANDOFF_DIR)/comp_slice.v $(HANDOFF_DIR)/comp_slice_lvs.v
	rm -rf $(HANDOFF_FAULT)/lvs
	mkdir -p $(HANDOFF_FAULT)/lvs
	awk '!dropped && /^ DECAPx10_ASAP7_75t_R / { skip = 1; dropped = 1 } !skip { print } skip && /;$$/ { skip = 0 } END { exit !dropped }' \
		$(HANDOFF_DIR)/comp_slice_lvs.v > $(HANDOFF_FAULT)/lvs/one_decap_short.v
	@for netlist in $(HANDOFF_DIR)/comp_slice.v $(HANDOFF_FAULT)/lvs/one_decap_short.v; do \
		if klayout -b -r scripts/check_lvs_netlist.py -rd gds=$(HANDOFF_DIR)/comp_slice.gds -rd netlist=$$netlist \
			> $(HANDOFF_FAULT)/lvs/check.log 2>&1; then \
			cat $(HANDOFF_FAULT)/lvs/check.log; echo "FAIL: handoff-lvs-fault: the check passed $$netlist"; exit 1; fi; \
		echo "handoff-lvs-fault: $$(basename $$netlist) failed as expected:"; grep "FAIL" $(HANDOFF_FAULT)/lvs/check.log | head -4; \
	done

# Show that the model check fails on a pair whose earliest model is the latest one
handoff-models-fault: $(HANDOFF_DIR)/comp_slice.v $(HANDOFF_DIR)/comp_slice.lef $(HANDOFF_DIR)/comp_slice_func_ss.lib \
		$(HANDOFF_WORK)/model_arrivals_func_ss.txt $(HANDOFF_WORK)/derates_func_ss.txt
	rm -rf $(HANDOFF_FAULT)/models
	mkdir -p $(HANDOFF_FAULT)/models
	ln -s $(abspath $(HANDOFF_DIR)/comp_slice.v) $(abspath $(HANDOFF_DIR)/comp_slice.lef) \
		$(abspath $(HANDOFF_DIR)/comp_slice_func_ss.lib) $(HANDOFF_FAULT)/models/
	cp $(HANDOFF_DIR)/comp_slice_func_ss.lib $(HANDOFF_FAULT)/models/comp_slice_func_ss_early.lib
	@if HANDOFF_CHECK_DIR=$(HANDOFF_FAULT)/models HANDOFF_CHECK_REFERENCE=$(HANDOFF_CHECK_REFERENCE) HANDOFF_MODE=func HANDOFF_CORNER=ss \
		$(HANDOFF_RUN) scripts/check_handoff_models.tcl > $(HANDOFF_FAULT)/models/check.log 2>&1; then \
		cat $(HANDOFF_FAULT)/models/check.log; echo "FAIL: handoff-models-fault: the model check passed without earliest arcs"; exit 1; fi
	@grep -q "^FAIL: .* min: model" $(HANDOFF_FAULT)/models/check.log || \
		{ cat $(HANDOFF_FAULT)/models/check.log; echo "FAIL: handoff-models-fault: the model check failed, but not on an earliest arrival"; exit 1; }
	@echo "handoff-models-fault: the model check failed as expected:"; grep "FAIL" $(HANDOFF_FAULT)/models/check.log | tail -3

# Show that the model check fails on a pin whose setup and hold are 5 ps shorter than the derated block's
# The latest model loses 5 ps of the setup of cmd_valid and the earliest model 5 ps of its hold,
# both on the rising edge, so the check must find one in each model.
HANDOFF_SHORTEN = awk 'BEGIN { FS = OFS = "\"" } /^    pin\(/ { pin = $$2; type = "" } /timing_type :/ { type = $$0; sub(/.*: /, "", type); sub(/;.*/, "", type) } \
	/_constraint\(/ { edge = $$0 } pin == "cmd_valid" && type == arc && edge ~ /rise_constraint/ && /values\(/ { $$2 = sprintf("%.5f", $$2 - 5); moved++ } \
	{ print } END { exit moved != 1 }'

handoff-ocv-fault: $(HANDOFF_DIR)/comp_slice.v $(HANDOFF_DIR)/comp_slice.lef $(HANDOFF_DIR)/comp_slice_func_ss.lib \
		$(HANDOFF_WORK)/model_arrivals_func_ss.txt $(HANDOFF_WORK)/derates_func_ss.txt
	rm -rf $(HANDOFF_FAULT)/ocv
	mkdir -p $(HANDOFF_FAULT)/ocv
	ln -s $(abspath $(HANDOFF_DIR)/comp_slice.v) $(abspath $(HANDOFF_DIR)/comp_slice.lef) $(HANDOFF_FAULT)/ocv/
	$(HANDOFF_SHORTEN) arc=setup_rising $(HANDOFF_DIR)/comp_slice_func_ss.lib > $(HANDOFF_FAULT)/ocv/comp_slice_func_ss.lib
	$(HANDOFF_SHORTEN) arc=hold_rising $(HANDOFF_DIR)/comp_slice_func_ss_early.lib > $(HANDOFF_FAULT)/ocv/comp_slice_func_ss_early.lib
	@diff $(HANDOFF_DIR)/comp_slice_func_ss.lib $(HANDOFF_FAULT)/ocv/comp_slice_func_ss.lib || true
	@diff $(HANDOFF_DIR)/comp_slice_func_ss_early.lib $(HANDOFF_FAULT)/ocv/comp_slice_func_ss_early.lib || true
	@if HANDOFF_CHECK_DIR=$(HANDOFF_FAULT)/ocv HANDOFF_CHECK_REFERENCE=$(HANDOFF_CHECK_REFERENCE) HANDOFF_MODE=func HANDOFF_CORNER=ss \
		$(HANDOFF_RUN) scripts/check_handoff_models.tcl > $(HANDOFF_FAULT)/ocv/check.log 2>&1; then \
		cat $(HANDOFF_FAULT)/ocv/check.log; echo "FAIL: handoff-ocv-fault: the model check passed with shortened setup and hold"; exit 1; fi
	@grep -q "^FAIL: cmd_valid setup rise: model" $(HANDOFF_FAULT)/ocv/check.log && grep -q "^FAIL: cmd_valid hold rise: model" $(HANDOFF_FAULT)/ocv/check.log || \
		{ cat $(HANDOFF_FAULT)/ocv/check.log; echo "FAIL: handoff-ocv-fault: the model check failed, but not on the setup and hold of cmd_valid"; exit 1; }
	@echo "handoff-ocv-fault: the model check failed as expected:"; grep "cmd_valid\|FAIL" $(HANDOFF_FAULT)/ocv/check.log

# Measure the block's own derated timing against each timing model
handoff-derates: $(HANDOFF_DERATES)

$(HANDOFF_WORK)/derates_%.txt: $(HANDOFF_WORK)/database.sum $(HANDOFF_TIMING_INPUTS) $(HANDOFF_DIR)/comp_slice_%.lib \
		flow/scripts/handoff_derates.tcl $(HANDOFF_CORNER_TCL) $(HANDOFF_CONSTRAINTS)
	$(call handoff_session,flow/scripts/handoff_derates.tcl,derates_$*,HANDOFF_MODE=$(call handoff_mode,$*) \
		HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_MODEL=$(HANDOFF_DIR)/comp_slice_$*.lib HANDOFF_OUTPUT=$@)

# Compare the manifest with the committed one of the release build
HANDOFF_COMMITTED_MANIFEST := signoff/fingerprints/handoff/comp_slice_manifest.txt

handoff-repeat-check:
	@test -f $(HANDOFF_MANIFEST) || { echo "handoff: ERROR no manifest $(HANDOFF_MANIFEST); run make handoff first"; exit 1; }
	@if cmp -s $(HANDOFF_COMMITTED_MANIFEST) $(HANDOFF_MANIFEST); then \
		echo "handoff: every view's size and SHA-256 equal the release build's ($(HANDOFF_COMMITTED_MANIFEST))"; \
	else \
		echo "handoff: ERROR the manifest differs from the release build's:"; diff $(HANDOFF_COMMITTED_MANIFEST) $(HANDOFF_MANIFEST); exit 1; \
	fi
