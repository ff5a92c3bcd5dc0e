COMMON_BUILD := $(BUILD)/common

.PHONY: common-test
common-test:
	mkdir -p $(COMMON_BUILD)
	verilator --binary --timing -Wall -Wno-fatal -o tb_skid --Mdir $(COMMON_BUILD)/skid \
	  rtl/common/skid_buffer.sv tests/common/tb_skid_buffer.sv --top-module tb_skid_buffer > $(COMMON_BUILD)/skid_build.log 2>&1
	$(COMMON_BUILD)/skid/tb_skid +seed=1
	$(COMMON_BUILD)/skid/tb_skid +seed=2
	! $(COMMON_BUILD)/skid/tb_skid +seed=1 +fault=drop > $(COMMON_BUILD)/skid_fault.log 2>&1
	grep -q "FAIL order" $(COMMON_BUILD)/skid_fault.log
