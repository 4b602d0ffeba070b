# ---------------------------------------------------------------
# eco.mk  Peak-suppression ECO patches, model and bench
# ---------------------------------------------------------------

# The base revision's rtl/, model/ and tb/ stay as they are. The ECO
# revision is a patched copy of them under build/eco.
ECO_BUILD   := build/eco
ECO_STAMP   := $(ECO_BUILD)/patched.stamp
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SOURCES := $(wildcard rtl/*.sv model/*.py tb/*.sv)

# Patched sources in design.json order
ECO_RTL_FILES   := $(addprefix $(ECO_BUILD)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO_BENCH_FILES := $(addprefix $(ECO_BUILD)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))"))

.PHONY: eco-rtl eco-patch-check eco-vectors eco-vectors-check eco-vectors-check-faults
.PHONY: eco-bench eco-bench-faults eco-model-check eco-gatesim eco-gatesim-faults

# ---------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------

# The copies are touched after the stamp, so that they never look older
# than it and targets built from them are not remade on every call.
$(ECO_STAMP): $(ECO_SOURCES) $(ECO_PATCHES) design.json eco/eco.mk
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/model $(ECO_BUILD)/tb $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl model tb $(ECO_BUILD)/
	rm -rf $(ECO_BUILD)/model/__pycache__
	for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@
	find $(ECO_BUILD)/rtl $(ECO_BUILD)/model $(ECO_BUILD)/tb -type f -exec touch {} +

$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_STAMP)
	@test -f $@

eco-rtl: $(ECO_STAMP)
	@echo "eco-rtl: $(ECO_BUILD)/rtl, model and tb patched with $(ECO_PATCHES)"

# Every patch must apply to the checkout without fuzz.
eco-patch-check:
	rm -rf $(ECO_BUILD)/patch_check
	mkdir -p $(ECO_BUILD)/patch_check
	cp -r rtl model tb $(ECO_BUILD)/patch_check/
	for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_BUILD)/patch_check -p1 --dry-run --fuzz=0 < $$patch_file || exit 1; \
	done
	@echo "eco-patch-check: $(ECO_PATCHES) apply to rtl/, model/ and tb/"

# ---------------------------------------------------------------
# Vectors of the ECO revision
# ---------------------------------------------------------------

ECO_CASES      := tests/cases/eco
ECO_CASES_MAKE := $(PYTHON) eco/make_cases.py --model $(ECO_BUILD)/model

eco-vectors: $(ECO_STAMP)
	$(ECO_CASES_MAKE) --cases $(ECO_CASES)

eco-vectors-check: $(ECO_STAMP)
	$(ECO_CASES_MAKE) --cases $(ECO_CASES) --check

# One expected word of a copy is changed, and the check must see it.
eco-vectors-check-faults: $(ECO_STAMP)
	rm -rf $(ECO_BUILD)/vectors_faults
	mkdir -p $(ECO_BUILD)/vectors_faults
	cp -r $(ECO_CASES)/. $(ECO_BUILD)/vectors_faults/
	sed -i '5y/0123456789ABCDEF/123456789ABCDEF0/' $(ECO_BUILD)/vectors_faults/switch/expect.hex
	@if $(ECO_CASES_MAKE) --cases $(ECO_BUILD)/vectors_faults --check > $(ECO_BUILD)/vectors_faults.log 2>&1; then \
	    echo "eco-vectors-check passed a changed expect.hex"; exit 1; fi
	@grep -q "switch differs from the generator: expect.hex" $(ECO_BUILD)/vectors_faults.log || \
	    { cat $(ECO_BUILD)/vectors_faults.log; exit 1; }
	@echo "eco-vectors-check failed the changed expect.hex as expected"

# With CTRL bit 4 clear the patched model must write the base vectors.
eco-model-check: $(ECO_STAMP)
	rm -rf $(ECO_BUILD)/model_check
	mkdir -p $(ECO_BUILD)/model_check
	$(PYTHON) $(ECO_BUILD)/model/gen_cases.py --cases $(ECO_BUILD)/model_check/cases --doc $(ECO_BUILD)/model_check/soft_bits.rst
	@for case in $(ECO_BUILD)/model_check/cases/*/; do \
	    diff -r tests/cases/$$(basename $$case) $$case || exit 1; \
	done
	diff doc/soft_bits.rst $(ECO_BUILD)/model_check/soft_bits.rst
	@echo "eco-model-check: the patched model writes the base vectors with CTRL bit 4 clear"

# ---------------------------------------------------------------
# ECO bench
# ---------------------------------------------------------------

# Every base run on the patched RTL. The review run adds the cases of
# tests/cases/eco with CTRL bit 4 set, and the CTRL change between bursts.
ECO_BENCH_BUILD := $(ECO_BUILD)/bench
ECO_BENCH_MAKE  := $(MAKE) --no-print-directory BENCH_BUILD=$(ECO_BENCH_BUILD) BENCH_THREADS=2 \
                   BENCH_RTL="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)"

eco-bench: $(ECO_STAMP)
	$(ECO_BENCH_MAKE) sim-all

# A case whose packets are those of the base rule must fail on them.
ECO_BENCH_BINARY := $(ECO_BENCH_BUILD)/obj/Vcrabeater_mud_tb

eco-bench-faults: $(ECO_STAMP)
	$(ECO_BENCH_MAKE) $(ECO_BENCH_BINARY)
	-$(ECO_BENCH_BINARY) +test=peak_suppress +case=eco/faulty_rule +period_ns=7.299 > $(ECO_BUILD)/bench_faults.log 2>&1
	@if grep -v "^- \|^$$" $(ECO_BUILD)/bench_faults.log | tail -n 1 | grep -qx "BENCH PASS"; then \
	    echo "the ECO bench passed the faulty case"; exit 1; fi
	@grep -q "faulty_rule burst 0 (sequence 0) word .* expected" $(ECO_BUILD)/bench_faults.log || \
	    { tail -n 20 $(ECO_BUILD)/bench_faults.log; echo "the faulty case did not fail on its packet"; exit 1; }
	@grep -q "^BENCH FAIL" $(ECO_BUILD)/bench_faults.log || { echo "no BENCH FAIL line"; exit 1; }
	@echo "the ECO bench failed the faulty case as expected"

# ---------------------------------------------------------------
# ECO bench on a netlist
# ---------------------------------------------------------------

# The routed netlist by default, or a synthesized one with
# ECO_GATESIM_NETLIST=build/flow/eco_rev/synth.v. The bench reaches the
# design through its ports alone, so it runs on a netlist unchanged, and
# only the assertions inside the RTL are lost.
ECO_GATESIM_NETLIST ?= build/flow/eco_rev/final.v
ECO_GATESIM_BUILD   := $(ECO_BUILD)/gatesim
ECO_GATESIM_BINARY  := $(ECO_GATESIM_BUILD)/obj/Vcrabeater_mud_tb
ECO_GATESIM_RUN     := +test=peak_suppress +period_ns=7.299

# Cell models
ECO_GATESIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
ECO_GATESIM_LIBERTY := $(ECO_GATESIM_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_GATESIM_UDP     := $(ECO_GATESIM_KIT)/verilog/sg13g2_udp.v
ECO_GATESIM_CELLS   := $(ECO_GATESIM_BUILD)/sg13g2_stdcell_liberty.v

# Verilator drives the delayed inputs that the kit's flop models take from
# $setuphold but not those from $recrem, so every kit flop with a reset
# stays in reset. The cells are built from the Liberty functions instead.
# Yosys reads no statetable, and the two clock gates keep the kit's model,
# as in the RTL bench. Fill, decap and antenna cells come out as modules
# without logic.
$(ECO_GATESIM_CELLS): $(ECO_GATESIM_LIBERTY) $(ECO_GATESIM_KIT)/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; opt_clean; write_verilog -noattr $@.new" > $(@D)/cells.log 2>&1 || \
	    { tail -n 20 $(@D)/cells.log; exit 1; }
	awk '/^module sg13g2_s?lgcp_1 /, /^endmodule/' $(ECO_GATESIM_KIT)/verilog/sg13g2_stdcell.v >> $@.new
	@test $$(grep -c "^module sg13g2_s\?lgcp_1" $@.new) = 2 || { echo "clock gate models missing from $@.new"; exit 1; }
	@mv $@.new $@

# A netlist named on the command line can be older than the binary, so the
# binary follows a stamp of the netlist's path and content.
$(ECO_GATESIM_BUILD)/netlist.stamp: $(ECO_GATESIM_NETLIST) FORCE
	$(content_stamp)

# Netlist bench
$(ECO_GATESIM_BINARY): $(ECO_GATESIM_BUILD)/netlist.stamp $(ECO_GATESIM_CELLS) $(ECO_BENCH_FILES) eco/eco.mk
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -DFUNCTIONAL \
	    --top-module crabeater_mud_tb -Mdir $(ECO_GATESIM_BUILD)/obj \
	    $(BENCH_SRAM_MODELS) $(ECO_GATESIM_UDP) $(ECO_GATESIM_CELLS) $(ECO_GATESIM_NETLIST) $(ECO_BENCH_FILES) \
	    > $(ECO_GATESIM_BUILD)/build.log 2>&1 || { tail -n 30 $(ECO_GATESIM_BUILD)/build.log; exit 1; }
	@touch $@

# Rising run
eco-gatesim: $(ECO_GATESIM_BINARY)
	@start=$$(date +%s); \
	$(ECO_GATESIM_BINARY) $(ECO_GATESIM_RUN) +case=eco/rising_run > $(ECO_GATESIM_BUILD)/rising_run.log 2>&1; \
	grep -v "^- \|^$$" $(ECO_GATESIM_BUILD)/rising_run.log | tail -n 20; \
	echo "eco-gatesim: rising_run on $(ECO_GATESIM_NETLIST) in $$(( $$(date +%s) - start )) s"; \
	grep -v "^- \|^$$" $(ECO_GATESIM_BUILD)/rising_run.log | tail -n 1 | grep -qx "BENCH PASS"

# The case with the base rule's packets must fail on them, as in
# eco-bench-faults.
eco-gatesim-faults: $(ECO_GATESIM_BINARY)
	-$(ECO_GATESIM_BINARY) $(ECO_GATESIM_RUN) +case=eco/faulty_rule > $(ECO_GATESIM_BUILD)/faulty_rule.log 2>&1
	@if grep -v "^- \|^$$" $(ECO_GATESIM_BUILD)/faulty_rule.log | tail -n 1 | grep -qx "BENCH PASS"; then \
	    echo "the netlist bench passed the faulty case"; exit 1; fi
	@grep -q "faulty_rule burst 0 (sequence 0) word .* expected" $(ECO_GATESIM_BUILD)/faulty_rule.log || \
	    { tail -n 20 $(ECO_GATESIM_BUILD)/faulty_rule.log; echo "the faulty case did not fail on its packet"; exit 1; }
	@grep -q "^BENCH FAIL" $(ECO_GATESIM_BUILD)/faulty_rule.log || { echo "no BENCH FAIL line"; exit 1; }
	@echo "the netlist bench failed the faulty case as expected on $(ECO_GATESIM_NETLIST)"

# ---------------------------------------------------------------
# All of the above
# ---------------------------------------------------------------

.PHONY: eco-rtl-checks
eco-rtl-checks: eco-patch-check eco-vectors-check eco-vectors-check-faults eco-model-check eco-bench eco-bench-faults
