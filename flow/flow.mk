# Physical-design targets for the test blocks, included by the top-level Makefile

LADYSMITH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(LADYSMITH_ROOT)/build/flow
FLOW_CORES ?= 6
FLOW_CLEAN ?= 0
SEED ?= 1

include $(LADYSMITH_ROOT)/flow/dont_use.mk

# Liberty copies with test_cell groups for the stock stitching
FLOW_LIBERTY := $(FLOW_BUILD)/liberty
SCAN_LIBERTY := $(foreach vt,L R SL,$(foreach corner,SS FF,$(FLOW_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

# Each copy is written under a name of its own process and renamed into place, since two runs started together from
# separate make commands both build it (seen: the second rename failed and stopped that run).
$(FLOW_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(LADYSMITH_ROOT)/flow/scan_liberty.tcl
	mkdir -p $(@D)
	tclsh $(LADYSMITH_ROOT)/flow/scan_liberty.tcl $< $@.$$$$ && mv -f $@.$$$$ $@

# $(call orfs,config,work folder,stitching,seed,targets,dont use)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) STITCH=$(3) OR_SEED=$(4) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(6)' LADYSMITH_LIBERTY=$(FLOW_LIBERTY) \
  $(if $(and $(STITCHER_REV),$(filter stitched,$(3))),LADYSMITH_ROOT=$(STITCHER_ROOT) LADYSMITH_FLOW=$(STITCHER_ROOT)/flow,LADYSMITH_ROOT=$(LADYSMITH_ROOT)) $(5)

# Inputs of a run: its block's sources, constraints and settings, the shared flow scripts, and for the stitched flow
# the stitcher itself. A work folder whose stamp matches them resumes where it stopped. FLOW_CLEAN=1 empties it
# regardless. This file and run_stamp.py are the harness and not inputs: the settings they pass are stamped as
# settings. A block's flow/route.mk, where it has one, holds settings that bear only on routing: when it alone
# changes, the run keeps every stage before global routing.
#
# STITCHER_REV=commit runs the stitched flow with the stitcher and flow scripts of that commit, taken from git into
# build/stitcher/commit and built there, so that a long run keeps its stitcher while the working tree moves on. The
# block's sources, constraints and settings are always those of the working tree.
STITCHER_REV ?=
stitcher_hash = $(if $(STITCHER_REV),$(shell git -C $(LADYSMITH_ROOT) rev-parse --verify --quiet '$(STITCHER_REV)^{commit}'))
STITCHER_ROOT = $(if $(STITCHER_REV),$(FLOW_BUILD)/stitcher/$(stitcher_hash),$(LADYSMITH_ROOT))
case_dir = $(patsubst %/flow/,%,$(dir $(1)))
route_inputs = $(call case_dir,$(1))/flow/route.mk
flow_inputs = $(addprefix $(call case_dir,$(1))/,rtl constraints flow) $(LADYSMITH_ROOT)/tests/cases/common/rtl \
  $(filter-out %/signoff.mk %/flow.mk,$(wildcard $(LADYSMITH_ROOT)/flow/*.mk)) \
  $(filter-out %/run_timing.tcl %_stitched.tcl %/run_stamp.py,$(wildcard $(3)/flow/*.tcl $(3)/flow/*.py)) \
  $(if $(filter stitched,$(2)),$(wildcard $(3)/flow/*_stitched.tcl) $(3)/src $(3)/tcl $(3)/CMakeLists.txt)

# the stitcher of STITCHER_REV, built outside the working tree. Runs started together wait for one build, since each
# would otherwise empty the folder that another is compiling in.
.PHONY: stitcher-pinned
stitcher-pinned:
	@test -n "$(stitcher_hash)" || { echo "flow.mk: STITCHER_REV '$(STITCHER_REV)' is not a commit of this repository" >&2; exit 2; }
	@mkdir -p $(FLOW_BUILD)/stitcher && exec 9> $(FLOW_BUILD)/stitcher/build.lock && flock 9 && \
	if [ ! -f $(STITCHER_ROOT)/build/core/src/libladysmith.so ]; then \
	  rm -rf $(STITCHER_ROOT) && mkdir -p $(STITCHER_ROOT) && \
	  git -C $(LADYSMITH_ROOT) archive $(stitcher_hash) src tcl flow CMakeLists.txt | tar -x -C $(STITCHER_ROOT) && \
	  cmake -S $(STITCHER_ROOT) -B $(STITCHER_ROOT)/build/core -DCMAKE_BUILD_TYPE=Release >/dev/null && \
	  cmake --build $(STITCHER_ROOT)/build/core -j $(JOBS) >/dev/null || { rm -rf $(STITCHER_ROOT); exit 1; }; \
	fi
	@echo "flow.mk: stitcher of $(stitcher_hash) in $(STITCHER_ROOT)"

# $(call flow_run,config,work folder,stitching,seed,final target)
define flow_run
	python3 $(LADYSMITH_ROOT)/flow/run_stamp.py $(2) $(if $(filter 1,$(FLOW_CLEAN)),--force) \
	  $(foreach input,$(call flow_inputs,$(1),$(3),$(if $(filter stitched,$(3)),$(STITCHER_ROOT),$(LADYSMITH_ROOT))),--input $(input)) \
	  --route-input $(call route_inputs,$(1)) \
	  --setting 'config $(subst $(LADYSMITH_ROOT)/,,$(1))' --setting 'stitch $(3)' --setting 'seed $(4)' \
	  --setting 'period $(PERIOD)' --setting 'dont use $(FLOW_DONT_USE)' --setting 'repair $(LADYSMITH_REPAIR)'
	$(call orfs,$(1),$(2),$(3),$(4),synth,$(FLOW_DONT_USE_SYNTH))
	$(call orfs,$(1),$(2),$(3),$(4),$(5),$(FLOW_DONT_USE))
endef

MINICORE_CONFIG := $(LADYSMITH_ROOT)/tests/cases/hand/minicore/flow/config.mk
RV64_FLOW := $(LADYSMITH_ROOT)/tests/cases/rv64_core/flow

# minicore: unstitched databases up to the tree, for the stitcher's own tests
MINICORE_RESULTS := $(FLOW_BUILD)/minicore/none/results/asap7/minicore/base
SLOW_LIBERTY := $(foreach vt,L R SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))

.PHONY: minicore minicore-swap-check
minicore:
	$(call flow_run,$(MINICORE_CONFIG),$(FLOW_BUILD)/minicore/none,none,1,cts)

$(MINICORE_RESULTS)/1_synth.odb:
	$(call orfs,$(MINICORE_CONFIG),$(FLOW_BUILD)/minicore/none,none,1,synth,$(FLOW_DONT_USE_SYNTH))

minicore-swap-check: $(MINICORE_RESULTS)/1_synth.odb
	LIBS="$(SLOW_LIBERTY) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" \
	  MINICORE_RESULTS=$(MINICORE_RESULTS) LADYSMITH_ROOT=$(LADYSMITH_ROOT) \
	  openroad -no_init -no_splash -exit $(LADYSMITH_ROOT)/tests/cases/hand/minicore/swap_check.tcl

# rv64_core: reduced and full configurations, stock or project stitching
.PHONY: baseline-reduced stitched-reduced baseline-full stitched-full
baseline-reduced baseline-full: $(SCAN_LIBERTY)
stitched-reduced stitched-full: $(if $(STITCHER_REV),stitcher-pinned,core)

baseline-reduced stitched-reduced: %-reduced:
	$(call flow_run,$(RV64_FLOW)/reduced.mk,$(FLOW_BUILD)/rv64_core-reduced/$*/seed$(SEED),$*,$(SEED),finish)

# Detailed routing of the full core takes about 20 GB, and two routers on one machine each ran four times slower than
# one alone, so the stages from detailed routing on wait for a lock that one full-size run holds at a time.
ROUTE_LOCK := $(FLOW_BUILD)/detailed_route.lock

# $(call full_run,flow,seed)
define full_run
	$(call flow_run,$(RV64_FLOW)/full.mk,$(FLOW_BUILD)/rv64_core-full/$(1)/seed$(2),$(1),$(2),grt)
	flock $(ROUTE_LOCK) $(call orfs,$(RV64_FLOW)/full.mk,$(FLOW_BUILD)/rv64_core-full/$(1)/seed$(2),$(1),$(2),finish,$(FLOW_DONT_USE))
endef

baseline-full stitched-full: %-full:
	$(call full_run,$*,$(SEED))

# full-size release from a clean checkout: both flows on every frozen seed, each judged, the stitched chains checked
# and flushed, both flows' logic signed off, then the bar table.
# make -j 4 release runs four flows at a time up to global routing, and routes them one at a time.
RV64_SEEDS = $(shell sed -n 's/^seeds //p' $(LADYSMITH_ROOT)/tests/cases/rv64_core/frozen.sha256)

# A failing chain or logic check leaves its result for the bar table, which then fails, and does not stop the other
# seeds.
define release_run
.PHONY: release-$(1)-$(2)
release-$(1)-$(2): $(if $(filter stitched,$(1)),core,$(SCAN_LIBERTY))
	$$(call full_run,$(1),$(2))
	$$(MAKE) --no-print-directory judge-rv64_core FLOW=$(1) SEED=$(2)
	$(if $(filter stitched,$(1)),-$$(MAKE) --no-print-directory chains-rv64_core FLOW=$(1) SEED=$(2))
	-$$(MAKE) --no-print-directory logic-rv64_core FLOW=$(1) SEED=$(2)
endef
$(foreach flow,baseline stitched,$(foreach seed,$(RV64_SEEDS),$(eval $(call release_run,$(flow),$(seed)))))

.PHONY: release
release: $(foreach flow,baseline stitched,$(foreach seed,$(RV64_SEEDS),release-$(flow)-$(seed)))
	$(MAKE) --no-print-directory compare-rv64_core

# period search: the baseline to the tree stage with the setup repair alone, make explore-full PERIOD=1000
.PHONY: explore-full
explore-full: export LADYSMITH_REPAIR = setup
explore-full: $(SCAN_LIBERTY)
	$(call flow_run,$(RV64_FLOW)/full.mk,$(FLOW_BUILD)/rv64_core-full/explore/period$(PERIOD),baseline,1,cts)

# timing of a routed run, each mode at each corner in a session of its own: make timing-reduced FLOW=stitched SEED=2
FLOW ?= baseline
RV64_MACROS_reduced := fakeram7_128x64
RV64_MACROS_full := fakeram7_128x64 fakeram7_64x25 fakeram7_64x28
corner_liberty = $(foreach vt,L R SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*)) \
  $(foreach macro,$(2),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: timing-reduced timing-full
timing-reduced timing-full: timing-%:
	@set -e; run=$(FLOW_BUILD)/rv64_core-$*/$(FLOW)/seed$(SEED); mkdir -p $$run/timing; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    libs="$$( [ $$corner = slow ] && echo '$(call corner_liberty,SS,$(RV64_MACROS_$*))' \
	                                 || echo '$(call corner_liberty,FF,$(RV64_MACROS_$*))' )"; \
	    enable=$$( [ $$mode = shift ] && echo scan_en || true ); \
	    RUN_RESULTS=$$run/results/asap7/rv64_core/base CORNER=$$corner LIBS="$$libs" SCAN_ENABLE_PORT=$$enable \
	      MODE_SDC=$(LADYSMITH_ROOT)/tests/cases/rv64_core/constraints/$$mode.sdc \
	      REPORT=$$run/timing/$${mode}_$$corner.txt \
	      openroad -no_init -no_splash -exit $(LADYSMITH_ROOT)/flow/run_timing.tcl > $$run/timing/$${mode}_$$corner.log 2>&1 \
	      || { echo "timing: $$mode $$corner failed, see $$run/timing/$${mode}_$$corner.log"; exit 1; }; \
	    cat $$run/timing/$${mode}_$$corner.txt; \
	  done; \
	done
