# ---------------------------------------------------------------
# rc_correlation.mk  Parasitic correlation against sign-off
# ---------------------------------------------------------------

RC_RUN     ?= build/flow
RC_DIR     ?= build/rc_correlation
RC_SCRIPT  := scripts/rc_correlation.tcl
RC_SESSION := FUNC_SDC=constraints/crabeater_mud_func.sdc RC_DB=$(RC_RUN)/final.odb RC_PATHS=$(RC_DIR)/paths.tsv \
              openroad -no_init -threads 2 -exit $(RC_SCRIPT)

.PHONY: rc-correlation rc-correlation-faults

# Sign-off's slow corner scales the extracted capacitance by 1.12, which it
# writes as the SPEF's capacitance unit.
$(RC_DIR)/final_max.spef: $(RC_RUN)/final.spef
	@mkdir -p $(RC_DIR)
	sed '/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $< > $@
	@grep -q '^\*C_UNIT 1.12 PF$$' $@ || { echo "no capacitance unit of 1 PF in $<"; rm -f $@; exit 1; }

# Sign-off parasitics choose the paths, so they run first.
$(RC_DIR)/signoff_stock.tsv: $(RC_DIR)/final_max.spef $(RC_RUN)/final.odb $(RC_SCRIPT)
	RC_METHOD=signoff RC_SPEF=$< RC_OUT=$@ $(RC_SESSION) > $(RC_DIR)/signoff_stock.log 2>&1 || \
	    { tail -n 20 $(RC_DIR)/signoff_stock.log; exit 1; }

$(RC_DIR)/placement_%.tsv: $(RC_DIR)/signoff_stock.tsv
	RC_METHOD=placement RC_SETTINGS=$* RC_OUT=$@ $(RC_SESSION) > $(basename $@).log 2>&1 || \
	    { tail -n 20 $(basename $@).log; exit 1; }

$(RC_DIR)/global_route_%.tsv: $(RC_DIR)/signoff_stock.tsv
	RC_METHOD=global_route RC_SETTINGS=$* RC_OUT=$@ $(RC_SESSION) > $(basename $@).log 2>&1 || \
	    { tail -n 20 $(basename $@).log; exit 1; }

RC_RECORDS := $(foreach method,placement global_route,$(foreach settings,stock proposed,$(RC_DIR)/$(method)_$(settings).tsv))

# Two sessions at a time at most: make -j2 rc-correlation
rc-correlation: $(RC_DIR)/signoff_stock.tsv $(RC_RECORDS)
	RC_METHOD=compare RC_REFERENCE=$< RC_COMPARE="$(RC_RECORDS)" RC_OUT=$(RC_DIR)/rc_correlation.txt tclsh $(RC_SCRIPT)

# A missing SPEF and a record without paths must each stop the script.
rc-correlation-faults: $(RC_DIR)/signoff_stock.tsv
	@if RC_METHOD=signoff RC_SPEF=$(RC_DIR)/missing.spef RC_PATHS=$(RC_DIR)/paths_faults.tsv RC_OUT=$(RC_DIR)/faults.tsv \
	    FUNC_SDC=constraints/crabeater_mud_func.sdc RC_DB=$(RC_RUN)/final.odb openroad -no_init -threads 2 -exit $(RC_SCRIPT) \
	    > $(RC_DIR)/faults_spef.log 2>&1; then echo "rc_correlation passed without a SPEF"; exit 1; fi
	@grep -q "missing or empty file $(RC_DIR)/missing.spef" $(RC_DIR)/faults_spef.log || { echo "the missing SPEF was not reported"; exit 1; }
	@if RC_METHOD=compare RC_REFERENCE=$< RC_COMPARE=tests/cases/rc_correlation_empty.tsv RC_OUT=$(RC_DIR)/faults.txt \
	    tclsh $(RC_SCRIPT) > $(RC_DIR)/faults_empty.log 2>&1; then echo "rc_correlation compared an empty record"; exit 1; fi
	@grep -q "holds no record" $(RC_DIR)/faults_empty.log || { echo "the empty record was not reported"; exit 1; }
	@echo "rc_correlation failed the missing SPEF and the empty record as expected"
