# ---------------------------------------------------------------
# front_end.mk  Front-end unit testbench
# ---------------------------------------------------------------

FRONT_END_BUILD   := build/unit/front_end
FRONT_END_VECTORS := build/front
FRONT_END_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Simulation models of the kit's cells, for the clock gates
UNIT_CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

FRONT_END_RTL := rtl/crabeater_pkg.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_256x64.sv \
                 rtl/smp_writer.sv rtl/half_manager.sv rtl/sample_port.sv rtl/cand_port.sv \
                 rtl/correlator.sv rtl/sorter.sv rtl/operand_fetch.sv rtl/carry_save_tree.sv rtl/square_bank.sv \
                 rtl/residual.sv rtl/selector.sv rtl/burst_control.sv rtl/front_end.sv

# The estimator answers after 74 cycles, its limit, in the first run and
# after 36 to 74 cycles in the second.
FRONT_END_RUNS := 74 0

.PHONY: unit-front_end unit-front_end-vectors

unit-front_end-vectors:
	python3 tests/unit/front_end_vectors.py --out $(FRONT_END_VECTORS)

unit-front_end: unit-front_end-vectors
	mkdir -p $(FRONT_END_BUILD)
	verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps +define+FUNCTIONAL -Irtl \
	  --top-module front_end_tb --Mdir $(FRONT_END_BUILD)/obj \
	  $(UNIT_CELL_MODELS) $(FRONT_END_RTL) \
	  $(FRONT_END_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(FRONT_END_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(FRONT_END_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  tests/unit/front_end_tb.sv
	for latency in $(FRONT_END_RUNS); do \
	  $(FRONT_END_BUILD)/obj/Vfront_end_tb +vectors=$(FRONT_END_VECTORS) +est_latency=$$latency \
	    +verilator+seed+$$((latency + 7)) | tee $(FRONT_END_BUILD)/run_$$latency.log; \
	  grep -qx 'BENCH PASS' $(FRONT_END_BUILD)/run_$$latency.log || exit 1; \
	done
