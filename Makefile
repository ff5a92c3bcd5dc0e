BUILD ?= build
PYTHON ?= /usr/bin/python3

# The CI suite. Unit benches and model tests run side by side; synthesis,
# pack and the planted faults follow one by one.
TEST_TARGETS := lint flow-test pins-check docs-lint common-test model-test fft-test link-test \
  dsp-test dsp-test-negative sram-test sram-test-bad host-test det-test tb-run
TEST_AFTER := synth pack faults

.PHONY: all test faults
all: test

test:
	$(PYTHON) scripts/ci/run_suite.py --jobs 4 --log-dir $(BUILD)/test \
	  $(addprefix --after ,$(TEST_AFTER)) $(TEST_TARGETS)

faults:
	$(PYTHON) scripts/faults/run.py --work $(BUILD)/faults

-include flow/device.mk
-include mk/*.mk
