# ECO 1: a tile's first command becomes active at the edge after its TILE_START

ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_SYNTH = $(ECO1_DIR)/synth.v
ECO1_FINAL = $(ECO1_DIR)/final
ECO1_DB = $(ECO1_FINAL)/comp_slice.odb
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_FROZEN = rtl tb tests model design.json
ECO1_STAMPS = $(ECO1_DIR)/stamps

.PHONY: eco1-src eco1-synth eco1-cones eco1 eco1-gds eco1-design eco1-bench eco1-bench-fault eco1-function eco1-signoff eco1-signoff-tool eco1-signoff-own \
	eco1-start-check eco1-fingerprint-check

eco1-src: $(ECO1_STAMPS)/src.done
eco1-synth: $(ECO1_SYNTH)
eco1-cones: $(ECO1_DIR)/cones.tcl
eco1: $(ECO1_DB)
eco1-gds: $(ECO1_FINAL)/comp_slice.gds
eco1-design: $(ECO1_DIR)/design.json

# Stamp the frozen sources and the patches by content
$(ECO1_STAMPS)/src.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; find $(ECO1_FROZEN) $(ECO1_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco1: frozen sources or patches changed"; fi

# Copy the frozen sources and apply the patches
$(ECO1_STAMPS)/src.done: $(ECO1_STAMPS)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_FROZEN) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Point the sign-off design description at the patched copy
# The bench runs from the project's root, so each run is told where the patched cases are.
$(ECO1_DIR)/design.json: $(ECO1_STAMPS)/src.done
	python3 -c 'import json, sys; \
	src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
	design["files"] = [src + "/" + name for name in design["files"]]; \
	bench = design["bench"]; \
	bench["files"] = [src + "/" + name for name in bench["files"]]; \
	bench["data"] = [src + "/" + name for name in bench["data"]]; \
	bench["plusargs"] = [args + " +cases=" + src + "/tests/cases" for args in bench["plusargs"]]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $@
	@echo "eco1: wrote $@"

# Synthesize the patched RTL with the frozen synthesis settings
# Yosys names each cell's source by its path from the flow's folder to the patched copy, which
# runs through the build folder's real place. The netlist names the copy as eco1/src instead,
# so that it does not depend on where the build folder lies.
$(ECO1_SYNTH): $(ECO1_STAMPS)/src.done
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO1_DIR)/synth RTL_DIR=$(ECO1_SRC)/rtl
	sed 's#\(["|]\)[^"|]*/src/rtl/#\1eco1/src/rtl/#g' $(ECO1_DIR)/synth/synth.v > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	$(call eco1_fingerprint,synth)

# Write the fan-in cones of the changed registers from the patched netlist
# Each step below reruns when the content of its inputs changes, not their dates.
$(ECO1_STAMPS)/cones.sum: $(ECO1_SYNTH) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(ECO1_SYNTH) eco/eco1/registers.txt flow/scripts/eco_cones.tcl | sed 's| $(ECO1_DIR)/| |' > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco1: inputs of the cones changed"; fi

$(ECO1_DIR)/cones.tcl: $(ECO1_STAMPS)/cones.sum
	@mkdir -p $(ECO1_DIR)/logs
	ECO_NETLIST=$(ECO1_SYNTH) ECO_REGISTERS=eco/eco1/registers.txt ECO_OUTPUT=$@ \
		bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/eco_cones.tcl 2>&1 | tee $(ECO1_DIR)/logs/cones.log' || { rm -f $@; exit 1; }

# Fingerprint an ECO stage's database
ECO1_FINGERPRINTS = $(ECO1_DIR)/fingerprints
ECO1_STAGES := synth eco_route eco_repair eco final gds
define eco1_fingerprint
	@mkdir -p $(ECO1_FINGERPRINTS)
	bash flow/scripts/fingerprint.sh $(1) $(or $(2),$@) $(ECO1_FINGERPRINTS)/$(1).txt || { rm -f $@; exit 1; }
endef

# Check that the start database is the committed release database before the ECO touches it
# On a difference, the flow's own fingerprints name the first stage where the build went another way.
ECO1_START_DB ?= $(FINAL_DIR)/comp_slice.odb

eco1-start-check:
	@mkdir -p $(ECO1_FINGERPRINTS)
	bash flow/scripts/fingerprint.sh final $(ECO1_START_DB) $(ECO1_DIR)/start_fingerprint.txt
	@if cmp -s $(ECO1_DIR)/start_fingerprint.txt $(FLOW_COMMITTED_FINGERPRINTS)/final.txt; then \
		echo "eco1: the start database $(ECO1_START_DB) is the committed release database"; \
	else \
		echo "eco1: ERROR the start database $(ECO1_START_DB) is not the committed release database"; \
		diff $(FLOW_COMMITTED_FINGERPRINTS)/final.txt $(ECO1_DIR)/start_fingerprint.txt || true; \
		bash flow/scripts/fingerprint_compare.sh $(FLOW_COMMITTED_FINGERPRINTS) $(FLOW_FINGERPRINTS) $(FLOW_STAGES) || true; \
		exit 1; \
	fi

