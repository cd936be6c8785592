# rv64_core full configuration

RV64_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

export VERILOG_TOP_PARAMS = CONFIG 0
export SCAN_CHAINS = 16
export DFT_MAX_CHAINS = 13
export PERIOD ?= 1700

# timing repair
# Detailed routing took 13 to 58 ps of functional setup at SS from paths that the global-route repair had left at
# zero, whatever the period, so the repairs aim 50 ps above it.
export SETUP_SLACK_MARGIN = 50

# macros
RV64_MACROS := fakeram7_128x64 fakeram7_64x25 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(RV64_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RV64_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# floorplan
export DIE_AREA = 0 0 135 135
export CORE_AREA = 2.16 2.16 132.84 132.84
export MACRO_PLACEMENT_TCL = $(RV64_FLOW_DIR)macros_full.tcl
export PLACE_DENSITY = 0.70

include $(RV64_FLOW_DIR)common.mk
