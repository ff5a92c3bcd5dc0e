TB_DIR := tests/tb
TB_BUILD := $(BUILD)/tb
TB_VERILATOR ?= verilator
TB_IVERILOG ?= iverilog
TB_VVP ?= vvp
TB_YOSYS ?= yosys
TB_JOBS ?= 2
TB_SEED ?= 1
TB_TIME_LIMIT ?= 3600
TB_CASES_DIR ?= $(BUILD)/model/cases
TB_CASES ?= basic1 basic3 rxdrop txdrop regwrite lockrotation rxrejoin quickabandon abandonburst stopburst drainqueue
# dspsnap is the DSP reset with a snapshot held, played on the snapshot stimulus.
TB_RESETS ?= ref rx tx dsp sram eth_tx eth_rx dspsnap
TB_COVERAGE_TARGET ?= 90

# SOURCES
TB_RTL := rtl/gomera_pkg.sv $(sort $(filter-out rtl/gomera_pkg.sv rtl/sim/%,$(wildcard rtl/*.sv rtl/*/*.sv)))
TB_CELLS := $(wildcard rtl/sim/*.sv)
TB_BENCH := $(TB_DIR)/zbt_sram_model.sv $(TB_DIR)/sram_board.sv $(TB_DIR)/link_driver.sv \
  $(TB_DIR)/drifting_clock.sv $(TB_DIR)/host_model.sv $(TB_DIR)/mdio_phy_model.sv $(TB_DIR)/tb_top.sv

# Output enable of the FPGA's dq buffers, for the SRAM contention check under Verilator.
TB_DQ_OE ?= dut.sram_dq_oe

TB_VERILATOR_FLAGS := --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  '-DTB_SRAM_DQ_OE=$(TB_DQ_OE)' --top-module tb_top

.PHONY: tb-sram-selftest tb-link-selftest tb-selftest tb-build tb-run tb-coverage tb-gate tb-gate-multiplier tb-xcheck tb-faults

# SRAM MODEL SELF-TEST
tb-sram-selftest:
	mkdir -p $(TB_BUILD)/sram_selftest
	$(TB_VERILATOR) --binary --timing -Wno-fatal --top-module zbt_sram_selftest \
	  -Mdir $(TB_BUILD)/sram_selftest/verilator -j $(TB_JOBS) \
	  $(TB_DIR)/zbt_sram_model.sv $(TB_DIR)/zbt_sram_selftest.sv \
	  > $(TB_BUILD)/sram_selftest/verilator_build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/sram_selftest/verilator_build.log; exit 1; }
	$(TB_BUILD)/sram_selftest/verilator/Vzbt_sram_selftest
	$(TB_IVERILOG) -g2012 -o $(TB_BUILD)/sram_selftest/icarus.vvp \
	  $(TB_DIR)/zbt_sram_model.sv $(TB_DIR)/zbt_sram_selftest.sv
	$(TB_VVP) -n $(TB_BUILD)/sram_selftest/icarus.vvp
	$(TB_VERILATOR) --binary --timing -Wno-fatal --top-module sram_board_selftest \
	  -Mdir $(TB_BUILD)/sram_selftest/board -j $(TB_JOBS) \
	  $(TB_DIR)/zbt_sram_model.sv $(TB_DIR)/sram_board.sv $(TB_DIR)/sram_board_selftest.sv \
	  > $(TB_BUILD)/sram_selftest/board_build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/sram_selftest/board_build.log; exit 1; }
	$(TB_BUILD)/sram_selftest/board/Vsram_board_selftest
	@if $(TB_BUILD)/sram_selftest/board/Vsram_board_selftest +fault=clock > $(TB_BUILD)/sram_selftest/board_fault.log 2>&1; \
	  then echo "MISSED fault clock: board self-test passed"; exit 1; \
	  else echo "CAUGHT fault clock: $$(grep -m1 '^FAIL' $(TB_BUILD)/sram_selftest/board_fault.log)"; fi

# LINK DRIVER SELF-TEST
# Each bad input must make the named check fail.
TB_LINK_FAULTS := flip:decoded ppm:period stop:stopped

tb-link-selftest:
	mkdir -p $(TB_BUILD)/link_selftest
	$(TB_VERILATOR) --binary --timing -Wno-fatal --top-module link_driver_selftest \
	  -Mdir $(TB_BUILD)/link_selftest/verilator -j $(TB_JOBS) \
	  $(TB_DIR)/link_driver.sv $(TB_DIR)/link_driver_selftest.sv \
	  > $(TB_BUILD)/link_selftest/verilator_build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/link_selftest/verilator_build.log; exit 1; }
	$(TB_BUILD)/link_selftest/verilator/Vlink_driver_selftest +work=$(TB_BUILD)/link_selftest
	@for entry in $(TB_LINK_FAULTS); do \
	  fault=$${entry%%:*}; word=$${entry#*:}; log=$(TB_BUILD)/link_selftest/fault_$$fault.log; \
	  if $(TB_BUILD)/link_selftest/verilator/Vlink_driver_selftest +work=$(TB_BUILD)/link_selftest \
	       +fault=$$fault > $$log 2>&1; then echo "MISSED fault $$fault: self-test passed"; exit 1; fi; \
	  grep -q "^FAIL .*$$word" $$log || { echo "MISSED fault $$fault: no failing $$word check"; exit 1; }; \
	  echo "CAUGHT fault $$fault: $$(grep -m1 '^FAIL' $$log)"; \
	done

tb-selftest: tb-sram-selftest tb-link-selftest

# TOP-LEVEL TESTBENCH
$(TB_BUILD)/verilator/Vtb_top: $(TB_RTL) $(TB_CELLS) $(TB_BENCH) $(wildcard rtl/gen/*.hex)
	mkdir -p $(TB_BUILD)/verilator
	$(TB_VERILATOR) $(TB_VERILATOR_FLAGS) -Mdir $(TB_BUILD)/verilator $(TB_RTL) $(TB_CELLS) $(TB_BENCH) \
	  > $(TB_BUILD)/verilator_build.log 2>&1 || { grep -m 20 '%Error' $(TB_BUILD)/verilator_build.log; exit 1; }

tb-build: $(TB_BUILD)/verilator/Vtb_top

$(TB_CASES_DIR)/%/expected.txt:
	$(MAKE) model-cases

TB_RUNS := $(TB_CASES) $(addprefix reset_,$(TB_RESETS))

# Runs every case and reset test, two at a time, and prints one closing line.
define TB_RUN_ALL
	mkdir -p $(2)
	rm -f $(2)/*.log $(2)/*.dat
	@printf '%s\n' $(TB_RUNS) | xargs -P $(TB_JOBS) -I{} sh -c '\
	  run={}; case $$run in reset_*) args="+reset=$${run#reset_}";; *) args="+case=$$run";; esac; \
	  timeout $(TB_TIME_LIMIT) $(1) +cases=$(TB_CASES_DIR) +seed=$(TB_SEED) $$args $(3) > $(2)/$$run.log 2>&1; \
	  code=$$?; grep -q "^PASS $$run" $(2)/$$run.log && [ $$code -eq 0 ] \
	    && echo "PASS $$run" || { echo "FAIL $$run (exit $$code)"; grep -E "MISS|FAIL|ERROR|Error" $(2)/$$run.log | head -8; }'
	@passed=0; failed=0; for run in $(TB_RUNS); do \
	  if grep -q "^PASS $$run" $(2)/$$run.log 2>/dev/null; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed" | tee $(2)/summary.txt
endef

TB_RUN_DIR ?= $(TB_BUILD)/runs

tb-run: $(TB_BUILD)/verilator/Vtb_top $(foreach c,$(TB_CASES) basic1,$(TB_CASES_DIR)/$(c)/expected.txt) \
  $(if $(filter dspsnap,$(TB_RESETS)),$(TB_CASES_DIR)/snapshot/expected.txt)
	$(call TB_RUN_ALL,$(TB_BUILD)/verilator/Vtb_top,$(TB_RUN_DIR))
	@grep -q " 0 failed" $(TB_RUN_DIR)/summary.txt

# RELEASE CASES
# Cases of the review table that would push CI past twenty minutes run in make full.
TB_RELEASE_CASES ?= sameproduct nrnegative badmarker latemarker rxdrop8 rxdrop12 snapshot fifoburst drainoverrun rxdrop1

.PHONY: tb-run-release
tb-run-release:
	$(MAKE) --no-print-directory tb-run TB_CASES="$(TB_RELEASE_CASES)" TB_RESETS= TB_RUN_DIR=$(TB_BUILD)/release_runs

# BENCH CASES
# A folder of tests/cases with a bench.txt holds either its own model case (model.toml) or the
# name of a model case whose stimulus it plays with changes made by the bench.
TB_BENCH_CASES := fifoburst drainoverrun rxdrop1 fulllength lockrotation

# The copied bench.txt marks a generated case, because expected.txt can be a link to an older file.
$(TB_BENCH_CASES:%=$(TB_CASES_DIR)/%/bench.txt): $(TB_CASES_DIR)/%/bench.txt: tests/cases/%/bench.txt \
  $(TB_DIR)/bench_cases.py $(TB_CASES_DIR)/basic1/expected.txt
	$(PYTHON) $(TB_DIR)/bench_cases.py --out $(TB_CASES_DIR) $*

$(TB_CASES_DIR)/drainoverrun/bench.txt: tests/cases/drainoverrun/model.toml
$(TB_CASES_DIR)/rxdrop1/bench.txt: tests/cases/rxdrop1/model.toml
$(TB_CASES_DIR)/fulllength/bench.txt: tests/cases/fulllength/model.toml

$(TB_BENCH_CASES:%=$(TB_CASES_DIR)/%/expected.txt): $(TB_CASES_DIR)/%/expected.txt: $(TB_CASES_DIR)/%/bench.txt ;

# FULL-LENGTH RUN
# Four windows of one 614,400-sample frame with every sum read over Ethernet, run outside CI.
# The case fails unless the SRAM busy fraction, the readout rate at the RGMII pins and the
# alarm time are measured and within their limits.
TB_FULL_TIME_LIMIT ?= 14400
TB_FULL_DIR := $(TB_BUILD)/full_length

.PHONY: tb-run-full-length
tb-run-full-length: $(TB_BUILD)/verilator/Vtb_top $(TB_CASES_DIR)/fulllength/expected.txt
	mkdir -p $(TB_FULL_DIR)
	/usr/bin/time -f "%e s" -o $(TB_FULL_DIR)/fulllength.time timeout $(TB_FULL_TIME_LIMIT) \
	  $(TB_BUILD)/verilator/Vtb_top +cases=$(TB_CASES_DIR) +case=fulllength +seed=$(TB_SEED) +timeout_ms=60 \
	  > $(TB_FULL_DIR)/fulllength.log 2>&1; code=$$?; \
	  grep -E "^ +(ok|MISS) |^(PASS|FAIL) |^ *(frame|[0-9]+) |^whole run" $(TB_FULL_DIR)/fulllength.log; \
	  echo "exit $$code, $$(cat $(TB_FULL_DIR)/fulllength.time)"; [ $$code -eq 0 ]
	grep -q "^PASS fulllength" $(TB_FULL_DIR)/fulllength.log

# LINE COVERAGE
# Every top-level run of CI and of the release, the cases of this target, and the request
# scripts of tests/cases, each played by the host model beside the stimulus of a model case
# (script:stimulus). A line counts as covered when a coverage point that executes it was hit
# (coverage_summary.py). A run that fails or leaves no data fails the target, and its data is
# left out of the figure. Each script runs once more with every expectation spoiled, and each
# of its checks must then miss. The sources are copied at build time, so that the list of
# uncovered lines quotes the RTL that was measured.
TB_COVERAGE_SCRIPTS ?= hostprotocol:basic1 snapshotread:snapshot
TB_COVERAGE_CASES ?= trackedfloor
TB_COVERAGE_JOBS ?= $(TB_JOBS)
TB_COVERAGE_DIR := $(TB_BUILD)/coverage_runs
TB_COVERAGE_RELEASE ?= $(TB_RELEASE_CASES)

TB_COVERAGE_ENTRIES := \
  $(foreach s,$(TB_COVERAGE_SCRIPTS),$(word 1,$(subst :, ,$(s))):script:+case=$(word 1,$(subst :, ,$(s)))+stimulus=$(word 2,$(subst :, ,$(s)))+host_script=tests/cases/$(word 1,$(subst :, ,$(s)))/requests.txt) \
  $(foreach s,$(TB_COVERAGE_SCRIPTS),$(word 1,$(subst :, ,$(s)))_spoiled:spoiled:+case=$(word 1,$(subst :, ,$(s)))+stimulus=$(word 2,$(subst :, ,$(s)))+host_script=tests/cases/$(word 1,$(subst :, ,$(s)))/requests.txt+host_script_spoil) \
  $(foreach c,$(TB_CASES) $(TB_COVERAGE_RELEASE) $(TB_COVERAGE_CASES),$(c):case:+case=$(c)) \
  $(foreach r,$(TB_RESETS),reset_$(r):case:+reset=$(r))
TB_COVERAGE_STIMULI := basic1 $(TB_CASES) $(TB_COVERAGE_RELEASE) $(TB_COVERAGE_CASES) \
  $(foreach s,$(TB_COVERAGE_SCRIPTS),$(word 2,$(subst :, ,$(s))))

# Cases of this target alone, each a model case of its own in tests/cases/<name>/model.toml
$(TB_COVERAGE_CASES:%=$(TB_CASES_DIR)/%/expected.txt): $(TB_CASES_DIR)/%/expected.txt: tests/cases/%/model.toml \
  tests/cases/%/bench.txt $(TB_DIR)/bench_cases.py
	$(PYTHON) $(TB_DIR)/bench_cases.py --out $(TB_CASES_DIR) $*

$(TB_BUILD)/coverage/Vtb_top: $(TB_RTL) $(TB_CELLS) $(TB_BENCH) $(wildcard rtl/gen/*.hex)
	mkdir -p $(TB_BUILD)/coverage
	rm -rf $(TB_BUILD)/coverage/sources
	mkdir -p $(TB_BUILD)/coverage/sources
	cp --parents $(TB_RTL) $(TB_BUILD)/coverage/sources/
	$(TB_VERILATOR) $(TB_VERILATOR_FLAGS) --coverage-line -Mdir $(TB_BUILD)/coverage $(TB_RTL) $(TB_CELLS) \
	  $(TB_BENCH) > $(TB_BUILD)/coverage_build.log 2>&1 || { grep -m 20 '%Error' $(TB_BUILD)/coverage_build.log; exit 1; }

tb-coverage: $(TB_BUILD)/coverage/Vtb_top $(foreach c,$(sort $(TB_COVERAGE_STIMULI)),$(TB_CASES_DIR)/$(c)/expected.txt) \
  $(foreach s,$(TB_COVERAGE_SCRIPTS),tests/cases/$(word 1,$(subst :, ,$(s)))/requests.txt)
	mkdir -p $(TB_COVERAGE_DIR)
	rm -f $(TB_COVERAGE_DIR)/*.log $(TB_COVERAGE_DIR)/*.dat $(TB_COVERAGE_DIR)/*.spoiled $(TB_COVERAGE_DIR)/*.result \
	  $(TB_BUILD)/coverage/merged.dat
	@printf '%s\n' $(TB_COVERAGE_ENTRIES) | xargs -P $(TB_COVERAGE_JOBS) -I{} sh -c '\
	  entry={}; run=$${entry%%:*}; rest=$${entry#*:}; kind=$${rest%%:*}; args=$$(echo $${rest#*:} | sed "s/+/ +/g"); \
	  log=$(TB_COVERAGE_DIR)/$$run.log; data=$(TB_COVERAGE_DIR)/$$run.dat; \
	  [ $$kind = spoiled ] && data=$(TB_COVERAGE_DIR)/$$run.spoiled; \
	  timeout $(TB_TIME_LIMIT) $(TB_BUILD)/coverage/Vtb_top +cases=$(TB_CASES_DIR) +seed=$(TB_SEED) $$args \
	    +verilator+coverage+file+$$data > $$log 2>&1; code=$$?; name=$$(echo "$$args" | sed -n "s/.*+case=\([^ ]*\).*/\1/p"); \
	  [ -n "$$name" ] || name=$$run; \
	  case $$kind in \
	    spoiled) if [ $$code -ne 0 ] && grep -q "^CAUGHT host script spoiled" $$log; \
	      then result="CAUGHT $$run: $$(grep -m1 "^CAUGHT host script" $$log)"; \
	      else result="MISSED $$run (exit $$code): $$(grep -m1 "host script spoiled" $$log)"; fi;; \
	    *) if [ $$code -eq 0 ] && grep -q "^PASS $$name " $$log && [ -s $$data ] \
	        && { [ $$kind = case ] || grep -q "^PASS host script" $$log; }; \
	      then result="PASS $$run"; \
	      else result="FAIL $$run (exit $$code)"; rm -f $$data; fi;; \
	  esac; echo "$$result" | tee $(TB_COVERAGE_DIR)/$$run.result; \
	  case $$result in PASS*|CAUGHT*) ;; *) grep -E "MISS|FAIL|ERROR|Error" $$log | head -8;; esac'
	@cat $(TB_COVERAGE_DIR)/*.result > $(TB_COVERAGE_DIR)/summary.txt; \
	  echo "$$(grep -c "^PASS\|^CAUGHT" $(TB_COVERAGE_DIR)/summary.txt) of $(words $(TB_COVERAGE_ENTRIES)) runs as required" \
	  | tee -a $(TB_COVERAGE_DIR)/summary.txt
	@ls $(TB_COVERAGE_DIR)/*.dat > /dev/null 2>&1 || { echo "FAIL coverage: no run left coverage data"; exit 1; }
	verilator_coverage --write $(TB_BUILD)/coverage/merged.dat $(TB_COVERAGE_DIR)/*.dat
	$(PYTHON) $(TB_DIR)/coverage_summary.py $(TB_BUILD)/coverage/merged.dat --target $(TB_COVERAGE_TARGET) \
	  --include rtl/ --exclude rtl/sim/ --sources $(TB_RTL) --source-root $(TB_BUILD)/coverage/sources \
	  --uncovered $(TB_BUILD)/coverage/uncovered.txt | tee $(TB_BUILD)/coverage/summary.txt
	@grep -q "^PASS coverage" $(TB_BUILD)/coverage/summary.txt
	@[ "$$(grep -c "^PASS\|^CAUGHT" $(TB_COVERAGE_DIR)/summary.txt)" -eq $(words $(TB_COVERAGE_ENTRIES)) ] \
	  || { echo "FAIL coverage: not every run passed, or a spoiled script was not caught"; exit 1; }

# BAD INPUTS
# Each run spoils one input of a check (an expected sum, a record field, a window count, the
# R1 and R3 limits, the identification word after a reset, the place of the SRAM reset, the
# SRAM clock delay, an event field, a sum read over Ethernet, a detector result, an alarm body,
# an MDIO read, the A4 issue spacing and words ready back to back, the R5 overrun window, and
# the limits of the SRAM busy fraction, the readout rate and the alarm time) and must fail with
# that check missed.
TB_FAULTS := \
  sum:+case=basic1+fault=sum:records.match \
  field:+case=basic1+fault=field:records.match \
  window:+case=basic1+fault=window:records.match \
  r1:+case=rxdrop+fault=r1:R1:.first.event \
  r3:+case=txdrop+fault=r3:R3:.reference.invalid \
  reset:+reset=eth_tx+fault=reset:access.in.the.first.cycle \
  cut:+reset=sram+fault=cut:SRAM.reset.lands \
  sram_clock:+case=basic1+fpga_clock_out_ns=7.0:SRAM.pins \
  event:+case=basic1+fault=event:window-complete.events \
  readout:+case=basic1+fault=readout:window.sums.read \
  result:+case=basic1+fault=result:detector.results \
  alarm:+case=basic1+fault=alarm:alarm.events \
  mdio:+case=basic1+fault=mdio:MDIO \
  a4:+case=basic1+fault=a4:A4:.aligner.issues \
  back_to_back:+case=basic1+back_to_back=2000:A4:.receive.words \
  overrun:+case=drainoverrun+fault=overrun:R5: \
  busy:+case=basic1+measure+busy_limit=0.01:SRAM.busy \
  readout_rate:+case=basic1+measure+readout_limit_mbps=0.1:host.readout.at \
  alarm_time:+case=basic1+measure+alarm_limit_frames=0.01:alarm.at.the.RGMII

tb-faults: $(TB_BUILD)/verilator/Vtb_top $(foreach c,$(TB_CASES) basic1 drainoverrun,$(TB_CASES_DIR)/$(c)/expected.txt)
	mkdir -p $(TB_BUILD)/faults
	@printf '%s\n' $(TB_FAULTS) | xargs -P $(TB_JOBS) -I{} sh -c '\
	  entry={}; name=$${entry%%:*}; rest=$${entry#*:}; args=$$(echo $${rest%%:*} | sed "s/+/ +/g"); \
	  check=$${rest#*:}; log=$(TB_BUILD)/faults/$$name.log; \
	  if timeout $(TB_TIME_LIMIT) $(TB_BUILD)/verilator/Vtb_top +cases=$(TB_CASES_DIR) +seed=$(TB_SEED) $$args \
	       > $$log 2>&1; then echo "MISSED $$name: the case passed"; \
	  elif grep -q "MISS $$check" $$log; then echo "CAUGHT $$name: $$(grep -m1 "MISS $$check" $$log)"; \
	  else echo "MISSED $$name: no missed check matching $$check"; fi' | tee $(TB_BUILD)/faults/summary.txt
	@! grep -q "^MISSED" $(TB_BUILD)/faults/summary.txt

# GATE-LEVEL SMOKE TEST
# basic1 on the netlist that place and route reads, under Verilator with the ECP5 cell library
# of yosys and our models of the cells it lacks (rtl/sim, and tests/tb/DP16KD.v). The CCU2C
# of the carry chains must come from the yosys library alone. The reset tests force the
# synchronizers by their RTL names and run at RTL only.
TB_GATE_BUILD := $(TB_BUILD)/gate
TB_GATE_JOBS ?= 4
TB_GATE_TIME_LIMIT ?= 14400
TB_GATE_ARGS ?=
TB_YOSYS_SHARE := $(shell $(TB_YOSYS)-config --datdir)
TB_ECP5_SHARE := $(TB_YOSYS_SHARE)/ecp5
TB_ECP5_MODELS := $(TB_ECP5_SHARE)/common_sim.vh $(TB_ECP5_SHARE)/ccu2c_sim.vh

# Verilator rejects the library's TRELLIS_IO, whose test for an undriven T makes T a tristate
# port, so a copy of the library without it is used with tests/tb/TRELLIS_IO.v.
TB_GATE_LIBRARY := $(TB_GATE_BUILD)/common_sim.vh
TB_GATE_CELLS := $(TB_GATE_LIBRARY) $(TB_ECP5_SHARE)/ccu2c_sim.vh $(TB_YOSYS_SHARE)/simcells.v $(TB_CELLS) \
  $(TB_DIR)/DP16KD.v $(TB_DIR)/TRELLIS_IO.v

$(TB_GATE_LIBRARY): $(TB_ECP5_SHARE)/common_sim.vh
	mkdir -p $(TB_GATE_BUILD)
	sed '/^module TRELLIS_IO(/,/^endmodule/d' $< > $@
	[ $$(grep -c "^module" $<) -eq $$(($$(grep -c "^module" $@) + 1)) ] || { rm -f $@; exit 1; }

# The netlist keeps no sram_dq_oe, so the T input of the first dq pad (high releases the pin)
# stands for all 36. Functions are split small, because gcc spends hours on the netlist's
# functions of 13,000 register updates.
TB_GATE_DQ_OE := (!dut.\g_sram_dq[0].u_pad .T)
TB_GATE_VERILATOR_FLAGS := --binary --timing -j $(TB_GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --output-split-cfuncs 500 -DNO_INCLUDES -DTB_GATE '-DTB_SRAM_DQ_OE=$(TB_GATE_DQ_OE)' \
  --top-module tb_top

$(TB_GATE_BUILD)/netlist.v: $(FLOW)/gomera.json
	mkdir -p $(TB_GATE_BUILD)
	$(TB_YOSYS) -q -p "read_json $<; write_verilog -noattr $@"

$(TB_GATE_BUILD)/verilator/Vtb_top: $(TB_GATE_BUILD)/netlist.v $(TB_GATE_CELLS) $(TB_BENCH)
	@definers=$$(grep -l "^ *module  *CCU2C\b" $^); \
	  if [ "$$definers" != "$(TB_ECP5_SHARE)/ccu2c_sim.vh" ]; then echo "CCU2C defined in: $$definers"; exit 1; fi
	mkdir -p $(TB_GATE_BUILD)/verilator
	$(TB_VERILATOR) $(TB_GATE_VERILATOR_FLAGS) -Mdir $(TB_GATE_BUILD)/verilator $(TB_GATE_BUILD)/netlist.v \
	  $(TB_GATE_CELLS) $(TB_BENCH) > $(TB_GATE_BUILD)/verilator_build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_GATE_BUILD)/verilator_build.log; exit 1; }
	@if grep -q "MODDUP" $(TB_GATE_BUILD)/verilator_build.log; then \
	  grep -m 5 -A2 MODDUP $(TB_GATE_BUILD)/verilator_build.log; rm -f $@; exit 1; fi

# Each bad input must make the model check fail: one operand bit flipped on one cycle, and
# the registered products expected one clock enable late.
TB_MULTIPLIER_FAULTS := operand latency

tb-gate-multiplier:
	mkdir -p $(TB_GATE_BUILD)/multiplier
	$(TB_YOSYS) -q -p "read_slang -v $(TB_ECP5_SHARE)/cells_bb.v rtl/common/mult18_reg.sv $(TB_DIR)/mult18_pair.sv \
	  --top mult18_pair; synth_ecp5 -top mult18_pair; write_verilog -noattr $(TB_GATE_BUILD)/multiplier/netlist.v"
	$(TB_IVERILOG) -g2012 -DNO_INCLUDES -o $(TB_GATE_BUILD)/multiplier/sim.vvp $(TB_GATE_BUILD)/multiplier/netlist.v \
	  $(TB_ECP5_SHARE)/common_sim.vh rtl/sim/MULT18X18D.sv $(TB_DIR)/mult18_pair_tb.v
	$(TB_VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DNO_INCLUDES \
	  --top-module mult18_pair_tb -Mdir $(TB_GATE_BUILD)/multiplier/verilator $(TB_GATE_BUILD)/multiplier/netlist.v \
	  $(TB_ECP5_SHARE)/common_sim.vh rtl/sim/MULT18X18D.sv $(TB_DIR)/mult18_pair_tb.v \
	  > $(TB_GATE_BUILD)/multiplier/verilator_build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_GATE_BUILD)/multiplier/verilator_build.log; exit 1; }
	@for simulator in icarus verilator; do \
	  if [ $$simulator = icarus ]; then run="$(TB_VVP) -n $(TB_GATE_BUILD)/multiplier/sim.vvp"; \
	  else run=$(TB_GATE_BUILD)/multiplier/verilator/Vmult18_pair_tb; fi; \
	  $$run > $(TB_GATE_BUILD)/multiplier/$$simulator.log 2>&1; \
	  grep "^PASS\|^FAIL" $(TB_GATE_BUILD)/multiplier/$$simulator.log | sed "s/^/$$simulator: /"; \
	  grep -q "^PASS" $(TB_GATE_BUILD)/multiplier/$$simulator.log || exit 1; \
	  for fault in $(TB_MULTIPLIER_FAULTS); do log=$(TB_GATE_BUILD)/multiplier/$${simulator}_$$fault.log; \
	    $$run +fault=$$fault > $$log 2>&1; \
	    if grep -q "^FAIL" $$log; then echo "CAUGHT $$simulator $$fault: $$(grep -m1 '^FAIL' $$log)"; \
	    else echo "MISSED $$simulator $$fault"; exit 1; fi; \
	  done; \
	done

# Every multiplier configuration of the netlist must be in the model check. A check netlist
# without multipliers is the bad input.
tb-gate: tb-gate-multiplier $(TB_GATE_BUILD)/verilator/Vtb_top $(TB_CASES_DIR)/basic1/expected.txt
	$(PYTHON) $(TB_DIR)/netlist_cells.py $(TB_GATE_BUILD)/netlist.v --multiplier-check \
	  $(TB_GATE_BUILD)/multiplier/netlist.v > $(TB_GATE_BUILD)/cells.txt; code=$$?; cat $(TB_GATE_BUILD)/cells.txt; \
	  [ $$code -eq 0 ]
	@if $(PYTHON) $(TB_DIR)/netlist_cells.py $(TB_GATE_BUILD)/netlist.v --multiplier-check $(TB_ECP5_SHARE)/ccu2c_sim.vh \
	  > $(TB_GATE_BUILD)/cells_fault.txt; then echo "MISSED unchecked multipliers"; exit 1; \
	  else echo "CAUGHT unchecked multipliers: $$(grep -c 'NOT CHECKED' $(TB_GATE_BUILD)/cells_fault.txt) configurations"; fi
	/usr/bin/time -f "%e s" -o $(TB_GATE_BUILD)/basic1.time timeout $(TB_GATE_TIME_LIMIT) \
	  $(TB_GATE_BUILD)/verilator/Vtb_top +cases=$(TB_CASES_DIR) +case=basic1 +seed=$(TB_SEED) $(TB_GATE_ARGS) \
	  > $(TB_GATE_BUILD)/basic1.log 2>&1; code=$$?; grep -E "^ +(ok|MISS) |^(PASS|FAIL) " $(TB_GATE_BUILD)/basic1.log; \
	  echo "exit $$code, $$(cat $(TB_GATE_BUILD)/basic1.time)"; [ $$code -eq 0 ]
	grep -q "^PASS basic1" $(TB_GATE_BUILD)/basic1.log

# FOUR-STATE RUN
# Icarus on the RTL as the synthesis front end elaborates it (read_slang, proc, flatten, before
# any mapping), with the same cell models as the gate-level run. Flip-flops without a reset or
# an initial value start unknown, as they would not on the device after configuration. Icarus
# had not elaborated the mapped netlist after 41 minutes, spent in the generate blocks of its
# 62,000 TRELLIS_FF.
TB_XCHECK_BUILD := $(TB_BUILD)/xcheck
TB_XCHECK_CELLS := $(TB_YOSYS_SHARE)/simlib.v $(TB_ECP5_MODELS) $(TB_CELLS) $(TB_DIR)/DP16KD.v
TB_XCHECK_ARGS ?=

$(TB_XCHECK_BUILD)/rtl_netlist.v: $(TB_RTL) $(wildcard rtl/gen/*.hex)
	mkdir -p $(TB_XCHECK_BUILD)
	$(TB_YOSYS) -q -l $(TB_XCHECK_BUILD)/elaborate.log -p "read_slang -v $(TB_ECP5_SHARE)/cells_bb.v -v tests/pack/BB.v \
	  $(TB_RTL) --top gomera_top; hierarchy -top gomera_top; proc; flatten; memory_collect; opt_clean; \
	  write_verilog -noattr $@" > /dev/null || { grep -m 10 -i error $(TB_XCHECK_BUILD)/elaborate.log; exit 1; }

$(TB_XCHECK_BUILD)/xcheck.vvp: $(TB_XCHECK_BUILD)/rtl_netlist.v $(TB_XCHECK_CELLS) $(TB_BENCH)
	$(TB_IVERILOG) -g2012 -DNO_INCLUDES -DTB_XCHECK -s tb_top -o $@ $(TB_XCHECK_BUILD)/rtl_netlist.v \
	  $(TB_XCHECK_CELLS) $(TB_BENCH) > $(TB_XCHECK_BUILD)/icarus_build.log 2>&1 \
	  || { grep -m 20 -i "error" $(TB_XCHECK_BUILD)/icarus_build.log; exit 1; }

# The bad input is an unknown level on eth_rx_ctl for 1 us, 10 us before the second reset,
# which must leave unknown an output group that the plain run finds known. Both runs are
# made before the verdict, so a failing plain run still shows whether the check can fail.
# An unknown level on rst_n is no use here: the flip-flops' "if (arst)" takes it as no reset.
TB_XCHECK_RESULT := grep -E "^ +(ok|MISS) |^(PASS|FAIL) |reset released"
TB_XCHECK_MISSED := sed -n 's/^ *MISS \(no unknown .* after reset\).*/\1/p'

tb-xcheck: $(TB_XCHECK_BUILD)/xcheck.vvp $(TB_CASES_DIR)/basic1/expected.txt
	for fault in none rx_ctl; do log=$(TB_XCHECK_BUILD)/xcheck_$$fault.log; \
	  /usr/bin/time -f "%e s" -o $(TB_XCHECK_BUILD)/xcheck_$$fault.time timeout $(TB_TIME_LIMIT) \
	    $(TB_VVP) -n $(TB_XCHECK_BUILD)/xcheck.vvp +cases=$(TB_CASES_DIR) +case=basic1 $(TB_XCHECK_ARGS) \
	    $$([ $$fault = none ] || echo +fault=$$fault +run_us=120) > $$log 2>&1; \
	  echo "== fault $$fault, $$(cat $(TB_XCHECK_BUILD)/xcheck_$$fault.time)"; $(TB_XCHECK_RESULT) $$log; \
	  $(TB_XCHECK_MISSED) $$log | sort > $(TB_XCHECK_BUILD)/missed_$$fault.txt; \
	done
	@caught=$$(comm -13 $(TB_XCHECK_BUILD)/missed_none.txt $(TB_XCHECK_BUILD)/missed_rx_ctl.txt | head -1); \
	  if [ -n "$$caught" ]; then echo "CAUGHT rx_ctl: $$caught"; \
	  else echo "MISSED rx_ctl: no output group newly unknown"; exit 1; fi
	grep -q "^PASS xcheck" $(TB_XCHECK_BUILD)/xcheck_none.log
