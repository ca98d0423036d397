# ECO REVISION
# ECO (a), the pair output budget, then ECO (b), the fill pins, each a script on the routed base
# database that writes its own database, netlist and GDS.

ECO_DIR ?= build/eco
ECO_BASE ?= $(FLOW_DIR)
ECO_CONFIG := signoff/skr_eco.toml
ECO_SIGNOFF_DIR ?= build/signoff/skr_eco
ECO_ENV = ECO_DIR=$(ECO_DIR) THREADS=$(THREADS) TMPDIR=/tmp

# eco_run STEP, COMMAND: log the step, its wall time and its ECO and TIMING lines
define eco_run
	@echo "eco: $(1)"
	@mkdir -p $(ECO_DIR)
	@start=$$(date +%s); $(ECO_ENV) $(2) > $(ECO_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO_DIR)/times.txt; \
	  grep -E "^(ECO|TIMING|GDS|HANDOFF)" $(ECO_DIR)/$(1).log; if [ $$status -ne 0 ]; then tail -20 $(ECO_DIR)/$(1).log; fi; exit $$status
endef

.PHONY: eco-final eco-check eco-gate-checks eco-signoff eco-handoff

eco-final: $(ECO_DIR)/pair_output.gds $(ECO_DIR)/final.gds $(ECO_DIR)/final.spef

# FUNCTIONAL SDC
# The revision's copy of the functional SDC, with the pair output budget of ECO (a). GNU patch
# refuses to write through the linked build folder, so the copy goes to standard output.
$(ECO_DIR)/skr.func.sdc: constraints/skr.func.sdc eco/pair_output.patch
	@mkdir -p $(ECO_DIR)
	patch -s -F 0 -o - constraints/skr.func.sdc eco/pair_output.patch > $@

# BASE TIMING
$(ECO_DIR)/base.spef: $(ECO_BASE)/final.odb $(ECO_DIR)/skr.func.sdc eco/timing.tcl $(FLOW_COMMON)
	$(call eco_run,timing_base,TIMING_DB=$(ECO_BASE)/final.odb TIMING_NAME=base $(OPENROAD) -no_init -exit eco/timing.tcl)

# ECO (A): PAIR OUTPUTS
$(ECO_DIR)/pair_output.odb: $(ECO_BASE)/final.odb $(ECO_DIR)/base.spef eco/pair_output.tcl $(FLOW_COMMON)
	$(call eco_run,pair_output,ECO_START_DB=$(ECO_BASE)/final.odb ECO_SPEF=$(ECO_DIR)/base.spef $(OPENROAD) -no_init -exit eco/pair_output.tcl)

# ECO (B): FILL PINS
$(ECO_DIR)/final.odb: $(ECO_DIR)/pair_output.odb eco/fill_pins.tcl $(FLOW_COMMON)
	$(call eco_run,fill_pins,ECO_START_DB=$(ECO_DIR)/pair_output.odb $(OPENROAD) -no_init -exit eco/fill_pins.tcl)

# GDS AND TIMING OF THE REVISION
$(ECO_DIR)/%.gds: $(ECO_DIR)/%.odb flow/gds.py
	$(call eco_run,gds_$*,$(PYTHON_EXE) -c 'import klayout' >/dev/null && klayout -zz -rd in_def=$(ECO_DIR)/$*.def -rd design=skr \
	  -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd out_gds=$@ -r flow/gds.py)

