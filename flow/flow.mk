# ---------------------------------------------------------------
# flow.mk  Synthesis, floorplan, power grid and placement rules
# ---------------------------------------------------------------

FLOW_DIR     ?= flow
FLOW_OUT     ?= build/flow
FLOW_THREADS ?= 8
DESIGN_JSON  ?= design.json
FUNC_SDC     ?= constraints/crabeater_mud_func.sdc
SHIFT_SDC    ?= constraints/crabeater_mud_shift.sdc
PYTHON       ?= python3
OPENROAD     ?= openroad
YOSYS        ?= yosys

DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export DESIGN_TOP RTL_FILES FLOW_OUT FLOW_THREADS FUNC_SDC SHIFT_SDC
export CLOCK_PERIOD_PS := 7299
export TMPDIR          := /tmp
export QT_QPA_PLATFORM := offscreen

FLOW_COMMON := $(FLOW_DIR)/platform.tcl

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------

# A stage depends on a stamp that holds the hash of its own inputs. The
# stamp is rewritten only when the hash changes, so a fresh checkout with
# new file dates reruns nothing whose inputs are unchanged.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis reads the top's name and the RTL files from design.json, and
# nothing else of it, so a change to the bench's entries reruns nothing.
$(FLOW_OUT)/synth.stamp: $(FLOW_DIR)/synth.tcl $(FLOW_COMMON) $(RTL_FILES) FORCE
	@mkdir -p $(@D)
	@{ echo "top $(DESIGN_TOP)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLOW_OUT)/floorplan.stamp: $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_OUT)/pdn.stamp: $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_OUT)/global_place.stamp: $(FLOW_DIR)/global_place.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/place.stamp: $(FLOW_DIR)/place.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

# Each stage runs in its own log, and a failing stage prints the log's end.
# A stage runs copies of the flow scripts taken as it starts, so that an
# edit in flow/ during a long run cannot reach a stage that is reading them.
STAGE_SCRIPTS = $(FLOW_OUT)/scripts/$(1)

define copy_scripts
	@rm -rf $(STAGE_SCRIPTS) && mkdir -p $(STAGE_SCRIPTS) && cp -p $(FLOW_DIR)/*.tcl $(FLOW_DIR)/*.py $(STAGE_SCRIPTS)/
endef

define run_stage
	$(call copy_scripts,$(1))
	@echo "$(1): $(FLOW_OUT)/$(1).log"
	@$(2) > $(FLOW_OUT)/$(1).log 2>&1 || { tail -n 40 $(FLOW_OUT)/$(1).log; exit 1; }
endef

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.stamp
	$(call run_stage,synth,$(YOSYS) -c $(FLOW_OUT)/scripts/synth/synth.tcl)

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/synth.v $(FLOW_OUT)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/floorplan/floorplan.tcl)

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/pdn/pdn.tcl)

$(FLOW_OUT)/global_place.odb: $(FLOW_OUT)/pdn.odb $(FLOW_OUT)/global_place.stamp
	$(call run_stage,global_place,$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/global_place/global_place.tcl)

$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/global_place.odb $(FLOW_OUT)/place.stamp
	$(call run_stage,place,$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/place/place.tcl)

.PHONY: synth floorplan pdn global_place place
synth:        $(FLOW_OUT)/synth.v
floorplan:    $(FLOW_OUT)/floorplan.odb
pdn:          $(FLOW_OUT)/pdn.odb
global_place: $(FLOW_OUT)/global_place.odb
place:        $(FLOW_OUT)/placed.odb

# ---------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------

# Each mode lists the endpoints that its constraints leave untimed. An
# endpoint that no mode times fails, as does a name that matches nothing.
$(FLOW_OUT)/unconstrained_func.txt: $(FLOW_OUT)/global_place.odb $(FUNC_SDC) $(FLOW_DIR)/check_constraints.tcl
	$(call run_stage,check_func,CHECK_DB=$< MODE_SDC=$(FUNC_SDC) CHECK_OUT=$@ $(OPENROAD) -no_init -exit $(FLOW_DIR)/check_constraints.tcl)

$(FLOW_OUT)/unconstrained_shift.txt: $(FLOW_OUT)/global_place.odb $(SHIFT_SDC) $(FLOW_DIR)/check_constraints.tcl
	$(call run_stage,check_shift,CHECK_DB=$< MODE_SDC=$(SHIFT_SDC) CHECK_OUT=$@ $(OPENROAD) -no_init -exit $(FLOW_DIR)/check_constraints.tcl)

.PHONY: check-constraints
check-constraints: $(FLOW_OUT)/unconstrained_func.txt $(FLOW_OUT)/unconstrained_shift.txt
	@comm -12 $^ > $(FLOW_OUT)/unconstrained.txt
	@if [ -s $(FLOW_OUT)/unconstrained.txt ]; then \
	    echo "endpoints that no mode constrains:"; head -n 20 $(FLOW_OUT)/unconstrained.txt; exit 1; fi
	@echo "every endpoint is constrained in some mode"

# A constraint that names a missing port must fail, and the functional mode
# alone must leave the first flop of each chain untimed at its scan input.
BAD_CONSTRAINTS := tests/cases/constraints_unmatched.sdc

.PHONY: check-constraints-faults
check-constraints-faults: $(FLOW_OUT)/global_place.odb $(FLOW_OUT)/unconstrained_func.txt
	@if CHECK_DB=$< MODE_SDC=$(BAD_CONSTRAINTS) CHECK_OUT=/dev/null $(OPENROAD) -no_init -exit $(FLOW_DIR)/check_constraints.tcl \
	    > $(FLOW_OUT)/check_constraints_faults.log 2>&1; then \
	    echo "check_constraints passed $(BAD_CONSTRAINTS)"; exit 1; fi
	@grep -q "out_parity" $(FLOW_OUT)/check_constraints_faults.log || { echo "the missing port was not reported"; exit 1; }
	@grep -q "/SCD$$" $(FLOW_OUT)/unconstrained_func.txt || { echo "the functional mode alone left no scan input untimed"; exit 1; }
	@echo "check_constraints failed the faulty cases as expected"

# ---------------------------------------------------------------
# Floorplan and scan checks
# ---------------------------------------------------------------

CHECK_FLOORPLAN := $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
BAD_FLOORPLAN   := tests/cases/floorplan_faults.tcl

.PHONY: check-floorplan check-floorplan-faults flow-ci

check-floorplan: $(FLOW_OUT)/global_place.odb
	CHECK_DB=$< $(CHECK_FLOORPLAN) > $(FLOW_OUT)/check_floorplan.log 2>&1 || { cat $(FLOW_OUT)/check_floorplan.log; exit 1; }
	@grep -E "^(FLOORPLAN|  )" $(FLOW_OUT)/check_floorplan.log

# The faulty case must fail, and on each fault that it plants.
check-floorplan-faults: $(FLOW_OUT)/global_place.odb
	@if CHECK_DB=$< CHECK_EDITS=$(BAD_FLOORPLAN) $(CHECK_FLOORPLAN) > $(FLOW_OUT)/check_floorplan_faults.log 2>&1; then \
	    echo "check_floorplan passed the faulty case $(BAD_FLOORPLAN)"; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' $(BAD_FLOORPLAN)); do \
	    grep -q "FAIL $$fault" $(FLOW_OUT)/check_floorplan_faults.log || { echo "fault $$fault was not found"; exit 1; }; \
	done
	@echo "check_floorplan failed the faulty case as expected"

flow-ci: check-constraints check-constraints-faults check-floorplan check-floorplan-faults flow-early

# ---------------------------------------------------------------
# Early sign-off of the constraints
# ---------------------------------------------------------------

.PHONY: flow-early
flow-early: $(FLOW_OUT)/global_place.odb
	signoff run signoff/crabeater_mud.toml --early $< --out build/signoff-early -j 4

# ---------------------------------------------------------------
# Clock tree, routing and finish
# ---------------------------------------------------------------

KLAYOUT     ?= klayout
KIT_LIBS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FLOW    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES  := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
GDS_LEFS    := $(KIT_FLOW)/lef/sg13g2_tech.lef $(KIT_FLOW)/lef/sg13g2_stdcell.lef \
               $(foreach name,$(SRAM_NAMES),$(KIT_LIBS)/sg13g2_sram/lef/$(name).lef)
GDS_CELLS   := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach name,$(SRAM_NAMES),$(KIT_LIBS)/sg13g2_sram/gds/$(name).gds)

# The SRAM layouts hold empty placeholder cells of their bit-cell kit.
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_.*

$(FLOW_OUT)/cts.stamp: $(FLOW_DIR)/cts.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/grouted.stamp: $(FLOW_DIR)/global_route.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/routed.stamp: $(FLOW_DIR)/detail_route.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_OUT)/eco.stamp: $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/eco_final.stamp: $(FLOW_DIR)/eco_final.tcl $(FLOW_DIR)/extract.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/final.stamp: $(FLOW_DIR)/finish.tcl $(FLOW_COMMON) $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_OUT)/gds.stamp: $(FLOW_DIR)/stream_gds.py FORCE
	$(content_stamp)

# Each stage's wall time is added to runtimes.txt.
define run_timed_stage
	$(call copy_scripts,$(1))
	@start=$$(date +%s); \
	echo "$(1): $(FLOW_OUT)/$(1).log"; \
	$(2) > $(FLOW_OUT)/$(1).log 2>&1 || { tail -n 40 $(FLOW_OUT)/$(1).log; echo "$(1) failed after $$(( $$(date +%s) - start )) s" >> $(FLOW_OUT)/runtimes.txt; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" >> $(FLOW_OUT)/runtimes.txt
endef

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/placed.odb $(FLOW_OUT)/cts.stamp
	$(call run_timed_stage,cts,$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/cts/cts.tcl)

$(FLOW_OUT)/grouted.odb: $(FLOW_OUT)/cts.odb $(FLOW_OUT)/grouted.stamp
	$(call run_timed_stage,global_route,$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/global_route/global_route.tcl)

$(FLOW_OUT)/routed.odb: $(FLOW_OUT)/grouted.odb $(FLOW_OUT)/routed.stamp
	$(call run_timed_stage,detail_route,$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/detail_route/detail_route.tcl)

# The closure ECO runs in four rounds, each on parasitics extracted from
# the routed database before it, so that each round times the cells and
# clock buffers of the one before with their wires (flow/eco.tcl). In run
# 18 two rounds left setup -0.602 ns and hold -0.070 ns fast, a trial of a
# third round on its database setup -0.234 ns and hold -0.082 ns. Run 19's
# three rounds left setup -0.415 ns with hold met, and a trial of a fourth
# round on its database, with the port-path aim and the trim rule of the
# fourth round's script, setup -0.144 ns. A fifth round on that trial's
# database, which also takes needless hold cells off failing paths and
# buffers the capture clocks of failing input-port paths to 0.15 ns past
# the mean, met setup (+0.015 ns), hold, electrical and clocks at
# sign-off, and runs 21 to 23 had five rounds. In run 24 the fifth round
# stopped in its setup repair with RSZ-0074 (a net whose global route did
# not reach both its pins), on the same three failing endpoints that the
# third and fourth rounds had read and not mended. The rounds now end with
# the fourth, and flow/eco_final.tcl takes the last misses.
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/routed.odb $(FLOW_OUT)/eco.stamp
	$(call run_timed_stage,eco_extract,EXTRACT_DB=$(FLOW_OUT)/routed.odb EXTRACT_SPEF=$(FLOW_OUT)/eco_before.spef \
	    $(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/eco_extract/extract.tcl)
	$(call run_timed_stage,eco,ECO_IN=$(FLOW_OUT)/routed.odb ECO_SPEF=$(FLOW_OUT)/eco_before.spef \
	    ECO_DRC_IN=$(FLOW_OUT)/routed_drc.rpt ECO_OUT_DB=$(FLOW_OUT)/eco_round1.odb ECO_TAG=eco_round1 ECO_NAME=eco \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco/eco.tcl)
	$(call run_timed_stage,eco_extract2,EXTRACT_DB=$(FLOW_OUT)/eco_round1.odb EXTRACT_SPEF=$(FLOW_OUT)/eco_round1.spef \
	    $(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/eco_extract2/extract.tcl)
	$(call run_timed_stage,eco_round2,ECO_IN=$(FLOW_OUT)/eco_round1.odb ECO_SPEF=$(FLOW_OUT)/eco_round1.spef \
	    ECO_DRC_IN=$(FLOW_OUT)/eco_round1_drc.rpt ECO_OUT_DB=$(FLOW_OUT)/eco_round2.odb ECO_TAG=eco_round2 ECO_NAME=eco2 \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco_round2/eco.tcl)
	$(call run_timed_stage,eco_extract3,EXTRACT_DB=$(FLOW_OUT)/eco_round2.odb EXTRACT_SPEF=$(FLOW_OUT)/eco_round2.spef \
	    $(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/eco_extract3/extract.tcl)
	$(call run_timed_stage,eco_round3,ECO_IN=$(FLOW_OUT)/eco_round2.odb ECO_SPEF=$(FLOW_OUT)/eco_round2.spef \
	    ECO_DRC_IN=$(FLOW_OUT)/eco_round2_drc.rpt ECO_OUT_DB=$(FLOW_OUT)/eco_round3.odb ECO_TAG=eco_round3 ECO_NAME=eco3 \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco_round3/eco.tcl)
	$(call run_timed_stage,eco_extract4,EXTRACT_DB=$(FLOW_OUT)/eco_round3.odb EXTRACT_SPEF=$(FLOW_OUT)/eco_round3.spef \
	    $(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/eco_extract4/extract.tcl)
	$(call run_timed_stage,eco_round4,ECO_IN=$(FLOW_OUT)/eco_round3.odb ECO_SPEF=$(FLOW_OUT)/eco_round3.spef \
	    ECO_DRC_IN=$(FLOW_OUT)/eco_round3_drc.rpt ECO_OUT_DB=$(FLOW_OUT)/eco.odb ECO_TAG=eco_round4 ECO_NAME=eco4 \
	    $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco_round4/eco.tcl)

$(FLOW_OUT)/eco_final.odb: $(FLOW_OUT)/eco.odb $(FLOW_OUT)/eco_final.stamp
	$(call run_timed_stage,eco_extract5,EXTRACT_DB=$(FLOW_OUT)/eco.odb EXTRACT_SPEF=$(FLOW_OUT)/eco_final_in.spef \
	    $(OPENROAD) -no_init -exit $(FLOW_OUT)/scripts/eco_extract5/extract.tcl)
	$(call run_timed_stage,eco_final,$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/eco_final/eco_final.tcl)

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/eco_final.odb $(FLOW_OUT)/final.stamp
	$(call run_timed_stage,finish,$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_OUT)/scripts/finish/finish.tcl)

$(FLOW_OUT)/final.v $(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef $(FLOW_OUT)/final_max.spef $(FLOW_OUT)/final_min.spef: $(FLOW_OUT)/final.odb ;

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def $(FLOW_OUT)/gds.stamp
	$(call run_timed_stage,gds,$(KLAYOUT) -zz \
	    -rd def_file=$(FLOW_OUT)/final.def -rd out_file=$@ -rd png_file=$(FLOW_OUT)/final.png \
	    -rd top=$(DESIGN_TOP) -rd tech_file=$(KIT_FLOW)/sg13g2.lyt -rd map_file=$(KIT_FLOW)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -r $(FLOW_OUT)/scripts/gds/stream_gds.py)

# Without the technology LEF the routed vias have no definition, and the
# stream must stop rather than write a layout without them.
.PHONY: check-gds-faults
check-gds-faults: $(FLOW_OUT)/final.def
	@if $(KLAYOUT) -zz \
	    -rd def_file=$(FLOW_OUT)/final.def -rd out_file=$(FLOW_OUT)/gds_faults.gds -rd png_file= \
	    -rd top=$(DESIGN_TOP) -rd tech_file=$(KIT_FLOW)/sg13g2.lyt -rd map_file=$(KIT_FLOW)/sg13g2.map \
	    -rd lef_files="$(filter-out %_tech.lef,$(GDS_LEFS))" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -r $(FLOW_DIR)/stream_gds.py > $(FLOW_OUT)/gds_faults.log 2>&1; then \
	    echo "stream_gds passed a DEF whose vias have no definition"; exit 1; fi
	@grep -q "vias of the DEF have no layout" $(FLOW_OUT)/gds_faults.log || { echo "the missing vias were not reported"; exit 1; }
	@echo "stream_gds failed the faulty case as expected"

.PHONY: cts route eco final gds
cts:   $(FLOW_OUT)/cts.odb sram-clock-cts
route: $(FLOW_OUT)/routed.odb
eco:   $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final.odb
gds:   $(FLOW_OUT)/final.gds

# ---------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------

# Both corners are measured, each in a session of its own, and both must
# pass. A corner that leaves no report fails. On a routed database each
# corner reads the SPEF that sign-off gives it, the slow corner's
# capacitance x1.12 and the fast corner's x0.88.
MEASURE_CLOCK := $(OPENROAD) -no_init -exit scripts/measure_clock.tcl

define measure_sram_clock
	@rm -f $(FLOW_OUT)/sram_clock_$(1)_slow.rpt $(FLOW_OUT)/sram_clock_$(1)_fast.rpt
	@status=0; \
	for corner in slow fast; do \
	    spef=$(3); \
	    if [ -n "$$spef" ]; then \
	        if [ $$corner = slow ]; then spef=$${spef%.spef}_max.spef; else spef=$${spef%.spef}_min.spef; fi; \
	        test -s $$spef || { echo "$$spef is missing"; exit 1; }; \
	    fi; \
	    MEASURE_DB=$(2) MEASURE_SPEF=$$spef MEASURE_CORNER=$$corner MEASURE_REPORT=$(FLOW_OUT)/sram_clock_$(1)_$$corner.rpt \
	        $(MEASURE_CLOCK) > $(FLOW_OUT)/sram_clock_$(1)_$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(FLOW_OUT)/sram_clock_$(1)_slow.rpt $(FLOW_OUT)/sram_clock_$(1)_fast.rpt > $(FLOW_OUT)/sram_clock_$(1).rpt || status=1; \
	cat $(FLOW_OUT)/sram_clock_$(1).rpt; \
	exit $$status
endef

.PHONY: sram-clock-cts sram-clock-final check-sram-clock-faults
sram-clock-cts: $(FLOW_OUT)/cts.odb
	$(call measure_sram_clock,cts,$<,)

sram-clock-final: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final_max.spef $(FLOW_OUT)/final_min.spef
	$(call measure_sram_clock,final,$<,$(FLOW_OUT)/final.spef)

# One SRAM clock pin moved onto a register leaf must fail both rules on
# the same line.
BAD_SRAM_CLOCK := tests/cases/sram_clock_faults.tcl

check-sram-clock-faults: $(FLOW_OUT)/cts.odb
	@if MEASURE_DB=$< MEASURE_CORNER=slow MEASURE_REPORT=$(FLOW_OUT)/sram_clock_faults.rpt MEASURE_EDITS=$(BAD_SRAM_CLOCK) \
	    $(MEASURE_CLOCK) > $(FLOW_OUT)/sram_clock_faults.log 2>&1; then \
	    echo "measure_clock passed the faulty case $(BAD_SRAM_CLOCK)"; exit 1; fi
	@sed -n 's/^# expect: //p' $(BAD_SRAM_CLOCK) | while read -r fault; do \
	    grep -qF -- "$$fault" $(FLOW_OUT)/sram_clock_faults.rpt || { echo "fault '$$fault' was not found"; exit 1; }; \
	done
	@echo "measure_clock failed the faulty case as expected"

# ---------------------------------------------------------------
# Layout checks
# ---------------------------------------------------------------

CHECK_LAYOUT := $(OPENROAD) -no_init -exit scripts/check_layout.tcl
CHECK_LIMITS := signoff/$(DESIGN_TOP).limits.toml
BAD_LAYOUT   := tests/cases/layout_faults.tcl

.PHONY: check-layout check-layout-faults layout-checks

check-layout: $(FLOW_OUT)/final.odb
	@CHECK_DB=$< CHECK_LIMITS=$(CHECK_LIMITS) $(CHECK_LAYOUT) > $(FLOW_OUT)/check_layout.log 2>&1; status=$$?; \
	grep -E "^(LAYOUT|  )" $(FLOW_OUT)/check_layout.log; \
	grep -q "^LAYOUT PASS" $(FLOW_OUT)/check_layout.log && exit $$status || exit 1

# The faulty case must fail, and on each fault that it plants.
check-layout-faults: $(FLOW_OUT)/final.odb
	@if CHECK_DB=$< CHECK_LIMITS=$(CHECK_LIMITS) CHECK_EDITS=$(BAD_LAYOUT) $(CHECK_LAYOUT) > $(FLOW_OUT)/check_layout_faults.log 2>&1; then \
	    echo "check_layout passed the faulty case $(BAD_LAYOUT)"; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' $(BAD_LAYOUT)); do \
	    grep -q "FAIL $$fault" $(FLOW_OUT)/check_layout_faults.log || { echo "fault $$fault was not found"; exit 1; }; \
	done
	@echo "check_layout failed the faulty case as expected"

# ---------------------------------------------------------------
# Global-route overflow
# ---------------------------------------------------------------

CHECK_GLOBAL_ROUTE := $(PYTHON) scripts/check_global_route.py

.PHONY: check-global-route check-global-route-faults

check-global-route: $(FLOW_OUT)/grouted.odb
	$(CHECK_GLOBAL_ROUTE) $(FLOW_OUT)/global_route.log

# Each faulty log must fail, on the fault that it holds.
check-global-route-faults:
	@mkdir -p $(FLOW_OUT)
	@if $(CHECK_GLOBAL_ROUTE) tests/cases/global_route_overflow.log > $(FLOW_OUT)/global_route_faults.log 2>&1; then \
	    echo "check_global_route passed an overflow"; exit 1; fi
	@grep -q "FAIL Metal5 overflow 11" $(FLOW_OUT)/global_route_faults.log || { cat $(FLOW_OUT)/global_route_faults.log; exit 1; }
	@if $(CHECK_GLOBAL_ROUTE) tests/cases/global_route_untabled.log > $(FLOW_OUT)/global_route_faults.log 2>&1; then \
	    echo "check_global_route passed a congested route without a table"; exit 1; fi
	@grep -q "FAIL a route after the last table ended with congestion" $(FLOW_OUT)/global_route_faults.log || \
	    { cat $(FLOW_OUT)/global_route_faults.log; exit 1; }
	@echo "check_global_route failed the faulty cases as expected"

layout-checks: check-layout check-layout-faults sram-clock-final check-sram-clock-faults check-gds-faults \
               check-global-route check-global-route-faults
