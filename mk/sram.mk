SRAM_BUILD := $(BUILD)/sram
SRAM_MODEL := murphi/sram_pipeline.m
SRAM_MODEL_TIMEOUT ?= 300
SRAM_RTL := rtl/gomera_pkg.sv rtl/common/sync_bits.sv rtl/common/toggle_sync.sv rtl/common/async_fifo.sv \
  rtl/sram/sram_status_sync.sv rtl/sram/sram_phy.sv rtl/sram/sram_engine.sv rtl/sram/sram_snapshot_capture.sv \
  rtl/sram/sram_host_port.sv rtl/sram/sram_controller.sv
SRAM_BENCH := tests/tb/zbt_sram_model.sv tests/tb/sram_board.sv tests/sram/sram_unit_tb.sv
SRAM_SEED ?= 1
SRAM_OOC_SEED ?= 1
SRAM_BAD_CASES := sum1 sum3 saturation "saturation count" lock "host collision" "missing trailer" \
  "totals end" "blank last frame" "blank last frame sums" "blank last frame totals" "blank first frame" \
  "blank first frame totals" "window after blank frames" "valid trailer without values" "part of a frame" \
  "window after order faults" "dsp reset" "dsp first cycle" "sram reset" "sram first cycle" snapshot trigger \
  "valid order" "locked writes" pins

.PHONY: sram-model sram-lint sram-test sram-test-bad sram-ooc

# MODEL CHECK
# Fails unless rumur reports no error and the run ends within the time-out.
sram-model:
	mkdir -p $(SRAM_BUILD)/model
	rumur --threads 2 --output $(SRAM_BUILD)/model/sram_pipeline.c $(SRAM_MODEL)
	cc -O2 -mcx16 -o $(SRAM_BUILD)/model/sram_pipeline $(SRAM_BUILD)/model/sram_pipeline.c -lpthread
	timeout $(SRAM_MODEL_TIMEOUT) $(SRAM_BUILD)/model/sram_pipeline > $(SRAM_BUILD)/model/sram_pipeline.log 2>&1; \
	  status=$$?; tail -8 $(SRAM_BUILD)/model/sram_pipeline.log; \
	  test $$status -eq 0 && grep -q "No error found" $(SRAM_BUILD)/model/sram_pipeline.log

# LINT
sram-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sram_controller $(SRAM_RTL)
	yosys -q -p "read_slang $(SRAM_RTL) --top sram_controller; hierarchy -check -top sram_controller"

# UNIT TEST
$(SRAM_BUILD)/unit/Vsram_unit_tb: $(SRAM_RTL) $(SRAM_BENCH)
	mkdir -p $(SRAM_BUILD)/unit
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module sram_unit_tb -Mdir $(SRAM_BUILD)/unit $(SRAM_RTL) $(SRAM_BENCH) \
	  > $(SRAM_BUILD)/unit/build.log 2>&1 || { tail -30 $(SRAM_BUILD)/unit/build.log; exit 1; }

sram-test: sram-lint $(SRAM_BUILD)/unit/Vsram_unit_tb
	$(SRAM_BUILD)/unit/Vsram_unit_tb +verilator+seed+$(SRAM_SEED) | tee $(SRAM_BUILD)/unit/run.log
	grep -q "SRAM UNIT TEST PASSED" $(SRAM_BUILD)/unit/run.log

# Each check is run once with its input corrupted and must then fail.
sram-test-bad: $(SRAM_BUILD)/unit/Vsram_unit_tb
	@rm -f $(SRAM_BUILD)/unit/bad.log
	@for case in $(SRAM_BAD_CASES); do \
	  $(SRAM_BUILD)/unit/Vsram_unit_tb "+bad=$$case" > $(SRAM_BUILD)/unit/bad_run.log 2>&1; \
	  if grep -q "SRAM UNIT TEST FAILED" $(SRAM_BUILD)/unit/bad_run.log; then \
	    echo "bad input '$$case': $$(grep '^FAIL' $(SRAM_BUILD)/unit/bad_run.log | head -1)" | tee -a $(SRAM_BUILD)/unit/bad.log; \
	  else echo "bad input '$$case' NOT caught" | tee -a $(SRAM_BUILD)/unit/bad.log; exit 1; fi; \
	done

# OUT-OF-CONTEXT TIMING
# sram_clk and its feedback at 200 MHz, the 125 MHz domains at 167 MHz. Every
# seed has its own folder, so that seeds can run side by side.
SRAM_OOC := $(SRAM_BUILD)/ooc/seed$(SRAM_OOC_SEED)

# An out-of-context run has no pads, so the pin registers lose syn_useioff
# and are placed as fabric flip-flops.
$(SRAM_OOC)/sram_controller.json: $(SRAM_RTL)
	mkdir -p $(SRAM_OOC)
	yosys -q -l $(SRAM_OOC)/synth.log -p "read_slang $(SRAM_RTL) --top sram_controller; \
	  synth_ecp5 -top sram_controller; setattr -unset syn_useioff; write_json $@"

# nextpnr exits nonzero when a clock fails, so the figures in its log decide.
$(SRAM_OOC)/pnr.log: $(SRAM_OOC)/sram_controller.json
	printf '%s\n' 'ctx.addClock("sram_clk", 200.0)' 'ctx.addClock("sram_fb_clk", 200.0)' \
	  'ctx.addClock("dsp_clk", 167.0)' 'ctx.addClock("eth_clk", 167.0)' > $(SRAM_OOC)/clocks.py
	-nextpnr-ecp5 --out-of-context --$(DEVICE_SIZE) --package $(DEVICE_PACKAGE) --speed $(DEVICE_SPEED) \
	  --threads 1 --seed $(SRAM_OOC_SEED) --json $< --pre-pack $(SRAM_OOC)/clocks.py \
	  --report $(SRAM_OOC)/report.json -l $@.tmp > /dev/null 2>&1
	mv $@.tmp $@

# A failing clock or a missing figure fails the target.
sram-ooc: $(SRAM_OOC)/pnr.log
	@final=$$(grep "Max frequency for clock" $< | tail -n 4); \
	  [ $$(echo "$$final" | grep -c "Max frequency") -eq 4 ] || { echo "sram-ooc: Fmax missing in $<"; exit 1; }; \
	  echo "$$final" | sed -E "s/^(Info|ERROR): //"; \
	  grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW): +[0-9]+/" $< | sed -E "s/^Info:[[:space:]]*//"; \
	  if echo "$$final" | grep -q FAIL; then echo "sram-ooc: timing FAILED"; exit 1; fi
