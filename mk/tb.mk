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
TB_CASES ?= basic1 basic3 rxdrop txdrop regwrite
TB_RESETS ?= ref rx tx dsp sram eth_tx eth_rx
TB_COVERAGE_TARGET ?= 90

# SOURCES
TB_RTL := rtl/gomera_pkg.sv $(sort $(filter-out rtl/gomera_pkg.sv rtl/sim/%,$(wildcard rtl/*.sv rtl/*/*.sv)))
TB_CELLS := $(wildcard rtl/sim/*.sv)
TB_BENCH := $(TB_DIR)/zbt_sram_model.sv $(TB_DIR)/sram_board.sv $(TB_DIR)/link_driver.sv \
  $(TB_DIR)/drifting_clock.sv $(TB_DIR)/tb_top.sv

# Output enable of the FPGA's dq buffers, for the SRAM contention check under Verilator.
TB_DQ_OE ?= dut.sram_dq_oe

TB_VERILATOR_FLAGS := --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DGOMERA_SIM '-DTB_SRAM_DQ_OE=$(TB_DQ_OE)' --top-module tb_top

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

tb-run: $(TB_BUILD)/verilator/Vtb_top $(foreach c,$(TB_CASES) basic1,$(TB_CASES_DIR)/$(c)/expected.txt)
	$(call TB_RUN_ALL,$(TB_BUILD)/verilator/Vtb_top,$(TB_BUILD)/runs)
	@grep -q " 0 failed" $(TB_BUILD)/runs/summary.txt

# LINE COVERAGE
$(TB_BUILD)/coverage/Vtb_top: $(TB_RTL) $(TB_CELLS) $(TB_BENCH) $(wildcard rtl/gen/*.hex)
	mkdir -p $(TB_BUILD)/coverage
	$(TB_VERILATOR) $(TB_VERILATOR_FLAGS) --coverage-line -Mdir $(TB_BUILD)/coverage $(TB_RTL) $(TB_CELLS) \
	  $(TB_BENCH) > $(TB_BUILD)/coverage_build.log 2>&1 || { grep -m 20 '%Error' $(TB_BUILD)/coverage_build.log; exit 1; }

tb-coverage: $(TB_BUILD)/coverage/Vtb_top $(foreach c,$(TB_CASES) basic1,$(TB_CASES_DIR)/$(c)/expected.txt)
	$(call TB_RUN_ALL,$(TB_BUILD)/coverage/Vtb_top,$(TB_BUILD)/coverage_runs,+verilator+coverage+file+$(TB_BUILD)/coverage_runs/$$run.dat)
	verilator_coverage --write $(TB_BUILD)/coverage/merged.dat $(TB_BUILD)/coverage_runs/*.dat
	verilator_coverage --write-info $(TB_BUILD)/coverage/merged.info $(TB_BUILD)/coverage/merged.dat
	$(PYTHON) $(TB_DIR)/coverage_summary.py --target $(TB_COVERAGE_TARGET) --include rtl/ --exclude rtl/sim/ \
	  $(TB_BUILD)/coverage/merged.info

# BAD INPUTS
# Each run spoils one input of a check (an expected sum, a record field, a window count, the
# R1 and R3 limits, the identification word after a reset, the SRAM clock delay) and must
# fail with that check missed.
TB_FAULTS := \
  sum:+case=basic1+fault=sum:records.match \
  field:+case=basic1+fault=field:records.match \
  window:+case=basic1+fault=window:records.match \
  r1:+case=rxdrop+fault=r1:R1:.window.record \
  r3:+case=txdrop+fault=r3:R3:.reference.invalid \
  reset:+reset=eth_tx+fault=reset:access.in.the.first.cycle \
  sram_clock:+case=basic1+fpga_clock_out_ns=7.0:SRAM.pins

tb-faults: $(TB_BUILD)/verilator/Vtb_top $(foreach c,$(TB_CASES) basic1,$(TB_CASES_DIR)/$(c)/expected.txt)
	mkdir -p $(TB_BUILD)/faults
	@printf '%s\n' $(TB_FAULTS) | xargs -P $(TB_JOBS) -I{} sh -c '\
	  entry={}; name=$${entry%%:*}; rest=$${entry#*:}; args=$$(echo $${rest%%:*} | sed "s/+/ +/g"); \
	  check=$${rest#*:}; log=$(TB_BUILD)/faults/$$name.log; \
	  if timeout $(TB_TIME_LIMIT) $(TB_BUILD)/verilator/Vtb_top +cases=$(TB_CASES_DIR) +seed=$(TB_SEED) $$args \
	       > $$log 2>&1; then echo "MISSED $$name: the case passed"; \
	  elif grep -q "MISS $$check" $$log; then echo "CAUGHT $$name: $$(grep -m1 "MISS $$check" $$log)"; \
	  else echo "MISSED $$name: no missed check matching $$check"; fi' | tee $(TB_BUILD)/faults/summary.txt
	@! grep -q "^MISSED" $(TB_BUILD)/faults/summary.txt

# GATE-LEVEL SMOKE TEST AND UNKNOWN CHECK
# The netlist is simulated with the ECP5 cell library of yosys, our models of the clock and
# I/O cells that the library lacks, and a multiplier model that is first checked against
# the behavioural product on a small netlist.
TB_GATE_BUILD := $(TB_BUILD)/gate
TB_ECP5_SHARE := $(shell $(TB_YOSYS)-config --datdir)/ecp5
TB_GATE_CELLS := $(TB_ECP5_SHARE)/cells_sim.v $(TB_ECP5_SHARE)/../simcells.v $(TB_CELLS) $(TB_DIR)/MULT18X18D.v
TB_GATE_ICARUS := $(TB_IVERILOG) -g2012 -DNO_INCLUDES -I$(TB_ECP5_SHARE)

$(TB_GATE_BUILD)/netlist.v: $(TB_RTL) $(wildcard rtl/gen/*.hex)
	mkdir -p $(TB_GATE_BUILD)
	$(TB_YOSYS) -l $(TB_GATE_BUILD)/synth.log -p "read_slang -v $(TB_ECP5_SHARE)/cells_bb.v $(TB_RTL) \
	  --top gomera_top; synth_ecp5 -top gomera_top -nowidelut; write_verilog -noattr $@" > /dev/null \
	  || { grep -m 10 -i error $(TB_GATE_BUILD)/synth.log; exit 1; }

tb-gate-multiplier:
	mkdir -p $(TB_GATE_BUILD)/multiplier
	$(TB_YOSYS) -q -p "read_slang $(TB_DIR)/mult18_pair.sv --top mult18_pair; synth_ecp5 -top mult18_pair; \
	  write_verilog -noattr $(TB_GATE_BUILD)/multiplier/netlist.v"
	grep -q MULT18X18D $(TB_GATE_BUILD)/multiplier/netlist.v
	$(TB_GATE_ICARUS) -o $(TB_GATE_BUILD)/multiplier/sim.vvp $(TB_GATE_BUILD)/multiplier/netlist.v \
	  $(TB_ECP5_SHARE)/cells_sim.v $(TB_DIR)/MULT18X18D.v $(TB_DIR)/mult18_pair_tb.v
	$(TB_VVP) -n $(TB_GATE_BUILD)/multiplier/sim.vvp | tee $(TB_GATE_BUILD)/multiplier/run.log
	grep -q "^PASS" $(TB_GATE_BUILD)/multiplier/run.log

$(TB_GATE_BUILD)/gate.vvp: $(TB_GATE_BUILD)/netlist.v $(TB_GATE_CELLS) $(TB_BENCH)
	$(TB_GATE_ICARUS) -DTB_GATE -o $@ $(TB_GATE_BUILD)/netlist.v $(TB_GATE_CELLS) $(TB_BENCH)

tb-gate: tb-gate-multiplier $(TB_GATE_BUILD)/gate.vvp $(TB_CASES_DIR)/basic1/expected.txt
	timeout $(TB_TIME_LIMIT) $(TB_VVP) -n $(TB_GATE_BUILD)/gate.vvp +cases=$(TB_CASES_DIR) +case=basic1 \
	  +gate_us=100 | tee $(TB_GATE_BUILD)/gate.log
	grep -q "^PASS gate" $(TB_GATE_BUILD)/gate.log

tb-xcheck: $(TB_GATE_BUILD)/gate.vvp
	timeout $(TB_TIME_LIMIT) $(TB_VVP) -n $(TB_GATE_BUILD)/gate.vvp +unknown_only +gate_us=40 +known_from_us=20 \
	  | tee $(TB_GATE_BUILD)/xcheck.log
	grep -q "^PASS xcheck" $(TB_GATE_BUILD)/xcheck.log