# Compare every ECO stage's fingerprint with the committed ones
eco1-fingerprint-check:
	bash flow/scripts/fingerprint_compare.sh signoff/fingerprints/eco1 $(ECO1_FINGERPRINTS) $(ECO1_STAGES)

# Stamp the ECO stage's inputs: the cones, the released database's stamps and the scripts
$(ECO1_STAMPS)/eco.sum: $(ECO1_DIR)/cones.tcl $(FLOW_STAMPS)/final.sum FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(ECO1_DIR)/cones.tcl $(FLOW_STAMPS)/final.sum flow/scripts/eco_functional.tcl flow/scripts/route_check.tcl \
		$(FLOW_TCL) | sed 's| $(ECO1_DIR)/| |; s| $(FLOW_DIR)/| |' > $$new; \
	echo "THREADS=$(FLOW_THREADS)" >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco1: inputs of the ECO stage changed"; fi

# Apply the cones to the released database, place, repair and route them
$(ECO1_DIR)/eco_route.odb: $(ECO1_STAMPS)/eco.sum | $(FINAL_DIR)/comp_slice.odb
	@mkdir -p $(ECO1_DIR)/logs
	$(MAKE) --no-print-directory eco1-start-check ECO1_START_DB=$(FINAL_DIR)/comp_slice.odb
	@echo "eco1: patching $(FINAL_DIR)/comp_slice.odb"
	FLOW_DIR=$(ECO1_DIR) ECO_INPUT=$(FINAL_DIR)/comp_slice.odb ECO_PATCH=$(ECO1_DIR)/cones.tcl \
		ECO_PREFIX=eco1_ bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/eco_functional.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco.log' || { rm -f $@; exit 1; }
	$(call eco1_fingerprint,eco_route)

# Record the released slack from the registers that the patch reads, time the routed patch on its
# own extraction, repair the new logic and the released paths that it slowed, put the fill back
# Then swap the ECO's own cells on any path still failing to SLVT, which moves no wire
$(ECO1_DIR)/eco.odb: $(ECO1_DIR)/eco_route.odb flow/scripts/eco_functional_repair.tcl flow/scripts/eco_functional_vt.tcl \
		flow/scripts/extract.tcl flow/scripts/eco_released.tcl flow/scripts/eco_released_slack.tcl
	ECO_INPUT=$(FINAL_DIR)/comp_slice.odb ECO_SPEF=$(FINAL_SPEF) ECO_PATCH=$(ECO1_DIR)/cones.tcl \
		ECO_OUTPUT=$(ECO1_DIR)/released_slack.tcl \
		bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/eco_released_slack.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco_released_slack.log' || { rm -f $@; exit 1; }
	ECO_INPUT=$(ECO1_DIR)/eco_route.odb ECO_SPEF=$(ECO1_DIR)/eco_route.spef \
		bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/extract.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco_extract.log' || { rm -f $@; exit 1; }
	FLOW_DIR=$(ECO1_DIR) ECO_PREFIX=eco1_ \
		bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/eco_functional_repair.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco_repair.log' || { rm -f $@; exit 1; }
	$(call eco1_fingerprint,eco_repair,$(ECO1_DIR)/eco_filled.odb)
	ECO_INPUT=$(ECO1_DIR)/eco_filled.odb ECO_SPEF=$(ECO1_DIR)/eco_filled.spef \
		bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/extract.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco_filled_extract.log' || { rm -f $@; exit 1; }
	FLOW_DIR=$(ECO1_DIR) ECO_START=$(FINAL_DIR)/comp_slice.odb \
		bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/eco_functional_vt.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco_vt.log' || { rm -f $@; exit 1; }
	$(call eco1_fingerprint,eco)

# Fill, extract and report as the frozen final stage does
$(ECO1_DB): $(ECO1_DIR)/eco.odb flow/scripts/final.tcl flow/scripts/timing_report.tcl
	FLOW_DIR=$(ECO1_DIR) bash -o pipefail -c '$(OPENROAD_RUN) flow/scripts/final.tcl 2>&1 | tee $(ECO1_DIR)/logs/final.log' || { rm -f $@; exit 1; }
	$(call eco1_fingerprint,final)

# Stream out as the frozen flow does
ECO1_ORFS_RESULTS = $(ECO1_DIR)/results/asap7/comp_slice/base

