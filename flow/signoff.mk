# Sign-off and scan-path judgement of the test blocks, included by the top-level Makefile

LADYSMITH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_CORES ?= 4
FLOW ?= baseline
SEED ?= 1
# The seeds are frozen with the block.
SEEDS ?= $(shell sed -n 's/^seeds //p' tests/cases/rv64_core/frozen.sha256)
JUDGE_BUILD ?= build/judge

run_dir = $(JUDGE_BUILD)/runs/$(1)/$(2)/seed$(3)
flow_results = build/flow/rv64_core-$(1)/$(2)/seed$(3)

# The SDCs are read at the period that the layout was built with, which ORFS writes beside its results, so signoff
# and the scan judge never time a layout at another period than its own.
flow_period = $(shell cat $(call flow_results,$(1),$(2),$(3))/results/asap7/rv64_core/base/clock_period.txt 2>/dev/null)
check_period = test -n "$(1)" || { echo "signoff.mk: no clock_period.txt in $(call flow_results,$(2),$(FLOW),$(SEED))" >&2; exit 2; }

# Signoff fails an allow entry that matches nothing, so the lockup latches' entry is included only for a final netlist
# that has one.
flow_netlist = $(call flow_results,$(1),$(2),$(3))/results/asap7/rv64_core/base/6_final.v
flow_latches = $(shell f=$(call flow_netlist,$(1),$(2),$(3)); test -f $$f && { grep -q ladysmith_lockup_ $$f && echo some || echo none; })
check_latches = test -n "$(1)" || { echo "signoff.mk: no final netlist $(call flow_netlist,$(2),$(FLOW),$(SEED))" >&2; exit 2; }

.PHONY: signoff-rv64_core signoff-rv64_core_reduced judge-rv64_core judge-rv64_core_reduced \
  compare-rv64_core compare-rv64_core_reduced judge-tests

signoff-rv64_core judge-rv64_core: SIZE := full
signoff-rv64_core judge-rv64_core: CHAINS := 16
signoff-rv64_core_reduced judge-rv64_core_reduced: SIZE := reduced
signoff-rv64_core_reduced judge-rv64_core_reduced: CHAINS := 4

# whole sign-off of one flow and seed
signoff-rv64_core signoff-rv64_core_reduced: signoff-%:
	@$(call check_period,$(call flow_period,$(SIZE),$(FLOW),$(SEED)),$(SIZE))
	@$(call check_latches,$(call flow_latches,$(SIZE),$(FLOW),$(SEED)),$(SIZE))
	signoff run signoff/$*.toml -D flow=$(FLOW) -D seed=$(SEED) -D period=$(call flow_period,$(SIZE),$(FLOW),$(SEED)) \
	  -D latches=$(call flow_latches,$(SIZE),$(FLOW),$(SEED)) \
	  -j $(SIGNOFF_CORES) --out build/signoff/$*-$(FLOW)-seed$(SEED)

# what the bar table needs of one flow and seed
judge-rv64_core judge-rv64_core_reduced: judge-%:
	@$(call check_period,$(call flow_period,$(SIZE),$(FLOW),$(SEED)),$(SIZE))
	@$(call check_latches,$(call flow_latches,$(SIZE),$(FLOW),$(SEED)),$(SIZE))
	mkdir -p $(call run_dir,$*,$(FLOW),$(SEED))
	-signoff run signoff/$*.toml -D flow=$(FLOW) -D seed=$(SEED) -D period=$(call flow_period,$(SIZE),$(FLOW),$(SEED)) \
	  -D latches=$(call flow_latches,$(SIZE),$(FLOW),$(SEED)) \
	  -j $(SIGNOFF_CORES) --only timing,layout,decks --out build/signoff/$*-$(FLOW)-seed$(SEED)
	ln -sfn $(abspath build/signoff/$*-$(FLOW)-seed$(SEED)) $(call run_dir,$*,$(FLOW),$(SEED))/signoff
	-tclsh tools/scan_timing/scan_timing.tcl \
	  -odb $(call flow_results,$(SIZE),$(FLOW),$(SEED))/results/asap7/rv64_core/base/6_final.odb \
	  -sdc tests/cases/rv64_core/constraints/shift.sdc -var PERIOD=$(call flow_period,$(SIZE),$(FLOW),$(SEED)) \
	  -parasitics build/signoff/$*-$(FLOW)-seed$(SEED)/parasitics \
	  -out $(call run_dir,$*,$(FLOW),$(SEED))/scan_timing
	cp $(call flow_results,$(SIZE),$(FLOW),$(SEED))/logs/asap7/rv64_core/base/5_1_grt.log \
	  $(call run_dir,$*,$(FLOW),$(SEED))/5_1_grt.log
	tools/wirelength/scan_wirelength.sh \
	  $(call flow_results,$(SIZE),$(FLOW),$(SEED))/results/asap7/rv64_core/base/6_final.odb -chains $(CHAINS) -geometry 1 \
	  > $(call run_dir,$*,$(FLOW),$(SEED))/wirelength.txt

