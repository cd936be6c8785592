# rv64_core ORFS settings shared by both configurations

RV64_CASE := $(patsubst %/flow/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = rv64_core
export DESIGN_NICKNAME = rv64_core
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RV64_CASE)/../common/rtl/*.sv)) $(sort $(wildcard $(RV64_CASE)/rtl/*.sv))
export SDC_FILE = $(RV64_CASE)/constraints/flow.sdc
export LADYSMITH_FLOW_SDC = $(RV64_CASE)/constraints/flow.sdc
export LADYSMITH_SHIFT_SDC = $(RV64_CASE)/constraints/shift.sdc

# floorplan
export IO_CONSTRAINTS = $(RV64_CASE)/flow/io.tcl

# scan
export SCAN_EXCLUDE = u_clk_div.u_flop
export SCAN_SEGMENTS = $(RV64_CASE)/flow/segments.txt

# clock tree
export CLOCK_ROOT_SINKS = u_clk_div.u_flop
export CLOCK_BYPASS_PINS = u_clk_bus_mux.u_mux/B1
export CLOCK_LEVEL = clk_core clk_bus_div u_clk_bus_mux.u_mux/A1 u_clk_bus_mux.u_mux/Y

include $(RV64_CASE)/../../../flow/config.mk

# Settings that bear only on global and detailed routing, kept apart so that a change to them keeps every earlier
# stage of a run (flow/flow.mk). The block has none of its own so far.
-include $(RV64_CASE)/flow/route.mk
