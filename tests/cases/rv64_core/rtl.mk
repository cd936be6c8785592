# rv64_core RTL, smoke program and smoke tests. Include from the top Makefile or
# run alone: make -f tests/cases/rv64_core/rtl.mk smoke-rtl-reduced

RV64_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
RV64_COMMON  := $(abspath $(RV64_DIR)/../common/rtl)
RV64_BUILD   ?= $(abspath $(RV64_DIR)/../../../build)/rtl
RV64_JOBS    ?= 6
FLOW_HOME    ?= /opt/orfs/flow
ASAP7_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PYTHON3      ?= python3

RV64_RTL     := $(sort $(wildcard $(RV64_COMMON)/*.sv)) $(sort $(wildcard $(RV64_DIR)/rtl/*.sv))
RV64_MODELS  := $(sort $(wildcard $(RV64_DIR)/rtl/models/*.sv))
RV64_TB      := $(RV64_DIR)/tb/tb_rv64_core.sv
ASAP7_COMB   := $(ASAP7_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(ASAP7_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                $(ASAP7_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(ASAP7_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v
ASAP7_SEQ    := $(ASAP7_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
# Verilator runs the sequential cells from our stand-ins, Icarus the platform's own
VERILATOR_CELLS := $(ASAP7_COMB) $(RV64_DIR)/tb/asap7_seq_models.v
ICARUS_CELLS    := $(ASAP7_COMB) $(ASAP7_SEQ)

RV64_ADDR_W_full    := 32
RV64_ADDR_W_reduced := 24
RV64_CONFIG_full    := 0
RV64_CONFIG_reduced := 1

VERILATOR_FLAGS := --binary --timing -j $(RV64_JOBS) --build-jobs $(RV64_JOBS) -O2 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --top-module tb_rv64_core
ICARUS_FLAGS := -g2012 -Wno-timescale -s tb_rv64_core

.PHONY: rv64-sw smoke-rtl smoke-rtl-reduced smoke-rtl-midreset smoke-icarus smoke-icarus-reduced smoke-netlist \
        smoke-netlist-icarus rv64-quick-synth smoke-quick-netlist smoke-quick-netlist-reduced smoke-bad-input \
        directed-rtl directed-rtl-reduced directed-bad-input powerup-rtl powerup-rtl-reduced \
        midreset-waiting-rtl-reduced

# Program images, generated and committed beside their generator
RV64_SW := $(RV64_DIR)/sw
RV64_DIRECTED := $(RV64_SW)/directed
rv64-sw: $(foreach c,full reduced,$(RV64_SW)/smoke_$(c).hex $(RV64_DIRECTED)/directed_$(c).list)

$(RV64_SW)/smoke_%.hex $(RV64_SW)/smoke_%_sig.hex: $(RV64_SW)/gen_smoke.py
	$(PYTHON3) $< --config $* --addr-w $(RV64_ADDR_W_$*) \
	  --image $(RV64_SW)/smoke_$*.hex --signature $(RV64_SW)/smoke_$*_sig.hex

$(RV64_DIRECTED)/directed_%.list: $(RV64_SW)/gen_directed.py $(RV64_SW)/gen_smoke.py
	cd $(RV64_SW) && $(PYTHON3) gen_directed.py --config $* --addr-w $(RV64_ADDR_W_$*) --out $(RV64_DIRECTED)

# A run passes as sign-off judges it: BENCH PASS printed and BENCH FAIL never
rv64_passed = grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1)

# One simulation: $(1) name, $(2) config, $(3) sources, $(4) extra compile flags
define rv64_verilator
	@mkdir -p $(RV64_BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) -DRV64_CORE_CONFIG=$(RV64_CONFIG_$(2)) $(4) --Mdir $(RV64_BUILD)/$(1)/obj \
	  -o sim $(RV64_TB) $(3) > $(RV64_BUILD)/$(1)/build.log 2>&1 || (tail -20 $(RV64_BUILD)/$(1)/build.log; exit 1)
	$(RV64_BUILD)/$(1)/obj/sim +image=$(RV64_SW)/smoke_$(2).hex +signature=$(or $(RV64_SIGNATURE),$(RV64_SW)/smoke_$(2)_sig.hex) \
	  $(RV64_PLUSARGS) | tee $(RV64_BUILD)/$(1)/sim.log
	@$(call rv64_passed,$(RV64_BUILD)/$(1)/sim.log) && echo "$(1): PASS" || (echo "$(1): FAIL"; exit 1)
endef

define rv64_icarus
	@mkdir -p $(RV64_BUILD)/$(1)
	iverilog $(ICARUS_FLAGS) -DRV64_CORE_CONFIG=$(RV64_CONFIG_$(2)) $(4) -o $(RV64_BUILD)/$(1)/sim.vvp \
	  $(RV64_TB) $(3) > $(RV64_BUILD)/$(1)/build.log 2>&1 || (tail -20 $(RV64_BUILD)/$(1)/build.log; exit 1)
	vvp -n $(RV64_BUILD)/$(1)/sim.vvp +image=$(RV64_SW)/smoke_$(2).hex +signature=$(or $(RV64_SIGNATURE),$(RV64_SW)/smoke_$(2)_sig.hex) \
	  $(RV64_PLUSARGS) | tee $(RV64_BUILD)/$(1)/sim.log
	@$(call rv64_passed,$(RV64_BUILD)/$(1)/sim.log) && echo "$(1): PASS" || (echo "$(1): FAIL"; exit 1)
endef

smoke-rtl: $(RV64_SW)/smoke_full.hex
	$(call rv64_verilator,smoke_rtl_full,full,$(RV64_RTL) $(RV64_MODELS) $(VERILATOR_CELLS))

smoke-rtl-reduced: $(RV64_SW)/smoke_reduced.hex
	$(call rv64_verilator,smoke_rtl_reduced,reduced,$(RV64_RTL) $(RV64_MODELS) $(VERILATOR_CELLS))

# Reset in mid-traffic, then a full run from the fresh image
smoke-rtl-midreset: RV64_PLUSARGS += +midreset=45
smoke-rtl-midreset: $(RV64_SW)/smoke_reduced.hex
	$(call rv64_verilator,smoke_rtl_midreset,reduced,$(RV64_RTL) $(RV64_MODELS) $(VERILATOR_CELLS))

# Four-state runs with the platform's UDP cell models
smoke-icarus: $(RV64_SW)/smoke_full.hex
	$(call rv64_icarus,smoke_icarus_full,full,$(RV64_RTL) $(RV64_MODELS) $(ICARUS_CELLS))

smoke-icarus-reduced: $(RV64_SW)/smoke_reduced.hex
	$(call rv64_icarus,smoke_icarus_reduced,reduced,$(RV64_RTL) $(RV64_MODELS) $(ICARUS_CELLS))

# Gate level: make smoke-netlist NETLIST=path RV64_NETLIST_CONFIG=full|reduced
RV64_NETLIST_CONFIG ?= reduced

# The platform has Verilog models of its R cells only. The L, SL and SRAM
# cells have the same functions, so the runs take a copy renamed to R.
RV64_NETLIST_R = $(RV64_BUILD)/netlist_r/$(notdir $(NETLIST))
define rv64_netlist_r
	@test -n "$(NETLIST)" && test -f "$(NETLIST)" || (echo "$(1): FAIL, NETLIST=$(NETLIST) not found"; exit 1)
	@mkdir -p $(dir $(RV64_NETLIST_R))
	sed -E 's/(_ASAP7_75t_)(L|SL|SRAM)\b/\1R/g' $(NETLIST) > $(RV64_NETLIST_R)
endef

smoke-netlist: $(RV64_SW)/smoke_$(RV64_NETLIST_CONFIG).hex
	$(call rv64_netlist_r,smoke-netlist)
	$(call rv64_verilator,smoke_netlist_$(RV64_NETLIST_CONFIG),$(RV64_NETLIST_CONFIG),$(RV64_NETLIST_R) $(RV64_MODELS) $(VERILATOR_CELLS),+define+GATE_LEVEL)

smoke-netlist-icarus: $(RV64_SW)/smoke_$(RV64_NETLIST_CONFIG).hex
	$(call rv64_netlist_r,smoke-netlist-icarus)
	$(call rv64_icarus,smoke_netlist_icarus_$(RV64_NETLIST_CONFIG),$(RV64_NETLIST_CONFIG),$(RV64_NETLIST_R) $(RV64_MODELS) $(ICARUS_CELLS),-DGATE_LEVEL)

# Quick yosys synthesis into the build folder, for counts and a netlist before the flow
rv64-quick-synth:
	@for c in full reduced; do \
	  mkdir -p $(RV64_BUILD)/quick_synth_$$c && \
	  CONFIG=$$( [ $$c = full ] && echo 0 || echo 1 ) OUT=$(RV64_BUILD)/quick_synth_$$c FLOW_HOME=$(FLOW_HOME) \
	    yosys -c $(RV64_DIR)/tb/quick_synth.tcl > $(RV64_BUILD)/quick_synth_$$c/yosys.log 2>&1 || \
	    (tail -20 $(RV64_BUILD)/quick_synth_$$c/yosys.log; exit 1); \
	  grep -E 'cells$$' $(RV64_BUILD)/quick_synth_$$c/stat.txt | sed "s/^/$$c: /"; \
	done

smoke-quick-netlist: rv64-quick-synth
	$(MAKE) -f $(RV64_DIR)/rtl.mk smoke-netlist NETLIST=$(RV64_BUILD)/quick_synth_full/netlist.v RV64_NETLIST_CONFIG=full

smoke-quick-netlist-reduced: rv64-quick-synth
	$(MAKE) -f $(RV64_DIR)/rtl.mk smoke-netlist NETLIST=$(RV64_BUILD)/quick_synth_reduced/netlist.v RV64_NETLIST_CONFIG=reduced

# The smoke test must fail when one expected signature word is corrupted
smoke-bad-input: $(RV64_SW)/smoke_reduced.hex
	@mkdir -p $(RV64_BUILD)/smoke_bad_input
	awk 'NR == 5 { $$0 = "00000000deadbeef" } { print }' $(RV64_SW)/smoke_reduced_sig.hex \
	  > $(RV64_BUILD)/smoke_bad_input/bad_sig.hex
	$(MAKE) -f $(RV64_DIR)/rtl.mk smoke-rtl-reduced \
	  RV64_SIGNATURE=$(RV64_BUILD)/smoke_bad_input/bad_sig.hex > $(RV64_BUILD)/smoke_bad_input/run.log 2>&1 \
	  && (echo "smoke-bad-input: FAIL, corrupted signature was accepted"; exit 1) \
	  || (grep '^FAIL: signature word' $(RV64_BUILD)/smoke_bad_input/run.log && echo "smoke-bad-input: PASS")

# Build only: $(1) name, $(2) config, $(3) sources, $(4) extra compile flags
define rv64_build
	@mkdir -p $(RV64_BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) -DRV64_CORE_CONFIG=$(RV64_CONFIG_$(2)) $(4) --Mdir $(RV64_BUILD)/$(1)/obj \
	  -o sim $(RV64_TB) $(3) > $(RV64_BUILD)/$(1)/build.log 2>&1 || (tail -20 $(RV64_BUILD)/$(1)/build.log; exit 1)
endef

# Judge one run of a loop: $(1) target name; the shell supplies label, log, passed and failed
define rv64_judge
	if $(call rv64_passed,$$log); then echo "$(1) $$label: PASS"; passed=$$((passed + 1)); \
	else grep '^FAIL' $$log | head -4 | sed 's/^/  /'; grep -q '^FAIL' $$log || tail -2 $$log | sed 's/^/  /'; \
	  echo "$(1) $$label: FAIL"; failed=$$((failed + 1)); fi
endef

define rv64_summary
	echo "$(1): $$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; exit 1; fi
endef

# Directed programs, one image each, as listed by the generator
RV64_DIRECTED_TIMEOUT ?= 20000
RV64_DIRECTED_ONLY    ?=

define rv64_directed
	$(call rv64_build,$(1),$(2),$(RV64_RTL) $(RV64_MODELS) $(VERILATOR_CELLS))
	@grep -v '^#' $(RV64_DIRECTED)/directed_$(2).list | { passed=0; failed=0; \
	  while read -r label arguments; do \
	    if [ -n "$(RV64_DIRECTED_ONLY)" ] && [ "$$label" != "$(RV64_DIRECTED_ONLY)" ]; then continue; fi; \
	    log=$(RV64_BUILD)/$(1)/$$label.log; \
	    $(RV64_BUILD)/$(1)/obj/sim +image=$(RV64_DIRECTED)/$${label}_$(2).hex \
	      +signature=$(or $(RV64_SIGNATURE),$(RV64_DIRECTED)/$${label}_$(2)_sig.hex) \
	      +skip_events +timeout=$(RV64_DIRECTED_TIMEOUT) $$arguments $(RV64_PLUSARGS) < /dev/null > $$log 2>&1; \
	    $(call rv64_judge,$(1)); \
	  done; \
	  $(call rv64_summary,$(1)); }
endef

directed-rtl: $(RV64_DIRECTED)/directed_full.list
	$(call rv64_directed,directed_rtl_full,full)

directed-rtl-reduced: $(RV64_DIRECTED)/directed_reduced.list
	$(call rv64_directed,directed_rtl_reduced,reduced)

# A directed program must fail when one expected word is corrupted
directed-bad-input: $(RV64_DIRECTED)/directed_reduced.list
	@mkdir -p $(RV64_BUILD)/directed_bad_input
	awk 'NR == 3 { $$0 = "00000000deadbeef" } { print }' $(RV64_DIRECTED)/ecall_shadow_reduced_sig.hex \
	  > $(RV64_BUILD)/directed_bad_input/bad_sig.hex
	$(MAKE) -f $(RV64_DIR)/rtl.mk directed-rtl-reduced RV64_DIRECTED_ONLY=ecall_shadow \
	  RV64_SIGNATURE=$(RV64_BUILD)/directed_bad_input/bad_sig.hex > $(RV64_BUILD)/directed_bad_input/run.log 2>&1 \
	  && (echo "directed-bad-input: FAIL, corrupted signature was accepted"; exit 1) \
	  || (grep '^FAIL: signature word 0 is 000000000000000b, 00000000deadbeef expected' \
	        $(RV64_BUILD)/directed_rtl_reduced/ecall_shadow.log && echo "directed-bad-input: PASS" \
	      || (echo "directed-bad-input: FAIL, the corrupted word was not the one reported"; exit 1))

# Power-up: every variable starts at a random value, one run per seed
RV64_SEEDS ?= 1 2 3 4 5

define rv64_powerup
	$(call rv64_build,$(1),$(2),$(RV64_RTL) $(RV64_MODELS) $(VERILATOR_CELLS),--x-initial unique)
	@passed=0; failed=0; \
	for seed in $(RV64_SEEDS); do \
	  label=seed$$seed; log=$(RV64_BUILD)/$(1)/seed$$seed.log; \
	  $(RV64_BUILD)/$(1)/obj/sim +image=$(RV64_SW)/smoke_$(2).hex +signature=$(RV64_SW)/smoke_$(2)_sig.hex \
	    +verilator+rand+reset+2 +verilator+seed+$$seed $(RV64_PLUSARGS) < /dev/null > $$log 2>&1; \
	  $(call rv64_judge,$(1)); \
	done; \
	$(call rv64_summary,$(1))
endef

powerup-rtl: $(RV64_SW)/smoke_full.hex
	$(call rv64_powerup,powerup_rtl_full,full)

powerup-rtl-reduced: $(RV64_SW)/smoke_reduced.hex
	$(call rv64_powerup,powerup_rtl_reduced,reduced)

# Reset while a read is held off by bus_req_ready, rst_n low for each count of core cycles
RV64_MIDRESET_CYCLES ?= 4 13

midreset-waiting-rtl-reduced: $(RV64_SW)/smoke_reduced.hex
	$(call rv64_build,midreset_waiting_rtl_reduced,reduced,$(RV64_RTL) $(RV64_MODELS) $(VERILATOR_CELLS))
	@passed=0; failed=0; \
	for count in $(RV64_MIDRESET_CYCLES); do \
	  label=cycles$$count; log=$(RV64_BUILD)/midreset_waiting_rtl_reduced/cycles$$count.log; \
	  $(RV64_BUILD)/midreset_waiting_rtl_reduced/obj/sim +image=$(RV64_SW)/smoke_reduced.hex \
	    +signature=$(RV64_SW)/smoke_reduced_sig.hex +midreset=45 +midreset_waiting +midreset_cycles=$$count \
	    $(RV64_PLUSARGS) < /dev/null > $$log 2>&1; \
	  $(call rv64_judge,midreset_waiting_rtl_reduced); \
	done; \
	$(call rv64_summary,midreset_waiting_rtl_reduced)