$(ECO1_FINAL)/comp_slice.gds: $(ECO1_DB) flow/scripts/gds_clear_dates.py
	mkdir -p $(ECO1_ORFS_RESULTS) $(ECO1_DIR)/logs/asap7/comp_slice/base $(ECO1_DIR)/objects/asap7/comp_slice/base
	cp $(ECO1_FINAL)/comp_slice.def $(ECO1_ORFS_RESULTS)/6_final.def
	$(ORFS_MAKE) WORK_HOME=$(abspath $(ECO1_DIR)) do-klayout_tech do-klayout do-gds-merged 2>&1 | tee $(ECO1_DIR)/logs/gds.log
	cp $(ECO1_ORFS_RESULTS)/6_1_merged.gds $@.new
	python3 flow/scripts/gds_clear_dates.py $@.new
	mv $@.new $@
	$(call eco1_fingerprint,gds)

# Run the patched testbench on the patched RTL, at both lane counts
eco1-bench: $(ECO1_STAMPS)/src.done
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tb/bench.mk bench bench-lanes4 BENCH_DIR=$(abspath $(ECO1_DIR)/bench)

# Show that the patched testbench's first-fill check fails on the frozen RTL
eco1-bench-fault: $(ECO1_STAMPS)/src.done
	rm -rf $(ECO1_DIR)/frozen_rtl
	mkdir -p $(ECO1_DIR)/frozen_rtl
	cp -r $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(ECO1_DIR)/frozen_rtl/
	cp -r rtl $(ECO1_DIR)/frozen_rtl/
	@if $(MAKE) --no-print-directory -C $(ECO1_DIR)/frozen_rtl -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO1_DIR)/frozen_rtl/bench) \
		> $(ECO1_DIR)/frozen_rtl/bench.log 2>&1; then \
		echo "FAIL: eco1-bench-fault: the patched testbench passed the frozen RTL"; exit 1; fi
	@grep -q "first fill of tile .*N = 2 edges" $(ECO1_DIR)/frozen_rtl/bench/default/case=workload.log || \
		{ echo "FAIL: eco1-bench-fault: the workload run failed, but not on the first fill"; exit 1; }
	@echo "eco1-bench-fault: the frozen RTL failed as expected:"
	@grep -h "^bench: FAIL\|^bench: [0-9]* passed" $(ECO1_DIR)/frozen_rtl/bench.log

# Sign-off checks of ECO 1 that need only the sources
eco1-function: $(ECO1_DIR)/design.json
	signoff run signoff/comp_slice_eco1.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco1_function

# Every check of the sign-off command on the ECO database
eco1-signoff-tool: $(ECO1_DIR)/design.json $(ECO1_SYNTH) $(ECO1_FINAL)/comp_slice.gds
	@mkdir -p build/signoff
	bash -o pipefail -c 'signoff run signoff/comp_slice_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/eco1 2>&1 | tee build/signoff/eco1.log'

# The own checks on the ECO database
ECO1_OWN_CHECKS := scan-shift reset-four-state check-slices check-floorplan check-insertion check-vt

eco1-signoff-own: $(ECO1_DB)
	@mkdir -p build/signoff; failed=""; \
	for check in $(ECO1_OWN_CHECKS); do \
		echo "=== own check on the ECO 1 database: $$check"; \
		case $$check in \
			scan-shift|reset-four-state) \
				command="$(MAKE) --no-print-directory $$check NETLIST=$(ECO1_FINAL)/comp_slice.v NETLIST_DIR=$(ECO1_DIR)/netlist";; \
			check-slices|check-floorplan) \
				command="$(MAKE) --no-print-directory $$check CHECK_DB=$(ECO1_DB)";; \
			check-insertion) \
				command="env CHECK_DB=$(ECO1_DB) CHECK_SPEF=$(ECO1_FINAL)/comp_slice.spef $(OPENROAD_RUN) scripts/check_insertion.tcl";; \
			check-vt) \
				command="env COUNT_INPUT=$(ECO1_DB) $(OPENROAD_RUN) flow/scripts/count_cells.tcl";; \
		esac; \
		$$command > build/signoff/eco1_own_$$check.log 2>&1 || failed="$$failed $$check"; \
		tail -3 build/signoff/eco1_own_$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks on the ECO 1 database failed:$$failed"; exit 1; fi; \
	echo "own checks on the ECO 1 database: all passed"

# Layout picture with the ECO's cells marked
$(ECO1_FINAL)/comp_slice.png: $(ECO1_DB) flow/scripts/picture.py
	klayout -zz -rd def=$(ECO1_FINAL)/comp_slice.def -rd png=$@ -rd mark=eco1_ -r flow/scripts/picture.py
