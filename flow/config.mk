# ORFS settings shared by every ladysmith block, included at the end of each block's config.mk

export PLATFORM = asap7
export STITCH
export LADYSMITH_ROOT
export LADYSMITH_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call scan_liberty,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call scan_liberty,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)

# The stock stitching finds scan flops only through Liberty test_cell groups, which ASAP7 lacks. The baseline flow
# reads run-time copies of the sequential libraries with those groups added (flow/scan_liberty.tcl, made by
# flow.mk), which leaves every timing table as it was.
ifeq ($(STITCH),baseline)
scan_liberty = $(foreach file,$(1),\
  $(if $(findstring _SEQ_,$(notdir $(file))),$(LADYSMITH_LIBERTY)/$(notdir $(file)),$(file)))
else
scan_liberty = $(1)
endif

# synthesis
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(PERIOD)

# scan
export SCAN_ENABLE_PORT ?= scan_en
export TEST_MODE_PORT ?= test_mode

# floorplan
export POST_FLOORPLAN_TCL = $(LADYSMITH_FLOW)/scan_swap.tcl
export TIE_SEPARATION = 5
export MACRO_PLACE_HALO = 4 4

# placement
# Global placement has no seed. Any seed but 1 scales the placer's initial density penalty (8e-5) by
# 1 + (seed - 1) / 100, which sends the Nesterov placement down another path with every setting unchanged.
ifneq ($(filter-out 1,$(OR_SEED)),)
export GLOBAL_PLACEMENT_ARGS = -init_density_penalty $(shell awk 'BEGIN { printf "%.6g", 8e-5 * (1 + ($(OR_SEED) - 1) / 100) }')
endif
# The scan port buffers are placed again before the tree, where ORFS has dropped BUFFER_PORTS_ARGS.
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export BUFFER_PORTS_ARGS = -buffer_cell $(SCAN_PORT_BUFFER)
ifneq ($(STITCH),none)
export POST_GLOBAL_PLACE_TCL = $(LADYSMITH_FLOW)/stitch_$(STITCH).tcl
endif
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# clock tree
export LAYER_PARASITICS_FILE = $(LADYSMITH_FLOW)/set_rc.tcl
export PRE_CTS_TCL = $(LADYSMITH_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LADYSMITH_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_LEVEL_BUFFER ?= BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN ?= 15
export SETUP_SLACK_MARGIN ?= 0

# routing
export MAX_ROUTING_LAYER = M7

# reports
export SKIP_REPORT_METRICS = 1
