# Formal proofs of the blend datapath

REPO ?= $(abspath ../..)
RTL_DIR ?= $(REPO)/rtl
BUILD_DIR ?= $(REPO)/build/formal

.PHONY: all mul clean

all: mul

# Prove the multiplier against the rounding formula for every input
mul:
	mkdir -p $(BUILD_DIR)
	sed 's|RTL_DIR|$(RTL_DIR)|' mul_round.sby > $(BUILD_DIR)/mul_round.sby
	cp mul_round_check.sv $(BUILD_DIR)/
	cd $(BUILD_DIR) && sby -f mul_round.sby
	@grep -q "^PASS" $(BUILD_DIR)/mul_round/status && echo "mul_round: PASS" || { echo "mul_round: FAIL"; exit 1; }

clean:
	rm -rf $(BUILD_DIR)/mul_round $(BUILD_DIR)/mul_round.sby $(BUILD_DIR)/mul_round_check.sv
