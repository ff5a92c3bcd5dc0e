BUILD ?= build
PYTHON ?= /usr/bin/python3

# The CI suite. Every group runs side by side, with all nineteen top-level runs
# at once, because the longest single run is the suite's critical path; pack
# runs synthesis first.
TB_JOBS := 19
TEST_TARGETS := tb-run faults pack lint flow-test pins-check docs-lint common-test model-test \
  fft-test link-test dsp-suite sram-suite host-test det-test netlist-check netlist-check-negative \
  frame-test frame-test-negative
TEST_AFTER :=

.PHONY: all test faults dsp-suite sram-suite
all: test

test:
	$(PYTHON) scripts/ci/run_suite.py --jobs 6 --log-dir $(BUILD)/test \
	  $(addprefix --after ,$(TEST_AFTER)) $(TEST_TARGETS)

# Each pair shares its simulation binaries, so it runs in order.
dsp-suite:
	$(MAKE) --no-print-directory dsp-test
	$(MAKE) --no-print-directory dsp-test-negative

sram-suite:
	$(MAKE) --no-print-directory sram-test
	$(MAKE) --no-print-directory sram-test-bad

faults:
	$(PYTHON) scripts/faults/run.py --work $(BUILD)/faults

-include flow/device.mk
-include mk/*.mk
