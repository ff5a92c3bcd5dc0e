DET_BUILD := $(BUILD)/det
DET_SOURCES := rtl/gomera_pkg.sv rtl/common/sync_bits.sv rtl/fft/fft_carry_chain.sv rtl/det/coherence_divider.sv \
  rtl/det/coherence_lane.sv rtl/det/band_detector.sv rtl/det/detectors.sv
# The lanes instantiate MULT18X18D, so simulation reads its model and yosys
# the cell library. The yosys library has no DP16KD declaration, so the one
# that the whole design uses, beside readout_buffer, is read as a library file.
DET_MULT_MODEL := rtl/sim/MULT18X18D.sv
DET_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DET_BLOCK_RAM := rtl/host/readout_buffer.sv
DET_VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style
DET_OOC_FREQ := 167
DET_SEED ?= 1

.PHONY: det-lint det-test det-test-negative det-events-test det-path-test det-test-carry det-ooc

# LINT
det-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(DET_MULT_MODEL) $(DET_SOURCES) --top-module detectors
	yosys -q -p "read_slang -v $(DET_CELLS) -v $(DET_BLOCK_RAM) $(DET_SOURCES) --top detectors; hierarchy -check -top detectors"

# UNIT TEST
$(DET_BUILD)/sim/Vtb_detectors: $(DET_MULT_MODEL) $(DET_SOURCES) rtl/host/block_reader.sv tests/det/tb_detectors.sv
	@mkdir -p $(DET_BUILD)/sim
	$(DET_VERILATOR) --Mdir $(DET_BUILD)/sim --top-module tb_detectors $^ > $(DET_BUILD)/sim.build.log 2>&1 \
	  || { tail -20 $(DET_BUILD)/sim.build.log; false; }

det-test: det-lint $(DET_BUILD)/sim/Vtb_detectors
	$(PYTHON) tests/det/run_detectors.py --sim $(DET_BUILD)/sim/Vtb_detectors --work $(DET_BUILD)/run_seed1 --seed 1
	$(PYTHON) tests/det/run_detectors.py --sim $(DET_BUILD)/sim/Vtb_detectors --work $(DET_BUILD)/run_seed2 --seed 2
	$(MAKE) det-test-negative
	$(MAKE) det-events-test
	$(MAKE) det-path-test
	$(MAKE) det-test-carry

# CARRY CHAINS
# The coherence divider and the magnitude of the cross sums use fft_carry_chain
# with functions of their own. Each width and INIT pair is proved equal to the
# ripple description that the simulations run, as the FFT's are.
DET_CARRY_CHAINS := 52:A55A 63:A55A 56:0FF0

det-test-carry:
	$(MAKE) fft-test-carry FFT_BUILD=$(DET_BUILD) FFT_CARRY_CHAINS="$(DET_CARRY_CHAINS)"

# NEGATIVE CHECKS
# A flipped sum bit, a wrong expected value and a drain faster than the SRAM
# allows must each make the comparison fail.
det-test-negative: $(DET_BUILD)/sim/Vtb_detectors
	for corrupt in stimulus expected burst; do \
	  ! $(PYTHON) tests/det/run_detectors.py --quick --corrupt $$corrupt --sim $(DET_BUILD)/sim/Vtb_detectors \
	    --work $(DET_BUILD)/negative_$$corrupt > $(DET_BUILD)/negative_$$corrupt.log 2>&1 || \
	    { echo "MISSED: --corrupt $$corrupt passed"; exit 1; }; \
	  grep -m1 "^FAIL" $(DET_BUILD)/negative_$$corrupt.log | sed "s/^/CAUGHT $$corrupt: /"; \
	done

# EVENT ORDER
# Each fault must fail the bench: a forced double pulse, a swapped alarm order,
# a wrong completion body and two window ends closer than the crossing allows.
DET_EVENT_SOURCES := rtl/common/sync_bits.sv rtl/det/detector_events.sv tests/det/tb_detector_events.sv
DET_EVENT_FAULTS := single:single order:order body:body close_ends:crossing

$(DET_BUILD)/events/Vtb_detector_events: $(DET_EVENT_SOURCES)
	@mkdir -p $(DET_BUILD)/events
	verilator --lint-only -Wall rtl/common/sync_bits.sv rtl/det/detector_events.sv --top-module detector_events
	$(DET_VERILATOR) --timescale 1ns/1ps --Mdir $(DET_BUILD)/events --top-module tb_detector_events $^ \
	  > $(DET_BUILD)/events.build.log 2>&1 || { tail -20 $(DET_BUILD)/events.build.log; false; }

