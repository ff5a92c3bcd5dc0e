FLOW := $(BUILD)/flow
SEED ?= 1
SEEDS ?= 1 2 3 4
NEXTPNR_DEVICE := --$(DEVICE_SIZE) --package $(DEVICE_PACKAGE) --speed $(DEVICE_SPEED)
RTL_SRC := $(shell cat flow/rtl_files.f)
SIM_CELLS := $(wildcard rtl/sim/*.sv)
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
# yosys' black boxes lack BB, the pad of the SRAM data pins
ECP5_PAD := tests/pack/BB.v
LPF := constraints/gomera.lpf

.PHONY: lint synth pack pnr full-pnr bitstream

# LINT
lint:
	mkdir -p $(FLOW)
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module gomera_top $(SIM_CELLS) $(RTL_SRC)
	yosys -q -l $(FLOW)/lint_yosys.log -p "read_slang -v $(ECP5_CELLS) -v $(ECP5_PAD) $(RTL_SRC) --top gomera_top; hierarchy -check -top gomera_top"

# SYNTHESIS
$(FLOW)/gomera.json: $(RTL_SRC) $(wildcard rtl/gen/*.hex)
	mkdir -p $(FLOW)
	yosys -l $(FLOW)/synth.log -p "read_slang -v $(ECP5_CELLS) -v $(ECP5_PAD) $(RTL_SRC) --top gomera_top; synth_ecp5 -top gomera_top -nowidelut -json $@" > /dev/null
	$(PYTHON) scripts/flow/synth_summary.py $(FLOW)/synth.log

synth: $(FLOW)/gomera.json

# PACK
# The floorplan script runs here too, so a multiplier that no group takes
# stops the pack and not the place-and-route runs.
pack: $(FLOW)/gomera.json $(LPF)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW)/gomera.json --lpf $(LPF) --pack-only \
	  $(if $(FLOORPLAN),--pre-pack $(FLOORPLAN)) --log $(FLOW)/pack.log > $(FLOW)/pack.out 2>&1 \
	  || (tail -5 $(FLOW)/pack.out; tail -20 $(FLOW)/pack.log; exit 1)
	$(if $(FLOORPLAN),grep "^floorplan: region" $(FLOW)/pack.out)
	grep -A40 "Device utilisation" $(FLOW)/pack.log | head -40

# PLACE AND ROUTE, ONE SEED
# The floorplan script binds every multiplier to its half of a multiplier
# row or to its side of the device. FLOORPLAN= (empty) places without it.
PLACER ?= static
FLOORPLAN ?= scripts/flow/floorplan.py

# HeAP's per-cell search limit is the square of the cell count over this
# divisor, which overflows a 32-bit int above 46,341 cells and falls back
# to 10,000 tries. Zero removes the limit.
HEAP_OPTIONS = $(if $(filter heap,$(PLACER)),--placer-heap-cell-placement-timeout 0)

$(FLOW)/seed$(SEED)/routed.json: $(FLOW)/gomera.json $(LPF) $(FLOORPLAN)
	mkdir -p $(FLOW)/seed$(SEED)
	-nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW)/gomera.json --lpf $(LPF) --seed $(SEED) \
	  --placer $(PLACER) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) $(HEAP_OPTIONS) \
	  --report $(FLOW)/seed$(SEED)/report.json --detailed-timing-report --write $@ \
	  --textcfg $(FLOW)/seed$(SEED)/gomera.config --log $(FLOW)/seed$(SEED)/pnr.log \
	  > $(FLOW)/seed$(SEED)/stdout.txt 2>&1
	test -s $@

pnr: $(FLOW)/seed$(SEED)/routed.json
	$(PYTHON) scripts/flow/timing_summary.py $(FLOW)/seed$(SEED)

bitstream: pnr
	ecppack --compress $(FLOW)/seed$(SEED)/gomera.config $(FLOW)/seed$(SEED)/gomera.bit

# RELEASE RUNS
# Four seeds side by side (nextpnr uses one core each), the bitstream of the
# committed seed, then the long simulations and model runs.
.PHONY: full full-pnr model release-check

# Each seed's summary keeps its exit status beside it for release_check.py,
# because --record exits 0 when a clock or hold misses but 1 when the hold
# result cannot be read.
full-pnr: $(FLOW)/gomera.json $(LPF)
	$(foreach s,$(SEEDS),$(MAKE) --no-print-directory SEED=$(s) $(FLOW)/seed$(s)/routed.json &) wait
	for s in $(SEEDS); do mkdir -p $(FLOW)/seed$$s; \
	  $(PYTHON) scripts/flow/timing_summary.py --record $(FLOW)/seed$$s > $(FLOW)/seed$$s/summary.txt 2>&1; \
	  echo $$? > $(FLOW)/seed$$s/summary.status; \
	  echo "== seed $$s, summary exit $$(cat $(FLOW)/seed$$s/summary.status)"; cat $(FLOW)/seed$$s/summary.txt; \
	done > $(FLOW)/seeds.txt
	cat $(FLOW)/seeds.txt
	for s in $(SEEDS); do echo "== seed $$s"; $(PYTHON) scripts/flow/failing_endpoints.py $(FLOW)/seed$$s/report.json \
	  || exit 1; done > $(FLOW)/endpoints.txt
	for s in $(SEEDS); do echo "== seed $$s crossings"; $(PYTHON) scripts/flow/cdc_check.py $(FLOW)/seed$$s/pnr.log 2>&1 \
	  || echo "FAILED crossing check, seed $$s"; done > $(FLOW)/crossings.txt
	cat $(FLOW)/crossings.txt
	! grep -q "^FAILED" $(FLOW)/crossings.txt
	$(PYTHON) scripts/flow/placement_png.py $(FLOW)/seed$(SEED)/routed.json $(FLOW)/seed$(SEED)/placement.png \
	  --legend $(FLOW)/seed$(SEED)/placement.txt

full: full-pnr bitstream model model-full tb-run tb-run-release tb-run-full-length tb-gate tb-xcheck tb-coverage
	$(PYTHON) scripts/flow/release_check.py $(FLOW) $(SEED) $(filter-out $(SEED),$(SEEDS))

model: sram-model docs-model

# FLOW SCRIPT TESTS
.PHONY: flow-test
flow-test: hold-probe
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/flow

# HOLD PROBE
# nextpnr's hold analysis on a register pair whose capture clock, or launch
# clock, runs through eight fabric LUTs (runs/hold_check.md). The late capture
# clock is a real violation that nextpnr does not report; the summary must
# refuse it as untimed. The late launch clock is safe and nextpnr reports it.
HOLD_PROBE := $(BUILD)/flow/hold_probe

.PHONY: hold-probe
hold-probe:
	for entry in 1:late_capture 0:late_launch; do \
	  run=$(HOLD_PROBE)/$${entry#*:}; mkdir -p $$run; \
	  yosys -q -l $$run/synth.log -p "read_slang tests/cases/flow/hold_skew.sv --top hold_skew -G LATE_CAPTURE=$${entry%%:*}; \
	    synth_ecp5 -top hold_skew -json $$run/hold_skew.json" > /dev/null || exit 1; \
	  nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $$run/hold_skew.json --lpf tests/cases/flow/hold_skew.lpf --seed 1 \
	    --report $$run/report.json --log $$run/pnr.log > /dev/null 2>&1; \
	  grep -q "Program finished normally" $$run/pnr.log || exit 1; \
	  ! $(PYTHON) scripts/flow/timing_summary.py $$run > $$run/summary.txt || exit 1; \
	  echo "$${entry#*:}: $$(grep '^hold:' $$run/summary.txt)"; \
	done
	grep -q "^hold: NOT READ (clocks related through fabric logic" $(HOLD_PROBE)/late_capture/summary.txt
	! grep -q "Hold/min time violations" $(HOLD_PROBE)/late_capture/pnr.log
	grep -q "^hold: MISSED ([0-9]* violations reported by nextpnr)" $(HOLD_PROBE)/late_launch/summary.txt
