# minicore ORFS configuration

MINICORE := $(patsubst %/flow/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = minicore
export DESIGN_NICKNAME = minicore
export VERILOG_FILES = $(MINICORE)/rtl/minicore.sv
export VERILOG_TOP_PARAMS = SCAN_CHAINS 3
export SDC_FILE = $(MINICORE)/constraints/flow.sdc
export LADYSMITH_FLOW_SDC = $(MINICORE)/constraints/flow.sdc
export LADYSMITH_SHIFT_SDC = $(MINICORE)/constraints/shift.sdc
export PERIOD ?= 500

# macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
export DIE_AREA = 0 0 48.6 59.4
export CORE_AREA = 2.16 2.16 46.44 57.24
export MACRO_PLACEMENT_TCL = $(MINICORE)/flow/macros.tcl
export IO_CONSTRAINTS = $(MINICORE)/flow/io.tcl
export PLACE_DENSITY = 0.55

# scan
export SCAN_CHAINS = 3
export SCAN_EXCLUDE = u_clk_div
export SCAN_SEGMENTS = $(MINICORE)/flow/segments.txt

# clock tree
export CLOCK_ROOT_SINKS = u_clk_div
export CLOCK_BYPASS_PINS = u_clk_bus_mux/A2
export CLOCK_LEVEL = clk_core clk_bus_div u_clk_bus_mux/B2 u_clk_bus_mux/Y

include $(MINICORE)/../../../../flow/config.mk
