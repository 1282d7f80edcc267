# Testbench of comp_slice in Verilator

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 0.8417
BENCH_RTL = $(sort $(wildcard rtl/*.v))
BENCH_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_L.v
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) tb/comp_slice_tb.sv
BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --timescale 1ns/1ps --top-module comp_slice_tb

.PHONY: bench bench-lanes4

# Run every line of a run list through a bench binary: $(1) binary, $(2) list, $(3) log folder
define run_bench
	@passed=0; failed=0; \
	while read -r args; do \
	    [ -n "$$args" ] || continue; \
	    name=$$(printf '%s' "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	    log=$(3)/$$name.log; \
	    echo "bench: running $$args"; \
	    start=$$(date +%s.%N); \
	    code=0; \
	    $(1) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || code=$$?; \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	    verdict=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	    grep '^FIGURE fill' $$log | sed 's/^/bench:   /' || true; \
	    if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        passed=$$((passed + 1)); \
	        echo "bench: PASS in $$seconds s"; \
	    else \
	        failed=$$((failed + 1)); \
	        grep '^ERROR' $$log | head -n 3 | sed 's/^/bench:   /' || true; \
	        echo "bench: FAIL in $$seconds s: $$verdict (log $$log)"; \
	    fi; \
	done < $(2); \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Build at the default LANES
$(BENCH_DIR)/default/Vcomp_slice_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/default
	@echo "bench: building the testbench at the default LANES (2)"
	@$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/default $(BENCH_SOURCES) > $(BENCH_DIR)/default/build.log 2>&1 || \
	    { grep '%Error' $(BENCH_DIR)/default/build.log | head -n 20; echo "bench: build failed (log $(BENCH_DIR)/default/build.log)"; exit 1; }

# Build at LANES = 4
$(BENCH_DIR)/lanes4/Vcomp_slice_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/lanes4
	@echo "bench: building the testbench at LANES = 4"
	@$(BENCH_VERILATOR) -DCOMP_SLICE_LANES=4 -Mdir $(BENCH_DIR)/lanes4 $(BENCH_SOURCES) > $(BENCH_DIR)/lanes4/build.log 2>&1 || \
	    { grep '%Error' $(BENCH_DIR)/lanes4/build.log | head -n 20; echo "bench: build failed (log $(BENCH_DIR)/lanes4/build.log)"; exit 1; }

# Run the list of tb/runs.json
bench: $(BENCH_DIR)/default/Vcomp_slice_tb tb/runs.json
	@python3 -c 'import json; print("\n".join(json.load(open("tb/runs.json"))))' > $(BENCH_DIR)/default/runs.txt
	$(call run_bench,$(BENCH_DIR)/default/Vcomp_slice_tb,$(BENCH_DIR)/default/runs.txt,$(BENCH_DIR)/default)

# Run the small case and the fill workload at LANES = 4
bench-lanes4: $(BENCH_DIR)/lanes4/Vcomp_slice_tb
	@printf '%s\n' '+case=short' '+case=workload' > $(BENCH_DIR)/lanes4/runs.txt
	$(call run_bench,$(BENCH_DIR)/lanes4/Vcomp_slice_tb,$(BENCH_DIR)/lanes4/runs.txt,$(BENCH_DIR)/lanes4)
