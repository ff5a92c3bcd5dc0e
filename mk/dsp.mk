DSP_BUILD := $(BUILD)/dsp
DSP_PKG := rtl/gomera_pkg.sv
DSP_MULT := rtl/common/mult18_reg.sv rtl/sim/MULT18X18D.sv
DSP_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DSP_VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps
DSP_UNITS := welch_accumulator segmenter frame_timing pim_carriers pim_synth drain_sequencer
DSP_ADDERS := rtl/fft/fft_carry_chain.sv rtl/dsp/csd_sum.sv rtl/dsp/round_clip.sv
DSP_OOC_UNITS := $(DSP_UNITS)
DSP_OOC_FREQ := 167
DSP_OOC_SEED ?= 1

.PHONY: dsp-test dsp-test-negative dsp-lint dsp-ooc
.SECONDARY: $(foreach unit,$(DSP_OOC_UNITS),$(DSP_BUILD)/ooc/$(unit).json)

# LINT
dsp-lint:
	for unit in $(DSP_UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps --top-module $$unit \
	    $(DSP_PKG) $(DSP_MULT) $(DSP_ADDERS) rtl/dsp/$$unit.sv || exit 1; \
	  yosys -q -p "read_slang -v $(DSP_CELLS) $(DSP_PKG) rtl/common/mult18_reg.sv $(DSP_ADDERS) rtl/dsp/$$unit.sv --top $$unit; \
	    hierarchy -check -top $$unit" || exit 1; \
	done

# UNIT TESTS
$(DSP_BUILD)/welch_receive/Vtb_welch_accumulator: rtl/dsp/welch_accumulator.sv tests/dsp/tb_welch_accumulator.sv $(DSP_MULT)
	mkdir -p $(DSP_BUILD)
	$(DSP_VERILATOR) -GREFERENCE=0 --Mdir $(DSP_BUILD)/welch_receive --top-module tb_welch_accumulator \
	  $(DSP_PKG) $^ > $(DSP_BUILD)/welch_receive.build.log

$(DSP_BUILD)/welch_reference/Vtb_welch_accumulator: rtl/dsp/welch_accumulator.sv tests/dsp/tb_welch_accumulator.sv $(DSP_MULT)
	mkdir -p $(DSP_BUILD)
	$(DSP_VERILATOR) -GREFERENCE=1 --Mdir $(DSP_BUILD)/welch_reference --top-module tb_welch_accumulator \
	  $(DSP_PKG) $^ > $(DSP_BUILD)/welch_reference.build.log

$(DSP_BUILD)/segmenter/Vtb_segmenter: rtl/dsp/segmenter.sv tests/dsp/tb_segmenter.sv $(DSP_MULT) rtl/gen/hann.hex
	mkdir -p $(DSP_BUILD)
	$(DSP_VERILATOR) --Mdir $(DSP_BUILD)/segmenter --top-module tb_segmenter \
	  $(DSP_PKG) $(filter %.sv,$^) > $(DSP_BUILD)/segmenter.build.log

$(DSP_BUILD)/frame_timing/Vtb_frame_timing: rtl/dsp/frame_timing.sv tests/dsp/tb_frame_timing.sv $(DSP_MULT)
	mkdir -p $(DSP_BUILD)
	$(DSP_VERILATOR) --Mdir $(DSP_BUILD)/frame_timing --top-module tb_frame_timing \
	  $(DSP_PKG) $^ > $(DSP_BUILD)/frame_timing.build.log

$(DSP_BUILD)/drain_sequencer/Vtb_drain_sequencer: rtl/dsp/drain_sequencer.sv tests/dsp/tb_drain_sequencer.sv $(DSP_MULT)
	mkdir -p $(DSP_BUILD)
	$(DSP_VERILATOR) --Mdir $(DSP_BUILD)/drain_sequencer --top-module tb_drain_sequencer \
	  $(DSP_PKG) $^ > $(DSP_BUILD)/drain_sequencer.build.log

$(DSP_BUILD)/drain_queue16/Vtb_drain_sequencer: rtl/dsp/drain_sequencer.sv tests/dsp/tb_drain_sequencer.sv $(DSP_MULT)
	mkdir -p $(DSP_BUILD)
	$(DSP_VERILATOR) +define+DRAIN_QUEUE_DEPTH=16 --Mdir $(DSP_BUILD)/drain_queue16 --top-module tb_drain_sequencer \
	  $(DSP_PKG) $^ > $(DSP_BUILD)/drain_queue16.build.log

$(DSP_BUILD)/pim_synth/Vtb_pim_synth: rtl/dsp/pim_carriers.sv rtl/dsp/pim_synth.sv $(DSP_ADDERS) tests/dsp/tb_pim_synth.sv \
                                     $(DSP_MULT) rtl/gen/nco.hex
	mkdir -p $(DSP_BUILD)
	$(DSP_VERILATOR) --Mdir $(DSP_BUILD)/pim_synth --top-module tb_pim_synth \
	  $(DSP_PKG) $(filter %.sv,$^) > $(DSP_BUILD)/pim_synth.build.log

$(DSP_BUILD)/dsp_chain/Vtb_dsp_chain: $(addprefix rtl/dsp/,$(addsuffix .sv,$(DSP_UNITS))) rtl/dsp/csd_sum.sv rtl/dsp/round_clip.sv $(wildcard rtl/fft/*.sv) \
                                     rtl/common/skid_buffer.sv rtl/link/aligner.sv rtl/dsp_core.sv \
                                     tests/dsp/tb_dsp_chain.sv $(DSP_MULT) $(wildcard rtl/gen/*.hex)
	mkdir -p $(DSP_BUILD)
	$(DSP_VERILATOR) --Mdir $(DSP_BUILD)/dsp_chain --top-module tb_dsp_chain \
	  $(DSP_PKG) $(filter %.sv,$^) > $(DSP_BUILD)/dsp_chain.build.log


dsp-test: $(DSP_BUILD)/welch_receive/Vtb_welch_accumulator $(DSP_BUILD)/welch_reference/Vtb_welch_accumulator \
          $(DSP_BUILD)/segmenter/Vtb_segmenter $(DSP_BUILD)/frame_timing/Vtb_frame_timing \
          $(DSP_BUILD)/drain_sequencer/Vtb_drain_sequencer $(DSP_BUILD)/pim_synth/Vtb_pim_synth \
          $(DSP_BUILD)/dsp_chain/Vtb_dsp_chain
	$(PYTHON) tests/dsp/run_welch_accumulator.py --sim $(DSP_BUILD)/welch_receive/Vtb_welch_accumulator \
	  --work $(DSP_BUILD)/welch_receive/run
	$(PYTHON) tests/dsp/run_welch_accumulator.py --reference \
	  --sim $(DSP_BUILD)/welch_reference/Vtb_welch_accumulator --work $(DSP_BUILD)/welch_reference/run
	$(PYTHON) tests/dsp/run_segmenter.py --sim $(DSP_BUILD)/segmenter/Vtb_segmenter \
	  --work $(DSP_BUILD)/segmenter/run
	$(PYTHON) tests/dsp/run_frame_timing.py --sim $(DSP_BUILD)/frame_timing/Vtb_frame_timing \
	  --work $(DSP_BUILD)/frame_timing/run
	$(PYTHON) tests/dsp/run_drain_sequencer.py --sim $(DSP_BUILD)/drain_sequencer/Vtb_drain_sequencer \
	  --work $(DSP_BUILD)/drain_sequencer/run
	$(PYTHON) tests/dsp/run_pim_synth.py --sim $(DSP_BUILD)/pim_synth/Vtb_pim_synth \
	  --work $(DSP_BUILD)/pim_synth/run
	$(PYTHON) tests/dsp/run_pim_coefficients.py --sim $(DSP_BUILD)/pim_synth/Vtb_pim_synth \
	  --work $(DSP_BUILD)/pim_synth/coefficients
	$(PYTHON) tests/dsp/run_dsp_chain.py --sim $(DSP_BUILD)/dsp_chain/Vtb_dsp_chain \
	  --work $(DSP_BUILD)/dsp_chain/run

# OUT-OF-CONTEXT TIMING
$(DSP_BUILD)/ooc/pim_synth.json: rtl/gen/nco.hex
$(DSP_BUILD)/ooc/segmenter.json: rtl/gen/hann.hex

$(DSP_BUILD)/ooc/%.json: rtl/dsp/%.sv $(DSP_PKG) rtl/common/mult18_reg.sv $(DSP_ADDERS)
	mkdir -p $(DSP_BUILD)/ooc
	yosys -l $(DSP_BUILD)/ooc/$*.synth.log -p "read_slang -v $(DSP_CELLS) $(DSP_PKG) rtl/common/mult18_reg.sv \
	  $(DSP_ADDERS) rtl/dsp/$*.sv --top $*; \
	  synth_ecp5 -top $* -nowidelut -json $@" > /dev/null

$(DSP_BUILD)/ooc/%.pnr.log: $(DSP_BUILD)/ooc/%.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq $(DSP_OOC_FREQ) \
	  --seed $(DSP_OOC_SEED) --placer static \
	  --json $< --report $(DSP_BUILD)/ooc/$*.report.json --log $@ > /dev/null 2>&1 || true

# The constant products of the synthesizer filters are adders, so a unit with
# more multipliers than it instantiates has had one mapped to a MULT18X18D.
DSP_OOC_MULTIPLIERS ?= pim_carriers:4 pim_synth:6

dsp-ooc: $(foreach unit,$(DSP_OOC_UNITS),$(DSP_BUILD)/ooc/$(unit).pnr.log)
	$(PYTHON) tests/dsp/ooc_summary.py --freq $(DSP_OOC_FREQ) $(foreach unit,$(DSP_OOC_UNITS),$(DSP_BUILD)/ooc/$(unit))
	@for entry in $(DSP_OOC_MULTIPLIERS); do \
	  unit=$${entry%%:*}; expected=$${entry#*:}; \
	  found=$$(grep -o '"type": "MULT18X18D"' $(DSP_BUILD)/ooc/$$unit.json | wc -l); \
	  if [ "$$found" -ne "$$expected" ]; then echo "FAIL $$unit: $$found MULT18X18D, $$expected instantiated"; exit 1; fi; \
	  echo "PASS $$unit: $$found MULT18X18D, as instantiated"; \
	done

# NEGATIVE CHECKS
# Every check above must fail on a bad input: a bad tag or sample rate that an
# assertion stops, or an expected value that the comparison rejects. The drain
# sequencer built with a 16-entry queue must drop closes in the long hold of
# its plan and nowhere else.
dsp-test-negative: $(DSP_BUILD)/welch_receive/Vtb_welch_accumulator $(DSP_BUILD)/segmenter/Vtb_segmenter \
                   $(DSP_BUILD)/frame_timing/Vtb_frame_timing $(DSP_BUILD)/drain_sequencer/Vtb_drain_sequencer \
                   $(DSP_BUILD)/drain_queue16/Vtb_drain_sequencer $(DSP_BUILD)/pim_synth/Vtb_pim_synth \
                   $(DSP_BUILD)/dsp_chain/Vtb_dsp_chain
	for corrupt in tag expected; do \
	  ! $(PYTHON) tests/dsp/run_welch_accumulator.py --corrupt $$corrupt \
	    --sim $(DSP_BUILD)/welch_receive/Vtb_welch_accumulator --work $(DSP_BUILD)/negative/welch_$$corrupt || exit 1; \
	done
	for corrupt in rate expected; do \
	  ! $(PYTHON) tests/dsp/run_segmenter.py --corrupt $$corrupt \
	    --sim $(DSP_BUILD)/segmenter/Vtb_segmenter --work $(DSP_BUILD)/negative/segmenter_$$corrupt || exit 1; \
	  ! $(PYTHON) tests/dsp/run_pim_synth.py --corrupt $$corrupt \
	    --sim $(DSP_BUILD)/pim_synth/Vtb_pim_synth --work $(DSP_BUILD)/negative/pim_synth_$$corrupt || exit 1; \
	done
	! $(PYTHON) tests/dsp/run_pim_coefficients.py --corrupt coefficient \
	  --sim $(DSP_BUILD)/pim_synth/Vtb_pim_synth --work $(DSP_BUILD)/negative/pim_coefficients
	! $(PYTHON) tests/dsp/run_frame_timing.py --corrupt expected \
	  --sim $(DSP_BUILD)/frame_timing/Vtb_frame_timing --work $(DSP_BUILD)/negative/frame_timing
	for corrupt in expected pause; do \
	  ! $(PYTHON) tests/dsp/run_drain_sequencer.py --corrupt $$corrupt \
	    --sim $(DSP_BUILD)/drain_sequencer/Vtb_drain_sequencer --work $(DSP_BUILD)/negative/drain_$$corrupt || exit 1; \
	done
	mkdir -p $(DSP_BUILD)/negative
	! $(PYTHON) tests/dsp/run_drain_sequencer.py --sim $(DSP_BUILD)/drain_queue16/Vtb_drain_sequencer \
	  --work $(DSP_BUILD)/negative/drain_queue16 > $(DSP_BUILD)/negative/drain_queue16.log
	grep "^long hold: [1-9][0-9]* overrun pulses, expected 0" $(DSP_BUILD)/negative/drain_queue16.log
	! grep "^single frames and conflicts:\|^full queue:\|^rx-invalid frames:" $(DSP_BUILD)/negative/drain_queue16.log
	! $(PYTHON) tests/dsp/run_dsp_chain.py --corrupt delay \
	  --sim $(DSP_BUILD)/dsp_chain/Vtb_dsp_chain --work $(DSP_BUILD)/negative/dsp_chain
	@echo "PASS: every DSP check failed on its bad input"
