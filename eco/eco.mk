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
.PHONY: eco-bench eco-bench-faults eco-model-check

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
# All of the above
# ---------------------------------------------------------------

.PHONY: eco-rtl-checks
eco-rtl-checks: eco-patch-check eco-vectors-check eco-vectors-check-faults eco-model-check eco-bench eco-bench-faults
