# ---------------------------------------------------------------
# eco_function.mk  Functional ECO stage on the base routed database
# ---------------------------------------------------------------

ECO_OUT       ?= $(FLOW_OUT)/eco_rev
ECO_RTL_FILES ?=

# The design's file list with each patched file in place of its original
ECO_SYNTH_FILES = $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(ECO_RTL_FILES)),$(file)))

# The ECO adds CTRL bit 4, its copy beside the sorter, and in the sorter
# the alternate lags, the registered operands of ranks 0 and 1, and the
# newest lag's energy and kept bit. The energies above bit 24 are zero, and
# the base netlist has no kept_energy flops for them; through the new
# operands they now feed back on themselves, which synthesis does not
# reduce, so those come back as new registers too. Any other register of
# the patched netlist that the base lacks must be a renamed base register.
ECO_NEW_REGISTERS := ctrl_peak_suppress_reg u_front.u_sorter.peak_suppress_reg u_front.u_sorter.alternate_* u_front.u_sorter.source_* \
                     u_front.u_sorter.newest_* u_front.u_sorter.kept_energy*

ECO_LIBERTY := $(KIT_FLOW)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach name,$(SRAM_NAMES),$(KIT_LIBS)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)

.PHONY: eco-function eco-function-rtl-check
eco-function: $(ECO_OUT)/final.gds $(ECO_OUT)/design.json

eco-function-rtl-check:
	@test -n "$(ECO_RTL_FILES)" || { echo "ECO_RTL_FILES is empty: the patched RTL is not defined"; exit 1; }

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------

$(ECO_OUT)/synth.stamp: $(FLOW_DIR)/synth.tcl $(FLOW_COMMON) $(DESIGN_JSON) $(ECO_SYNTH_FILES) FORCE | eco-function-rtl-check
	$(content_stamp)

$(ECO_OUT)/patch.stamp: scripts/eco_diff.py FORCE
	$(content_stamp)

$(ECO_OUT)/eco.stamp: $(FLOW_DIR)/eco_function.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

$(ECO_OUT)/repair.stamp: $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

$(ECO_OUT)/finish.stamp: $(FLOW_DIR)/eco_function_finish.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

# The patched RTL goes through the base synthesis script unchanged.
$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.stamp
	$(call run_timed_stage,eco_synth,RTL_FILES="$(ECO_SYNTH_FILES)" FLOW_OUT=$(ECO_OUT) $(YOSYS) -c $(FLOW_OUT)/scripts/eco_synth/synth.tcl)

# New gates and registers, and the register inputs that change, from the
# two synthesized netlists; the script proves the patch against the
# patched netlist's cones.
$(ECO_OUT)/eco_patch.tcl: $(FLOW_OUT)/synth.v $(ECO_OUT)/synth.v $(ECO_OUT)/patch.stamp
	$(call run_timed_stage,eco_diff,$(PYTHON) scripts/eco_diff.py --base $(FLOW_OUT)/synth.v --patched $(ECO_OUT)/synth.v \
	    --liberty $(ECO_LIBERTY) --new-registers $(foreach name,$(ECO_NEW_REGISTERS),'$(name)') --out $@)

# The patch placed and the whole design routed again, with the list of
# base cells that the rounds below may not change
$(ECO_OUT)/routed.odb: $(FLOW_OUT)/final.odb $(FLOW_OUT)/scan_chains.rpt $(ECO_OUT)/eco_patch.tcl $(ECO_OUT)/eco.stamp
	$(call run_timed_stage,eco_function,ECO_OUT=$(ECO_OUT) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco_function/eco_function.tcl)

$(ECO_OUT)/base_cells.txt $(ECO_OUT)/route_summary.txt $(ECO_OUT)/route_drc.rpt $(ECO_OUT)/scan_chains.rpt: $(ECO_OUT)/routed.odb ;

