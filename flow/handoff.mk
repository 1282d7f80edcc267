# Hand-off views

HANDOFF_DB ?= build/flow/final/comp_slice.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_PARASITICS ?= spef
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_THREADS := 4
HANDOFF_RUN := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CORNER_TCL := flow/scripts/handoff_corner.tcl flow/settings.tcl

# Timing views read the extracted parasitics, or the placement estimate for trial views from a
# database that is not routed yet (HANDOFF_PARASITICS=placement).
HANDOFF_TIMING_INPUTS := $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/comp_slice.spef)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/comp_slice,.gds .lef .v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)

# Run one hand-off session: script, log name, environment
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(3) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/comp_slice.spef \
		$(HANDOFF_RUN) flow/scripts/$(1).tcl 2>&1 | tee $(HANDOFF_LOGS)/$(2).log || { rm -f $@; exit 1; }
endef

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc \
	handoff-check handoff-always

# Run the sessions one at a time, so that the hand-off takes four threads at most
.NOTPARALLEL: handoff handoff-lib handoff-sdc

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check
	@echo "handoff: views in $(HANDOFF_DIR) from $(HANDOFF_DB)"
	@ls -l $(HANDOFF_VIEWS)

handoff-gds: $(HANDOFF_DIR)/comp_slice.gds
handoff-lef: $(HANDOFF_DIR)/comp_slice.lef
handoff-netlist: $(HANDOFF_DIR)/comp_slice.v
handoff-spef: $(HANDOFF_DIR)/comp_slice.spef
handoff-lib: $(HANDOFF_DIR)/comp_slice_ss.lib $(HANDOFF_DIR)/comp_slice_ff.lib
handoff-sdc: $(HANDOFF_DIR)/comp_slice_func.sdc $(HANDOFF_DIR)/comp_slice_shift.sdc

# Stamp the database and the GDS by content
# The views depend on these stamps, not on the files, so that a hand-off target never starts
# the flow's own rules for them. A view is written again only when the content changes, and
# the views of another database are removed first, so that none of them is left behind.
$(HANDOFF_WORK)/database.sum: handoff-always
	@test -f $(HANDOFF_DB) || { echo "handoff: ERROR no database $(HANDOFF_DB); run the flow or set HANDOFF_DB" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(HANDOFF_DB); echo "HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(HANDOFF_VIEWS); echo "handoff: database $(HANDOFF_DB) is new or changed, old views removed"; fi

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
	$(call handoff_session,handoff_lef,lef,HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/comp_slice.v: $(HANDOFF_WORK)/database.sum flow/scripts/handoff_netlist.tcl
	$(call handoff_session,handoff_netlist,netlist,HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/comp_slice.spef: $(HANDOFF_WORK)/database.sum flow/scripts/handoff_spef.tcl
	$(call handoff_session,handoff_spef,spef,HANDOFF_OUTPUT=$@)

$(HANDOFF_DIR)/comp_slice_%.lib: $(HANDOFF_WORK)/database.sum $(HANDOFF_TIMING_INPUTS) \
		flow/scripts/handoff_liberty.tcl $(HANDOFF_CORNER_TCL) constraints/comp_slice_func.sdc
	$(call handoff_session,handoff_liberty,liberty_$*,HANDOFF_CORNER=$* HANDOFF_OUTPUT=$@)

# Copy each mode's constraints, then read them back at SS and FF with the tree built
$(HANDOFF_DIR)/comp_slice_%.sdc: constraints/comp_slice_%.sdc $(HANDOFF_WORK)/database.sum $(HANDOFF_TIMING_INPUTS) \
		flow/scripts/handoff_sdc.tcl $(HANDOFF_CORNER_TCL)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_session,handoff_sdc,sdc_$*_ss,HANDOFF_CORNER=ss HANDOFF_OUTPUT=$@)
	$(call handoff_session,handoff_sdc,sdc_$*_ff,HANDOFF_CORNER=ff HANDOFF_OUTPUT=$@)
	@echo "handoff: wrote $@ ($$(stat -c %s $@) bytes), a copy of $<"

# Compare the pins of the abstract, the netlist and the timing models
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)

handoff-check:
	HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) $(HANDOFF_RUN) scripts/check_handoff.tcl
