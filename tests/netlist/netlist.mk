# Gate-level netlist simulations

NETLIST ?= $(FINAL_DIR)/comp_slice.v
NETLIST_DIR = build/netlist
NETLIST_NAME = $(basename $(notdir $(NETLIST)))
CELL_MODELS = $(NETLIST_DIR)/cells.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v

# Minimum reset length of the specification, in cycles of clk
RESET_CYCLES = 12

.PHONY: scan-shift reset-four-state scan-shift-fault reset-four-state-fault

# Cell models from the installed Liberty
$(NETLIST_DIR)/cells.v: tests/netlist/cell_models.sh
	bash tests/netlist/cell_models.sh $@

# Checks
scan-shift: $(NETLIST_DIR)/cells.v
	bash tests/netlist/scan_shift.sh $(NETLIST) $(NETLIST_DIR)/scan_shift/$(NETLIST_NAME) $(CELL_MODELS)

reset-four-state: $(NETLIST_DIR)/cells.v
	bash tests/netlist/reset_four_state.sh $(NETLIST) $(NETLIST_DIR)/reset/$(NETLIST_NAME) $(RESET_CYCLES) $(CELL_MODELS)

# Fault runs
# The scan shift must fail on a chain cut at one SI pin (found by the trace) and on one flop
# whose SE is tied low (traced as sound, so only the simulation can find it).
scan-shift-fault: $(NETLIST_DIR)/cells.v
	python3 tests/netlist/damage.py cut-si $(NETLIST) $(NETLIST_DIR)/fault_cut_si.v --chain 5 --models $(CELL_MODELS)
	bash tests/netlist/expect_failure.sh "^FAIL: scan chains: chain 5: broken" $(NETLIST_DIR)/fault_cut_si.log \
		bash tests/netlist/scan_shift.sh $(NETLIST_DIR)/fault_cut_si.v $(NETLIST_DIR)/scan_shift/fault_cut_si $(CELL_MODELS)
	python3 tests/netlist/damage.py scan-enable-low $(NETLIST) $(NETLIST_DIR)/fault_scan_enable.v --chain 5 --models $(CELL_MODELS)
	bash tests/netlist/expect_failure.sh "^FAIL: scan shift: chain +5:" $(NETLIST_DIR)/fault_scan_enable.log \
		bash tests/netlist/scan_shift.sh $(NETLIST_DIR)/fault_scan_enable.v $(NETLIST_DIR)/scan_shift/fault_scan_enable $(CELL_MODELS)

# The reset check must fail on the register behind tile_last fed from its own QN, and on
# scan_out[11] moved from its chain's last flop onto the nearest one that the reset does not clear.
reset-four-state-fault: $(NETLIST_DIR)/cells.v
	python3 tests/netlist/damage.py no-reset $(NETLIST) $(NETLIST_DIR)/fault_no_reset.v --port tile_last --models $(CELL_MODELS)
	bash tests/netlist/expect_failure.sh "^FAIL: reset: tile_last unknown" $(NETLIST_DIR)/fault_no_reset.log \
		bash tests/netlist/reset_four_state.sh $(NETLIST_DIR)/fault_no_reset.v $(NETLIST_DIR)/reset/fault_no_reset $(RESET_CYCLES) $(CELL_MODELS)
	python3 tests/netlist/damage.py chain-end-no-reset $(NETLIST) $(NETLIST_DIR)/fault_chain_end.v --chain 11 --models $(CELL_MODELS)
	bash tests/netlist/expect_failure.sh "^FAIL: reset: scan_out\[11\] unknown" $(NETLIST_DIR)/fault_chain_end.log \
		bash tests/netlist/reset_four_state.sh $(NETLIST_DIR)/fault_chain_end.v $(NETLIST_DIR)/reset/fault_chain_end $(RESET_CYCLES) $(CELL_MODELS)
