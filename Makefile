# ---------------------------------------------------------------
# Makefile  Build, test and sign-off targets of crabeater_mud
# ---------------------------------------------------------------

SHELL        := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CFG  := signoff/crabeater_mud.toml

.PHONY: all help signoff-function

all: help

help:
	@echo "make vectors        regenerate tests/cases from the reference model"
	@echo "make sim TEST=name  run one bench test in Verilator"
	@echo "make flow-ci        synthesis, floorplan, grid and global placement with checks"
	@echo "make signoff        every stage to GDS, the own checks, the sign-off run of both revisions"
	@echo "make eco-function   the ECO revision from the base routed database"
	@echo "make handoff        hand-off views of both revisions, read back"

# ---------------------------------------------------------------
# Fragments
# ---------------------------------------------------------------

-include model/model.mk
-include tb/bench.mk
-include $(wildcard tests/unit/*.mk)
-include flow/flow.mk
-include tests/gate/gate.mk
include eco/eco.mk
include flow/eco_function.mk
include flow/handoff.mk
include scripts/long_nets.mk
include scripts/rc_correlation.mk

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 3 --out build/signoff-function

# The chip grid's feed points follow the block's TopMetal1 straps.
POWER_SOURCES := signoff/crabeater_mud.power.toml

$(POWER_SOURCES): $(FLOW_OUT)/final.odb scripts/power_sources.tcl
	SOURCES_DB=$< SOURCES_OUT=$@ openroad -no_init -exit scripts/power_sources.tcl > $(FLOW_OUT)/power_sources.log 2>&1 || \
	    { tail -n 20 $(FLOW_OUT)/power_sources.log; exit 1; }

# Room for the peak-suppression ECO beside the CTRL flops and in the sorter.
$(FLOW_OUT)/eco_room.rpt: $(FLOW_OUT)/final.odb scripts/eco_room.tcl
	ECO_DB=$< ECO_OUT=$@ openroad -no_init -exit scripts/eco_room.tcl > $(FLOW_OUT)/eco_room.log 2>&1 || \
	    { tail -n 20 $(FLOW_OUT)/eco_room.log; exit 1; }

.PHONY: eco-room eco-room-faults
eco-room: $(FLOW_OUT)/eco_room.rpt
	@cat $<

# Windows that must hold a thousand times the ECO's cells must fail.
eco-room-faults: $(FLOW_OUT)/final.odb
	@if ECO_NEED_SCALE=1000 ECO_DB=$< ECO_OUT=$(FLOW_OUT)/eco_room_faults.rpt openroad -no_init -exit scripts/eco_room.tcl \
	    > $(FLOW_OUT)/eco_room_faults.log 2>&1; then echo "eco_room passed an impossible need"; exit 1; fi
	@echo "eco_room failed the impossible need as expected"

# Failing setup endpoints of a sign-off run, by start and end bank
SIGNOFF_STA_SLOW := build/signoff/crabeater_mud/timing/func/slow_1p08V_125C/sta.tsv

.PHONY: setup-classes setup-classes-faults
setup-classes:
	python3 scripts/setup_classes.py $(SIGNOFF_STA_SLOW)

# A slack line with a field missing must stop the table.
setup-classes-faults:
	@if python3 scripts/setup_classes.py tests/cases/setup_classes_short_line.tsv > /dev/null 2>&1; then \
	    echo "setup_classes passed a short slack line"; exit 1; fi
	@echo "setup_classes failed the faulty case as expected"

# Every stage to GDS, the project's own checks and the full sign-off run of
# the base revision, then the ECO revision built from the base database, its
# checks, the hand-off views of both and the ECO revision's sign-off run.
ECO_SIGNOFF_CFG := signoff/crabeater_mud_eco.toml

.PHONY: signoff signoff-eco
# A failing own check or an open base verdict does not stop the rest: each
# step's status is kept, every step runs, and the target fails at its end if
# any step failed. The ECO revision is built from the base final database.
SIGNOFF_OWN_CHECKS     := eco-room layout-checks scan-flush xcheck sram-clock-final
SIGNOFF_ECO_OWN_CHECKS := eco-rtl-checks eco-checks eco-gatesim eco-gatesim-faults handoff handoff-readback-faults

signoff: gds $(POWER_SOURCES)
	@status=0; \
	for step in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) $$step || { echo "make signoff: $$step FAILED"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CFG) --record || { echo "make signoff: base signoff run not passed"; status=1; }; \
	$(MAKE) signoff-eco || status=1; \
	echo "make signoff: exit status $$status"; exit $$status

signoff-eco: eco-function
	@status=0; \
	for step in $(SIGNOFF_ECO_OWN_CHECKS); do \
	    $(MAKE) $$step || { echo "make signoff-eco: $$step FAILED"; status=1; }; \
	done; \
	signoff run $(ECO_SIGNOFF_CFG) --record || { echo "make signoff-eco: ECO signoff run not passed"; status=1; }; \
	echo "make signoff-eco: exit status $$status"; exit $$status

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------

# Each line is a lane: its steps run in order, lanes run side by side.
CI_LANE_CHECKS   := vectors-check unit-tests eco-patch-check eco-vectors-check eco-vectors-check-faults eco-model-check setup-classes-faults \
                    check-global-route-faults
CI_LANE_FUNCTION := signoff-function
CI_LANE_FLOW     := flow-ci gate-ci

UNIT_TESTS := unit-apb_bridge unit-regs unit-front_end unit-estimator unit-back_end

.PHONY: ci ci-lanes unit-tests
ci:
	scripts/ci.sh

ci-lanes:
	@echo "$(CI_LANE_CHECKS)"
	@echo "$(CI_LANE_FUNCTION)"
	@echo "$(CI_LANE_FLOW)"

unit-tests: $(UNIT_TESTS)

# CI runs through global placement, whose database already holds the chains.
.PHONY: gate-ci
gate-ci:
	$(MAKE) xcheck xcheck-faults
	$(MAKE) scan-flush scan-flush-faults GATE_PLACED_DB=build/flow/global_place.odb GATE_NETLIST=build/gate/placed.v
