# ---------------------------------------------------------------
# eco.mk  Peak-suppression ECO patches, model and bench
# ---------------------------------------------------------------

# The base revision's rtl/, model/ and tb/ stay as they are. The ECO
# revision is a patched copy of them under build/eco.
ECO_BUILD   := build/eco
ECO_STAMP   := $(ECO_BUILD)/patched.stamp
ECO_PATCHES := eco/rtl.patch eco/model.patch
ECO_SOURCES := $(wildcard rtl/*.sv model/*.py tb/*.sv)

# Patched sources in design.json order
ECO_RTL_FILES   := $(addprefix $(ECO_BUILD)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO_BENCH_FILES := $(addprefix $(ECO_BUILD)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))"))

.PHONY: eco-rtl eco-patch-check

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
