BUILD ?= build
PYTHON ?= /usr/bin/python3

.PHONY: all test
all: test

-include flow/device.mk
-include mk/*.mk
