# ---------------------------------------------------------------
# handoff.mk  Hand-off views of both revisions
# ---------------------------------------------------------------

HANDOFF_OUT     := $(FLOW_OUT)/handoff
HANDOFF_THREADS := 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ  := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C

# ---------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------

# Each revision is a routed database with its netlist, a SPEF for each
# corner (sign-off's RC scaling: x1.12 slow, nominal typical, x0.88 fast)
# and its GDS.
HANDOFF_REVISIONS := base eco

HANDOFF_base_DB        := $(FLOW_OUT)/final.odb
HANDOFF_base_NETLIST   := $(FLOW_OUT)/final.v
HANDOFF_base_GDS       := $(FLOW_OUT)/final.gds
HANDOFF_base_SPEF_slow := $(FLOW_OUT)/final_max.spef
HANDOFF_base_SPEF_typ  := $(FLOW_OUT)/final.spef
HANDOFF_base_SPEF_fast := $(FLOW_OUT)/final_min.spef

# The peak-suppression ECO stage writes the same set into its own folder.
HANDOFF_eco_DB        := $(ECO_OUT)/final.odb
HANDOFF_eco_NETLIST   := $(ECO_OUT)/final.v
HANDOFF_eco_GDS       := $(ECO_OUT)/final.gds
HANDOFF_eco_SPEF_slow := $(ECO_OUT)/final_max.spef
HANDOFF_eco_SPEF_typ  := $(ECO_OUT)/final.spef
HANDOFF_eco_SPEF_fast := $(ECO_OUT)/final_min.spef

# The netlist and the SPEFs are written with the database, so each waits
# for it rather than failing for want of a rule of its own.
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(HANDOFF_$(revision)_NETLIST) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(revision)_SPEF_$(corner))): $(HANDOFF_$(revision)_DB)))

# ---------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------

# One OpenROAD session on copies of the flow scripts. A session that fails
# removes what it was writing, so that make never takes a part for a view.
define handoff_session
	$(call copy_scripts,handoff_$(1))
	@mkdir -p $(HANDOFF_OUT)/work
	@echo "handoff $(1): $(HANDOFF_OUT)/work/$(1).log"
	@$(2) $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit $(FLOW_OUT)/scripts/handoff_$(1)/$(3) \
	    > $(HANDOFF_OUT)/work/$(1).log 2>&1 || { rm -f $(4); tail -n 30 $(HANDOFF_OUT)/work/$(1).log; exit 1; }
endef

# ---------------------------------------------------------------
# Views of one revision
# ---------------------------------------------------------------

HANDOFF_SDC_func  := $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)

handoff_views_of = $(addprefix $(HANDOFF_OUT)/$(1)/$(DESIGN_TOP),.gds .lef .v .pg.v \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),_$(HANDOFF_CORNER_$(corner)).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(HANDOFF_CORNER_$(corner)).lib)))

# $(1) revision
define handoff_views
$(HANDOFF_OUT)/$(1)/$(DESIGN_TOP).gds: $(HANDOFF_$(1)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(DESIGN_TOP).v: $(HANDOFF_$(1)_NETLIST)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(DESIGN_TOP).lef $(HANDOFF_OUT)/$(1)/$(DESIGN_TOP).pg.v &: $(HANDOFF_$(1)_DB) \
        $(FLOW_DIR)/handoff_views.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D)
	$$(call handoff_session,views_$(1),HANDOFF_DIR=$$(@D) HANDOFF_DB=$$<,handoff_views.tcl,$$(@D)/$(DESIGN_TOP).lef $$(@D)/$(DESIGN_TOP).pg.v)
endef

# $(1) revision, $(2) corner
define handoff_parasitics
$(HANDOFF_OUT)/$(1)/$(DESIGN_TOP)_$(HANDOFF_CORNER_$(2)).spef: $(HANDOFF_$(1)_SPEF_$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(1) revision, $(2) mode
define handoff_constraints
$(HANDOFF_OUT)/$(1)/$(DESIGN_TOP)_$(2).sdc: $(HANDOFF_$(1)_DB) $(HANDOFF_$(1)_SPEF_slow) $(HANDOFF_$(1)_SPEF_typ) \
        $(HANDOFF_$(1)_SPEF_fast) $(HANDOFF_SDC_$(2)) $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D)
	$$(call handoff_session,sdc_$(1)_$(2),HANDOFF_DIR=$$(@D) HANDOFF_DB=$(HANDOFF_$(1)_DB) HANDOFF_MODE=$(2) \
	    HANDOFF_SDC=$(HANDOFF_SDC_$(2)) HANDOFF_SPEF_SLOW=$(HANDOFF_$(1)_SPEF_slow) \
	    HANDOFF_SPEF_TYP=$(HANDOFF_$(1)_SPEF_typ) HANDOFF_SPEF_FAST=$(HANDOFF_$(1)_SPEF_fast),handoff_sdc.tcl,$$@)
