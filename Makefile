# ladysmith-dft top-level targets

SHELL := /bin/bash
BUILD := build
JOBS ?= 8

.PHONY: all core test unit hand clean

all: core

core:
	cmake -S . -B $(BUILD)/core -DCMAKE_BUILD_TYPE=Release
	cmake --build $(BUILD)/core -j $(JOBS)

unit: core
	ctest --test-dir $(BUILD)/core --output-on-failure -j 4 -L unit

hand: core
	ctest --test-dir $(BUILD)/core --output-on-failure -j 4 -L hand

test:
	bash tests/ci/run_all.sh

-include tests/cases/rv64_core/rtl.mk
-include flow/flow.mk
-include flow/signoff.mk
-include tools/verify.mk

clean:
	rm -rf $(BUILD)/core

# stitched minicore to routing, then its chain check, flush, scan timing and wirelength
.PHONY: ci ci-flow ci-checks
ci-flow: export SCAN_SEGMENTS = $(abspath tests/cases/hand/minicore/flow/segments.txt)
ci-flow: export SKIP_REPORT_METRICS = 1
ci-flow: core
	$(call flow_run,$(MINICORE_CONFIG),$(abspath $(BUILD))/ci/minicore,stitched,1,finish)

ci-checks:
	bash tests/ci/minicore_checks.sh

ci:
	bash tests/ci/run_all.sh