$(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb $(ECO_DIR)/skr.func.sdc eco/timing.tcl
	$(call eco_run,timing_final,TIMING_DB=$(ECO_DIR)/final.odb TIMING_NAME=final $(OPENROAD) -no_init -exit eco/timing.tcl)

# PIN CHECK
# The fill pins on the western half of the north edge, every other pin where the base has it.
eco-check: $(ECO_DIR)/check_pins.rpt $(ECO_DIR)/check_pins_fault.rpt

$(ECO_DIR)/check_pins.rpt: $(ECO_DIR)/final.odb $(ECO_BASE)/final.odb scripts/check_pins.tcl
	@echo "eco: check-pins"
	@CHECK_DB=$(ECO_DIR)/final.odb CHECK_BASE_DB=$(ECO_BASE)/final.odb $(OPENROAD) -no_init -exit scripts/check_pins.tcl > $@.new 2>&1; \
	  status=$$?; grep -E "^(CHECK|MISS)" $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# Fill pins left west, on the eastern half, off track, too close or out of order, and another pin
# moved by one track, must each fail the check.
$(ECO_DIR)/check_pins_fault.rpt: scripts/check_pins.tcl scripts/check_pins_fault.tcl $(FLOW_COMMON)
	@echo "eco: check-pins-fault"
	@mkdir -p $(ECO_DIR)
	@FAULT_BASE_DB=$(ECO_DIR)/fault_base.odb FAULT_DB=$(ECO_DIR)/fault.odb \
	  $(OPENROAD) -no_init -exit scripts/check_pins_fault.tcl > $(ECO_DIR)/check_pins_fault.log 2>&1
	@if CHECK_DB=$(ECO_DIR)/fault.odb CHECK_BASE_DB=$(ECO_DIR)/fault_base.odb $(OPENROAD) -no_init -exit scripts/check_pins.tcl > $@.new 2>&1; then \
	  echo "the pin check passed a database with misplaced fill pins"; exit 1; fi
	@grep -q "pin fill_data\[3\] is not on the north edge" $@.new \
	  && grep -q "pin fill_data\[5\] at x 250.044 um is on the eastern half" $@.new \
	  && grep -q "pin fill_data\[9\] at x 5.352 um is off the M5 tracks" $@.new \
	  && grep -q "pins fill_data\[10\] and fill_data\[11\] are 0.096 um apart" $@.new \
	  && grep -q "pin fill_data\[20\] stands east of fill_data\[21\]" $@.new \
	  && grep -q "pin fill_data\[30\] is 0.024 x 0.084 um on M4" $@.new \
	  && grep -q "pin req_valid is at" $@.new
	@grep -E "^CHECK FAIL" $@.new; mv $@.new $@

# GATE-LEVEL CHECKS
# Scan shift and the four-state reset run on the revision's netlist, with their fault cases.
ECO_GATE = GATE_NETLIST=$(ECO_DIR)/final.v GATE_DIR=$(ECO_DIR)/gate

eco-gate-checks: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory scan-shift scan-shift-fault reset-x reset-x-fault $(ECO_GATE)

# SIGN-OFF
# The revision's own sign-off run, with the pin check and the gate-level checks beside it.
eco-signoff: eco-final
	@mkdir -p $(dir $(ECO_SIGNOFF_DIR)); status=0; \
	signoff run $(ECO_CONFIG) -D base=$(ECO_BASE) -D eco=$(ECO_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR) \
	  > $(ECO_SIGNOFF_DIR).log 2>&1 & run=$$!; \
	for target in eco-check eco-gate-checks; do \
	  $(MAKE) --no-print-directory $$target || { echo "OWN CHECK FAIL: $$target"; status=1; }; \
	done; \
	wait $$run || status=1; \
	cat $(ECO_SIGNOFF_DIR).log; \
	exit $$status

# HAND-OFF VIEWS
# The base's view scripts on the revision's database and functional SDC, and the SDC of each mode
# as the revision is signed off.
ECO_HANDOFF_DIR = $(HANDOFF_DIR)/eco
ECO_HANDOFF_ENV = env -u SKR_SCAN_FREE FLOW_DIR=$(ECO_DIR) FLOW_SDC=$(ECO_DIR)/skr.func.sdc HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-handoff: $(ECO_HANDOFF_DIR)/skr_SS.lib $(ECO_HANDOFF_DIR)/skr_FF.lib $(ECO_HANDOFF_DIR)/skr.gds \
  $(ECO_HANDOFF_DIR)/skr.func.sdc $(ECO_HANDOFF_DIR)/skr.shift.sdc

$(ECO_HANDOFF_DIR)/skr.spef: $(ECO_DIR)/final.odb $(ECO_DIR)/skr.func.sdc flow/handoff_views.tcl
	@mkdir -p $(ECO_HANDOFF_DIR)
	$(call eco_run,handoff_views,$(ECO_HANDOFF_ENV) $(OPENROAD) -no_init -exit flow/handoff_views.tcl)

$(ECO_HANDOFF_DIR)/skr_%.lib: $(ECO_HANDOFF_DIR)/skr.spef flow/handoff_lib.tcl $(ECO_DIR)/skr.func.sdc
	$(call eco_run,handoff_lib_$*,$(ECO_HANDOFF_ENV) HANDOFF_CORNER=$* $(OPENROAD) -no_init -exit flow/handoff_lib.tcl)

$(ECO_HANDOFF_DIR)/skr.gds: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@

$(ECO_HANDOFF_DIR)/skr.func.sdc: $(ECO_DIR)/skr.func.sdc
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@

$(ECO_HANDOFF_DIR)/skr.shift.sdc: constraints/skr.shift.sdc
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@
