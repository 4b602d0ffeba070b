# ---------------------------------------------------------------
# bench.mk  Top-level testbench build and runs in Verilator
# ---------------------------------------------------------------

BENCH_BUILD   := build/bench
BENCH_THREADS := 4
BENCH_BINARY  := $(BENCH_BUILD)/obj/Vcrabeater_mud_tb
TEST          ?= workload

# Sources and runs as design.json lists them
BENCH_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_TESTS := $(shell python3 -c "import json; print(' '.join(p.split('=')[1].split()[0] for p in json.load(open('design.json'))['bench']['plusargs']))")

# Kit simulation models of the macros and the clock gate cell
BENCH_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                       RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                       RM_IHPSG13_1P_256x64_c2_bm_bist.v)
BENCH_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: sim sim-all bench-cases bench-cases-check

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) design.json tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --assert -j $(BENCH_THREADS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -DFUNCTIONAL \
	    --top-module crabeater_mud_tb -Mdir $(BENCH_BUILD)/obj \
	    $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	    > $(BENCH_BUILD)/build.log 2>&1 || (tail -n 30 $(BENCH_BUILD)/build.log; exit 1)

# One run, judged as sign-off judges it: the last line must be BENCH PASS.
sim: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) +period_ns=7.299 > $(BENCH_BUILD)/$(TEST).log 2>&1; \
	    grep -v "^- \|^$$" $(BENCH_BUILD)/$(TEST).log | tail -n 20
	grep -v "^- \|^$$" $(BENCH_BUILD)/$(TEST).log | tail -n 1 | grep -qx "BENCH PASS"

# Every run in turn, with its wall time
# Each run takes its whole plusargs entry, as sign-off runs it.
sim-all: $(BENCH_BINARY)
	@status=0; for test in $(BENCH_TESTS); do \
	    start=$$(date +%s.%N); \
	    plusargs=$$(python3 -c "import json, sys; print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0] == '+test=' + sys.argv[1]))" $$test); \
	    $(BENCH_BINARY) $$plusargs +period_ns=7.299 > $(BENCH_BUILD)/$$test.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -v "^- \|^$$" $(BENCH_BUILD)/$$test.log | tail -n 1); \
	    printf "%-16s %6.2f s  %s\n" $$test $$seconds "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Directed cases of the bench, written by the reference model
bench-cases:
	python3 tests/cases/bench/make_cases.py

bench-cases-check:
	python3 tests/cases/bench/make_cases.py --check
