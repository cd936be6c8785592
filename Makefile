# ladysmith-dft top-level targets

SHELL := /bin/bash
BUILD := build
JOBS ?= 8

.PHONY: all core test unit hand ci-flow smoke release clean

all: core

core:
	cmake -S . -B $(BUILD)/core -DCMAKE_BUILD_TYPE=Release
	cmake --build $(BUILD)/core -j $(JOBS)

unit: core
	ctest --test-dir $(BUILD)/core --output-on-failure -j 4 -L unit

hand: core
	ctest --test-dir $(BUILD)/core --output-on-failure -j 4 -L hand

test: core
	ctest --test-dir $(BUILD)/core --output-on-failure -j 4

-include tests/cases/rv64_core/rtl.mk
-include flow/flow.mk
-include flow/signoff.mk
-include tools/verify.mk

clean:
	rm -rf $(BUILD)/core