# chain check and flush of a stitched run, and sign-off's logic checks of either flow, each in a folder of its own
# that the bar table reads from the run's judge folder
.PHONY: chains-rv64_core chains-rv64_core_reduced logic-rv64_core logic-rv64_core_reduced
chains-rv64_core logic-rv64_core: SIZE := full
chains-rv64_core logic-rv64_core: CHAINS := 16
chains-rv64_core_reduced logic-rv64_core_reduced: SIZE := reduced
chains-rv64_core_reduced logic-rv64_core_reduced: CHAINS := 4

# The summary ends in the checks' exit status, so one cut short is never read as a pass.
chains-rv64_core chains-rv64_core_reduced: chains-%:
	@mkdir -p $(call run_dir,$*,$(FLOW),$(SEED))/chains
	@summary=$(call run_dir,$*,$(FLOW),$(SEED))/chains/summary.txt; \
	tools/chains/rv64_chain_checks.sh $(call flow_results,$(SIZE),$(FLOW),$(SEED)) $(CHAINS) \
	  $(call run_dir,$*,$(FLOW),$(SEED))/chains > $$summary; \
	status=$$?; echo "exit $$status" >> $$summary; cat $$summary; exit $$status

# The old report goes first, so a run that stops before signoff writes its own leaves no report to be read.
logic-rv64_core logic-rv64_core_reduced: logic-%:
	rm -rf build/signoff/$*-$(FLOW)-seed$(SEED)-logic
	mkdir -p $(call run_dir,$*,$(FLOW),$(SEED))
	ln -sfn $(abspath build/signoff/$*-$(FLOW)-seed$(SEED)-logic) $(call run_dir,$*,$(FLOW),$(SEED))/logic
	@$(call check_period,$(call flow_period,$(SIZE),$(FLOW),$(SEED)),$(SIZE))
	@$(call check_latches,$(call flow_latches,$(SIZE),$(FLOW),$(SEED)),$(SIZE))
	signoff run signoff/$*.toml -D flow=$(FLOW) -D seed=$(SEED) -D period=$(call flow_period,$(SIZE),$(FLOW),$(SEED)) \
	  -D latches=$(call flow_latches,$(SIZE),$(FLOW),$(SEED)) \
	  -j $(SIGNOFF_CORES) --only equiv,rtl,structure,crossings --out build/signoff/$*-$(FLOW)-seed$(SEED)-logic

# bar table over the seeds of both flows
compare-rv64_core compare-rv64_core_reduced: compare-%:
	tclsh tools/compare/compare.tcl \
	  $(foreach seed,$(SEEDS),-baseline $(call run_dir,$*,baseline,$(seed))) \
	  $(foreach seed,$(SEEDS),-stitched $(call run_dir,$*,stitched,$(seed))) \
	  -out $(JUDGE_BUILD)/compare/$*/bars.txt

# the judges' own tests
judge-tests:
	tools/scan_timing/test_scan_timing.sh $(JUDGE_BUILD)/test_scan_timing
	tools/compare/test_compare.sh $(JUDGE_BUILD)/test_compare
	tools/runs/test_hop_error.sh
