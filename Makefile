# Antisana-SKR build: bench, models, physical flow and sign-off.
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
FLOW_DIR ?= build/flow
CONFIG := signoff/skr.toml

.PHONY: all bench function model model-test cases cases-check lint place early check ci signoff help \
        power-sources final-check
all: place

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

help:
	@echo "bench        signoff lock, design and bench checks"
	@echo "function     bench, coverage and mutants"
	@echo "model        protocol models (Murphi, outside CI)"
	@echo "model-test   reference model test"
	@echo "cases        regenerate tests/cases from the reference model"
	@echo "place        flow through global and detailed placement"
	@echo "check        floorplan and scan targets on the placed database, and the check's own fault case"
	@echo "early        signoff --early on the placed database"
	@echo "gate-checks  scan shift and four-state reset simulations of build/flow/final.v, with their fault cases"
	@echo "signoff      the flow to GDS, the own checks, and the whole sign-off run, then the same for the ECO revision"
	@echo "eco-final    ECO (a) and (b) on the routed base database, with their GDS and timing"
	@echo "eco-check    pin sides of the ECO revision against the base, and the check's own fault case"
	@echo "handoff      GDS, LEF, netlist, SPEF, SDC and a Liberty view for SS and FF in build/handoff, the ECO revision's in build/handoff/eco"

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --out build/model/cases
	diff -r -x README.rst build/model/cases tests/cases

model:
	protocol/run_models.sh build/protocol

# LAYOUT
place: flow-place

check: flow-check flow-check-fault

early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.odb --out build/signoff/early

# The bump feed points for sign-off are committed in signoff/, and sign-off's rebuilt check holds
# them to the grid that the flow builds.
power-sources: $(FLOW_DIR)/power_sources.toml
	cp $< signoff/skr.power.toml

final-check: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb CHECK_STAGE=final $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/final_check.rpt 2>&1; \
	  status=$$?; grep -E "^(CHECK|MISS)" $(FLOW_DIR)/final_check.rpt; exit $$status

# SIGN-OFF
# From a clean checkout: the flow to GDS, then every check of the command, with the project's own
# checks on the final database and netlist beside it. A failing own check does not stop the run.
# The ECO revision is built on the routed base and signed off beside the base's run, each run
# with SIGNOFF_THREADS threads.
OWN_CHECKS = final-check scan-shift scan-shift-fault reset-x reset-x-fault
SIGNOFF_THREADS ?= 7

signoff: flow-final flow-sources
	@mkdir -p build/signoff; status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/skr > build/signoff/skr.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory eco-signoff > build/signoff/eco.log 2>&1 & eco=$$!; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "OWN CHECK FAIL: $$target"; status=1; }; \
	done; \
	wait $$run || status=1; \
	cat build/signoff/skr.log; \
	wait $$eco || status=1; \
	cat build/signoff/eco.log; \
	exit $$status

# HAND-OFF
# Both revisions' views, each with the SDC of every mode as signed off.
handoff: $(HANDOFF_DIR)/skr.func.sdc $(HANDOFF_DIR)/skr.shift.sdc eco-handoff

$(HANDOFF_DIR)/skr.%.sdc: constraints/skr.%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
