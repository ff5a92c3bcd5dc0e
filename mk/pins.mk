# PIN PLAN
TRELLIS_DB ?= /usr/local/share/trellis/database
PINS_BUILD := $(BUILD)/pins
PINS_NEXTPNR := nextpnr-ecp5 --$(DEVICE_SIZE) --package $(DEVICE_PACKAGE) --speed $(DEVICE_SPEED) --threads 1
PINS_READ := read_slang -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -v tests/pack/BB.v \
  tests/pack/io_top.sv tests/pack/io_link.sv --top io_top

.PHONY: pins-gen pins-check pins-pack

pins-gen:
	$(PYTHON) scripts/pins/pick_pins.py --db $(TRELLIS_DB) --out pins
	$(PYTHON) scripts/pins/gen_pins.py

pins-check:
	$(PYTHON) scripts/pins/check_constraints.py --db $(TRELLIS_DB)
	TRELLIS_DB=$(TRELLIS_DB) $(PYTHON) -m pytest -q -p no:cacheprovider tests/pins

pins-pack:
	mkdir -p $(PINS_BUILD)/pack
	yosys -q -l $(PINS_BUILD)/pack/synth.log -p "$(PINS_READ)" \
	  -p "synth_ecp5 -top io_top -json $(PINS_BUILD)/pack/io_top.json"

	# pack, then place and route with every pin constrained
	$(PINS_NEXTPNR) --json $(PINS_BUILD)/pack/io_top.json --lpf constraints/gomera.lpf \
	  --pack-only --log $(PINS_BUILD)/pack/pack.log --quiet
	$(PYTHON) scripts/pins/check_pack_log.py --log $(PINS_BUILD)/pack/pack.log --lpf constraints/gomera.lpf
	$(PINS_NEXTPNR) --json $(PINS_BUILD)/pack/io_top.json --lpf constraints/gomera.lpf --seed 1 \
	  --textcfg $(PINS_BUILD)/pack/io_top.config --write $(PINS_BUILD)/pack/routed.json \
	  --log $(PINS_BUILD)/pack/route.log --quiet
	$(PYTHON) scripts/pins/check_pack_log.py --log $(PINS_BUILD)/pack/route.log --lpf constraints/gomera.lpf \
	  --routed --netlist $(PINS_BUILD)/pack/routed.json
	ecppack $(PINS_BUILD)/pack/io_top.config $(PINS_BUILD)/pack/io_top.bit

	# a FREQUENCY NET line replaces the derived PLL constraint
	sed 's/"sram_pll_clk" 150 MHZ/"sram_pll_clk" 15 MHZ/' constraints/gomera.lpf > $(PINS_BUILD)/pack/override.lpf
	$(PINS_NEXTPNR) --json $(PINS_BUILD)/pack/io_top.json --lpf $(PINS_BUILD)/pack/override.lpf \
	  --no-route --log $(PINS_BUILD)/pack/override.log --quiet
	grep -E "clock +'[^']*sram_pll_clk': .* at 15\.00 MHz" $(PINS_BUILD)/pack/override.log

	# refused placements
	yosys -q -p "$(PINS_READ) -D PROBE_INPUT_REGISTER" \
	  -p "synth_ecp5 -top io_top -json $(PINS_BUILD)/pack/probe_input.json"
	! $(PINS_NEXTPNR) --json $(PINS_BUILD)/pack/probe_input.json --lpf constraints/gomera.lpf \
	  --pack-only --log $(PINS_BUILD)/pack/probe_input.log --quiet
	grep "has conflicting clocks" $(PINS_BUILD)/pack/probe_input.log
	yosys -q -p "$(PINS_READ) -D PROBE_SHARED_TRISTATE" \
	  -p "synth_ecp5 -top io_top -json $(PINS_BUILD)/pack/probe_tristate.json"
	! $(PINS_NEXTPNR) --json $(PINS_BUILD)/pack/probe_tristate.json --lpf constraints/gomera.lpf \
	  --pack-only --log $(PINS_BUILD)/pack/probe_tristate.log --quiet
	grep "Failed to pack flipflop" $(PINS_BUILD)/pack/probe_tristate.log
