FLOW := $(BUILD)/flow
SEED ?= 1
SEEDS ?= 1 2 3 4
NEXTPNR_DEVICE := --$(DEVICE_SIZE) --package $(DEVICE_PACKAGE) --speed $(DEVICE_SPEED)
RTL_SRC := $(shell cat flow/rtl_files.f)
SIM_CELLS := $(wildcard rtl/sim/*.sv)
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
LPF := constraints/gomera.lpf

.PHONY: lint synth pack pnr full-pnr bitstream

# LINT
lint:
	mkdir -p $(FLOW)
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module gomera_top $(SIM_CELLS) $(RTL_SRC)
	yosys -q -l $(FLOW)/lint_yosys.log -p "read_slang -v $(ECP5_CELLS) $(RTL_SRC) --top gomera_top; hierarchy -check -top gomera_top"

# SYNTHESIS
$(FLOW)/gomera.json: $(RTL_SRC) $(wildcard rtl/gen/*.hex)
	mkdir -p $(FLOW)
	yosys -l $(FLOW)/synth.log -p "read_slang -v $(ECP5_CELLS) $(RTL_SRC) --top gomera_top; synth_ecp5 -top gomera_top -nowidelut -json $@" > /dev/null
	$(PYTHON) scripts/flow/synth_summary.py $(FLOW)/synth.log

synth: $(FLOW)/gomera.json

# PACK
pack: $(FLOW)/gomera.json $(LPF)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW)/gomera.json --lpf $(LPF) --pack-only \
	  --log $(FLOW)/pack.log > /dev/null 2>&1 || (tail -20 $(FLOW)/pack.log; exit 1)
	grep -A40 "Device utilisation" $(FLOW)/pack.log | head -40

# PLACE AND ROUTE, ONE SEED
# The floorplan script binds the multipliers of each FFT engine and its
# accumulator to one half of a multiplier row. FLOORPLAN= (empty) places
# without it.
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
	  --report $(FLOW)/seed$(SEED)/report.json --write $@ \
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
full-pnr: $(FLOW)/gomera.json $(LPF)
	$(foreach s,$(SEEDS),$(MAKE) --no-print-directory SEED=$(s) $(FLOW)/seed$(s)/routed.json &) wait
	for s in $(SEEDS); do echo "== seed $$s"; $(PYTHON) scripts/flow/timing_summary.py --record $(FLOW)/seed$$s; done | tee $(FLOW)/seeds.txt
	$(PYTHON) scripts/flow/placement_png.py $(FLOW)/seed$(SEED)/routed.json $(FLOW)/seed$(SEED)/placement.png \
	  --legend $(FLOW)/seed$(SEED)/placement.txt

full: full-pnr bitstream model model-full tb-run tb-gate tb-xcheck tb-coverage
	$(PYTHON) scripts/flow/release_check.py $(FLOW) $(SEED) $(filter-out $(SEED),$(SEEDS))

model: sram-model docs-model

# FLOW SCRIPT TESTS
.PHONY: flow-test
flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/flow
