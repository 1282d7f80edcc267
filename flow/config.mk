# Compositor slice, ORFS synthesis settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

# Design
export DESIGN_NAME = comp_slice
export DESIGN_NICKNAME = comp_slice
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/comp_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_names.tcl
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries
# LVT comes first, so flops, tie cells and buffers are LVT. SLVT is allowed for the
# multiply-and-round trees and is held to the specification's share by a count after synthesis.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for delay
# The stock adder map builds ripple chains of FAx1 and HAxp5, so it is left empty and the
# multipliers go through ABC with the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 841.7