# Two repair rounds of the base's closure script on parasitics extracted
# from the routed database before each, without clock edits and with
# every base cell held in place: buffers and delay cells are added, new
# cells sized, and at most 280 base cells in all may keep another size
# than the base's (the requirement allows 300 moved or resized). The nets
# they touch are routed again. The second round times the first one's
# cells with their wires.
ECO_ROUND = ECO_CLOCK_EDITS=0 ECO_FROZEN_CELLS=$(ECO_OUT)/base_cells.txt ECO_RESIZE_BUDGET=280

$(ECO_OUT)/repaired.odb: $(ECO_OUT)/routed.odb $(ECO_OUT)/repair.stamp
	$(call run_timed_stage,eco_function_extract,EXTRACT_DB=$(ECO_OUT)/routed.odb EXTRACT_SPEF=$(ECO_OUT)/routed.spef \
	    $(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/eco_function_extract/extract.tcl)
	$(call run_timed_stage,eco_function_round1,$(ECO_ROUND) ECO_IN=$(ECO_OUT)/routed.odb ECO_SPEF=$(ECO_OUT)/routed.spef \
	    ECO_DRC_IN=$(ECO_OUT)/route_drc.rpt ECO_OUT_DB=$(ECO_OUT)/repair_round1.odb ECO_TAG=eco_function_round1 ECO_NAME=ecof \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco_function_round1/eco.tcl)
	$(call run_timed_stage,eco_function_extract2,EXTRACT_DB=$(ECO_OUT)/repair_round1.odb EXTRACT_SPEF=$(ECO_OUT)/repair_round1.spef \
	    $(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/eco_function_extract2/extract.tcl)
	$(call run_timed_stage,eco_function_round2,$(ECO_ROUND) ECO_IN=$(ECO_OUT)/repair_round1.odb ECO_SPEF=$(ECO_OUT)/repair_round1.spef \
	    ECO_DRC_IN=$(FLOW_OUT)/eco_function_round1_drc.rpt ECO_OUT_DB=$(ECO_OUT)/repaired.odb ECO_TAG=eco_function_round2 ECO_NAME=ecof2 \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco_function_round2/eco.tcl)

# Fill, views and the report of changes against the base
$(ECO_OUT)/final.odb: $(ECO_OUT)/repaired.odb $(ECO_OUT)/finish.stamp
	$(call run_timed_stage,eco_function_finish,ECO_OUT=$(ECO_OUT) ECO_FINISH_IN=$(ECO_OUT)/repaired.odb \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco_function_finish/eco_function_finish.tcl)

$(ECO_OUT)/final.v $(ECO_OUT)/final_pg.v $(ECO_OUT)/final.def $(ECO_OUT)/final.spef: $(ECO_OUT)/final.odb ;

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def $(FLOW_OUT)/gds.stamp
	$(call run_timed_stage,eco_gds,$(KLAYOUT) -zz \
	    -rd def_file=$(ECO_OUT)/final.def -rd out_file=$@ -rd png_file=$(ECO_OUT)/final.png \
	    -rd top=$(DESIGN_TOP) -rd tech_file=$(KIT_FLOW)/sg13g2.lyt -rd map_file=$(KIT_FLOW)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -r $(FLOW_OUT)/scripts/eco_gds/stream_gds.py)

# The ECO revision's design file for sign-off: the patched RTL, bench and
# model in place of the base ones, the rest as in the base.
ECO_BENCH_FILES ?=
$(ECO_OUT)/design.json: $(DESIGN_JSON) $(ECO_SYNTH_FILES) $(ECO_BENCH_FILES) | eco-function-rtl-check
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, os, sys; \
	    design = json.load(open("$(DESIGN_JSON)")); \
	    swap = lambda files, patched: [next((new for new in patched if os.path.basename(new) == os.path.basename(old)), old) for old in files]; \
	    design["files"] = "$(ECO_SYNTH_FILES)".split(); \
	    design["bench"]["files"] = swap(design["bench"]["files"], "$(ECO_BENCH_FILES)".split()); \
	    model = os.path.join(os.path.dirname("$(firstword $(ECO_BENCH_FILES))"), "..", "model", os.path.basename(design["model"])); \
	    design["model"] = os.path.normpath(model) if "$(ECO_BENCH_FILES)" and os.path.exists(model) else design["model"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

# The patch gives each new register's clock net.
ECO_CHECK := ECO_PATCH=$(ECO_OUT)/eco_patch.tcl $(OPENROAD) -no_init -exit scripts/eco_check.tcl
BAD_ECO   := tests/cases/eco_function_faults.tcl

.PHONY: eco-check eco-check-faults eco-checks

eco-check: $(ECO_OUT)/final.odb $(ECO_OUT)/eco_patch.tcl
	@ECO_DB=$< ECO_BASE_DB=$(FLOW_OUT)/final.odb $(ECO_CHECK) > $(ECO_OUT)/eco_check.log 2>&1; status=$$?; \
	grep -E "^(ECO CHECK|  )" $(ECO_OUT)/eco_check.log; \
	grep -q "^ECO CHECK PASS" $(ECO_OUT)/eco_check.log && exit $$status || exit 1

# The faulty case must fail, and on each fault that it plants.
eco-check-faults: $(ECO_OUT)/final.odb $(ECO_OUT)/eco_patch.tcl
	@if ECO_DB=$< ECO_BASE_DB=$(FLOW_OUT)/final.odb ECO_EDITS=$(BAD_ECO) $(ECO_CHECK) > $(ECO_OUT)/eco_check_faults.log 2>&1; then \
	    echo "eco_check passed the faulty case $(BAD_ECO)"; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' $(BAD_ECO)); do \
	    grep -q "FAIL $$fault" $(ECO_OUT)/eco_check_faults.log || { echo "fault $$fault was not found"; exit 1; }; \
	done
	@echo "eco_check failed the faulty case as expected"

# The ECO revision's route is held to the base revision's overflow limit.
.PHONY: eco-global-route-check
eco-global-route-check: $(ECO_OUT)/final.odb
	$(CHECK_GLOBAL_ROUTE) $(FLOW_OUT)/eco_function.log

# The scan flush through every chain and the four-state run, on the ECO
# revision's netlist, each in a build folder of its own
.PHONY: eco-scan-flush eco-xcheck
eco-scan-flush: $(ECO_OUT)/final.v $(ECO_OUT)/scan_chains.rpt
	$(MAKE) --no-print-directory scan-flush GATE_BUILD=build/gate/eco GATE_NETLIST=$(ECO_OUT)/final.v GATE_CHAINS=$(ECO_OUT)/scan_chains.rpt

eco-xcheck: $(ECO_OUT)/final.v
	$(MAKE) --no-print-directory xcheck GATE_BUILD=build/gate/eco_xcheck XCHECK_NETLIST=$(ECO_OUT)/final.v

eco-checks: eco-check eco-check-faults eco-global-route-check eco-scan-flush eco-xcheck

# The worst setup paths of one of the ECO databases that have an extracted
# SPEF beside them (routed, repair_round1), stage by stage with their wires:
# a diagnostic that builds nothing. make eco-paths ECO_PATHS_FOR=routed
ECO_PATHS_FOR ?= routed
.PHONY: eco-paths
eco-paths:
	@test -f $(ECO_OUT)/$(ECO_PATHS_FOR).odb -a -f $(ECO_OUT)/$(ECO_PATHS_FOR)_max.spef || { echo "no $(ECO_OUT)/$(ECO_PATHS_FOR).odb with its SPEF"; exit 1; }
	$(call run_timed_stage,eco_paths_$(ECO_PATHS_FOR),PATHS_DB=$(ECO_OUT)/$(ECO_PATHS_FOR).odb PATHS_SPEF=$(ECO_OUT)/$(ECO_PATHS_FOR).spef \
	    PATHS_OUT=$(ECO_OUT)/$(ECO_PATHS_FOR)_paths.rpt $(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/eco_paths_$(ECO_PATHS_FOR)/eco_paths.tcl)