det-events-test: $(DET_BUILD)/events/Vtb_detector_events
	$< > $(DET_BUILD)/events/run.log 2>&1; grep -E "events checked|PASSED|FAIL" $(DET_BUILD)/events/run.log
	grep -q "tb_detector_events PASSED" $(DET_BUILD)/events/run.log
	@for entry in $(DET_EVENT_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry#*:}; log=$(DET_BUILD)/events/fault_$$fault.log; \
	  $< +fault=$$fault > $$log 2>&1; \
	  grep -q -E "^FAIL $$check:|Assertion failed.*: $$check:" $$log || { echo "MISSED: +fault=$$fault"; exit 1; }; \
	  echo "CAUGHT $$fault: $$(grep -m1 -E "^FAIL $$check:|Assertion failed.*: $$check:" $$log)"; \
	done

# TOTALS PATH
# The SRAM controller with the behavioural SRAM feeds both bands at full drain
# rate. Without the start beat the coherence must come out zero and fail, and a
# window sent without the drain sequencer's pause must trip the detectors'
# assertion.
DET_PATH_SOURCES := rtl/gomera_pkg.sv rtl/common/sync_bits.sv rtl/common/toggle_sync.sv rtl/common/async_fifo.sv \
  rtl/sram/sram_status_sync.sv rtl/sram/sram_phy.sv rtl/sram/sram_engine.sv rtl/sram/sram_snapshot_capture.sv \
  rtl/sram/sram_host_port.sv rtl/sram/sram_controller.sv $(DET_MULT_MODEL) $(filter-out rtl/gomera_pkg.sv rtl/common/sync_bits.sv,$(DET_SOURCES)) \
  tests/tb/zbt_sram_model.sv tests/tb/sram_board.sv tests/det/tb_totals_path.sv

$(DET_BUILD)/path/Vtb_totals_path: $(DET_PATH_SOURCES)
	@mkdir -p $(DET_BUILD)/path
	$(DET_VERILATOR) --timescale 1ns/1ps --Mdir $(DET_BUILD)/path --top-module tb_totals_path $^ \
	  > $(DET_BUILD)/path.build.log 2>&1 || { tail -20 $(DET_BUILD)/path.build.log; false; }

det-path-test: $(DET_BUILD)/path/Vtb_totals_path
	$< > $(DET_BUILD)/path/run.log 2>&1; grep -E "^(band|FAIL|tb_)|values" $(DET_BUILD)/path/run.log
	grep -q "tb_totals_path PASSED" $(DET_BUILD)/path/run.log
	$< +fault=no_start > $(DET_BUILD)/path/fault_no_start.log 2>&1; \
	  grep -q "^FAIL coherence:" $(DET_BUILD)/path/fault_no_start.log || { echo "MISSED: +fault=no_start"; exit 1; }
	@echo "CAUGHT no_start: $$(grep -m1 '^FAIL coherence:' $(DET_BUILD)/path/fault_no_start.log)"
	$< +fault=no_pause > $(DET_BUILD)/path/fault_no_pause.log 2>&1; \
	  grep -q "band_detector: window .* while the band decides" $(DET_BUILD)/path/fault_no_pause.log \
	  || { echo "MISSED: +fault=no_pause"; exit 1; }
	@echo "CAUGHT no_pause: $$(grep -m1 'while the band decides' $(DET_BUILD)/path/fault_no_pause.log)"

# OUT-OF-CONTEXT TIMING
$(DET_BUILD)/ooc/band_detector.json: $(filter-out rtl/det/detectors.sv,$(DET_SOURCES)) $(DET_BLOCK_RAM)
	@mkdir -p $(DET_BUILD)/ooc
	yosys -l $(DET_BUILD)/ooc/band_detector.synth.log -p "read_slang -v $(DET_CELLS) -v $(DET_BLOCK_RAM) \
	  $(filter-out $(DET_BLOCK_RAM),$^) --top band_detector; \
	  synth_ecp5 -top band_detector -nowidelut -json $@" > /dev/null

# Each seed has its own log and report, so several seeds can be run on
# one netlist.
DET_OOC_LOG := $(DET_BUILD)/ooc/band_detector.seed$(DET_SEED).pnr.log

$(DET_OOC_LOG): $(DET_BUILD)/ooc/band_detector.json
	printf '%s\n' 'ctx.addClock("clk", $(DET_OOC_FREQ))' 'ctx.addClock("history_clk", 167)' \
	  > $(DET_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --out-of-context --$(DEVICE_SIZE) --package $(DEVICE_PACKAGE) --speed $(DEVICE_SPEED) \
	  --threads 1 --placer static --seed $(DET_SEED) --json $< --pre-pack $(DET_BUILD)/ooc/clocks.py \
	  --report $(DET_BUILD)/ooc/band_detector.seed$(DET_SEED).report.json -l $@.tmp > /dev/null 2>&1 || { tail -20 $@.tmp; false; }
	mv $@.tmp $@

# A failing clock or a missing figure fails the target. The history read clock
# has no path inside the unit (memory output to port), which is reported.
det-ooc: $(DET_OOC_LOG)
	@final=$$(grep "Max frequency for clock 'clk'" $< | tail -n 1); \
	[ -n "$$final" ] || { echo "band_detector: no Fmax in $<"; exit 1; }; \
	echo "$$final" | sed "s/^Info: /band_detector: /"; \
	grep -q "Clock 'history_clk' has no interior paths" $< || grep "Max frequency for clock 'history_clk'" $< | tail -n 1; \
	grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D): +[0-9]+/" $< | sed -E "s/^Info:[[:space:]]*/band_detector: /"; \
	grep -E "^ +[0-9]+ +(LUT4|CCU2C)$$" $(DET_BUILD)/ooc/band_detector.synth.log | tail -2 | sed "s/^ */band_detector yosys: /"; \
	if echo "$$final" | grep -q FAIL; then echo "band_detector: timing FAILED"; exit 1; fi; \
	if grep "Max frequency for clock 'history_clk'" $< | tail -n 1 | grep -q FAIL; then \
	  echo "band_detector: history_clk timing FAILED"; exit 1; fi