endef

# $(1) revision, $(2) mode, $(3) corner
define handoff_model
$(HANDOFF_OUT)/$(1)/$(DESIGN_TOP)_$(2)_$(HANDOFF_CORNER_$(3)).lib: $(HANDOFF_$(1)_DB) $(HANDOFF_$(1)_SPEF_$(3)) \
        $(HANDOFF_SDC_$(2)) $(FLOW_DIR)/handoff_liberty.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D) $(HANDOFF_OUT)/work/$(1)
	$$(call handoff_session,model_$(1)_$(2)_$(3),HANDOFF_DIR=$$(@D) HANDOFF_WORK=$(HANDOFF_OUT)/work/$(1) \
	    HANDOFF_DB=$(HANDOFF_$(1)_DB) HANDOFF_SPEF=$(HANDOFF_$(1)_SPEF_$(3)) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) \
	    HANDOFF_SDC=$(HANDOFF_SDC_$(2)),handoff_liberty.tcl,$$@)
endef

# ---------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------

# Every view is read once by the tool that consumes it. The report ends in
# READBACK PASS only when each reader ran and every check passed.
HANDOFF_READBACK := scripts/handoff_readback.sh
HANDOFF_READERS  := $(HANDOFF_READBACK) scripts/handoff_readback_layout.tcl scripts/handoff_readback_timing.tcl \
                    scripts/handoff_readback_model.tcl scripts/handoff_readback_gds.py

handoff_readback = rm -rf $(2) && mkdir -p $(2) && DESIGN_TOP=$(DESIGN_TOP) OPENROAD="$(OPENROAD)" \
    THREADS=$(HANDOFF_THREADS) KLAYOUT=$(KLAYOUT) $(HANDOFF_READBACK) $(1) $(2) > $(2).log 2>&1

# $(1) revision
define handoff_release
$(HANDOFF_OUT)/work/$(1)/readback.rpt: $$(call handoff_views_of,$(1)) $(HANDOFF_READERS)
	@mkdir -p $$(@D)
	@status=0; $$(call handoff_readback,$(HANDOFF_OUT)/$(1),$$(@D)/readback) || status=1; \
	grep -E "^(PASS|FAIL|READBACK)" $$(@D)/readback.log; \
	[ $$$$status -eq 0 ] && grep -q "^READBACK PASS" $$(@D)/readback.log
	@cp $$(@D)/readback.log $$@

$(HANDOFF_OUT)/$(1)/SHA256SUMS: $(HANDOFF_OUT)/work/$(1)/readback.rpt
	cd $$(@D) && sha256sum $$(notdir $$(call handoff_views_of,$(1))) > SHA256SUMS

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_OUT)/$(1)/SHA256SUMS
	@echo "views of revision $(1) in $(HANDOFF_OUT)/$(1)"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_release,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_parasitics,$(revision),$(corner)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_constraints,$(revision),$(mode)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_model,$(revision),$(mode),$(corner))))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# ---------------------------------------------------------------
# Read-back of faulty views
# ---------------------------------------------------------------

# The base views, with the faults of the case planted in copies, must fail
# the read-back, and on each fault that the case lists.
BAD_HANDOFF := tests/cases/handoff_faults.sh

.PHONY: handoff-readback-faults
handoff-readback-faults: $(HANDOFF_OUT)/work/base/readback.rpt $(BAD_HANDOFF)
	@rm -rf $(HANDOFF_OUT)/faults && mkdir -p $(HANDOFF_OUT)/faults/views
	@for view in $(call handoff_views_of,base); do ln -s $$(realpath $$view) $(HANDOFF_OUT)/faults/views/; done
	@DESIGN_TOP=$(DESIGN_TOP) bash $(BAD_HANDOFF) $(HANDOFF_OUT)/faults/views
	@if $(call handoff_readback,$(HANDOFF_OUT)/faults/views,$(HANDOFF_OUT)/faults/readback); then \
	    echo "the read-back passed the faulty case $(BAD_HANDOFF)"; exit 1; fi
	@grep -E "^(FAIL|READBACK)" $(HANDOFF_OUT)/faults/readback.log
	@for fault in $$(sed -n 's/^# expect: //p' $(BAD_HANDOFF)); do \
	    grep -q "^FAIL $$fault:" $(HANDOFF_OUT)/faults/readback.log || { echo "fault $$fault was not found"; exit 1; }; \
	done
	@echo "the read-back failed the faulty case as expected"
