# Checking tools: their own tests, and the planted faults

.PHONY: verify-tools faults

verify-tools:
	bash tools/flush/test_flush.sh
	bash tools/wirelength/test_wirelength.sh
	bash tests/faults/selftest.sh

faults:
	python3 tests/faults/run.py
