# rv64_core reduced configuration (CI)

RV64_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

export VERILOG_TOP_PARAMS = CONFIG 1
export SCAN_CHAINS = 4
export DFT_MAX_CHAINS = 1
export PERIOD ?= 1500

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# floorplan
export DIE_AREA = 0 0 72.36 72.36
export CORE_AREA = 2.16 2.16 70.2 70.2
export MACRO_PLACEMENT_TCL = $(RV64_FLOW_DIR)macros_reduced.tcl
export PLACE_DENSITY = 0.70

include $(RV64_FLOW_DIR)common.mk
