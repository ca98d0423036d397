# GATE-LEVEL CHECKS
GATE_NETLIST ?= build/flow/final.v
GATE_DIR ?= build/gate
FLOW_DIR ?= build/flow

.PHONY: gate-checks scan-shift scan-shift-fault reset-x reset-x-fault gate-netlist-place

gate-checks: scan-shift scan-shift-fault reset-x reset-x-fault

scan-shift:
	python3 scripts/scan_shift.py --netlist $(GATE_NETLIST) --build $(GATE_DIR)

scan-shift-fault:
	bash scripts/scan_shift_fault.sh $(GATE_NETLIST) $(GATE_DIR)

reset-x:
	python3 scripts/reset_x.py --netlist $(GATE_NETLIST) --build $(GATE_DIR)

# A run that never asserts the resets must fail on X at the control outputs.
reset-x-fault:
	@mkdir -p $(GATE_DIR)
	@if python3 scripts/reset_x.py --netlist $(GATE_NETLIST) --build $(GATE_DIR) --no-reset > $(GATE_DIR)/reset_x_fault.out; then \
	  cat $(GATE_DIR)/reset_x_fault.out; echo "RESET X FAULT MISSED: the run without reset passed"; exit 1; fi
	@cat $(GATE_DIR)/reset_x_fault.out
	@grep -q -E ' is [xz]$$' $(GATE_DIR)/reset_x_fault.out || { echo "RESET X FAULT MISSED: no X or Z reported"; exit 1; }
	@echo "RESET X FAULT CAUGHT: the run without reset fails on X"

# NETLIST OF THE PLACED DATABASE
# Until the flow writes final.v, the checks can run on the placed design:
# make gate-checks GATE_NETLIST=build/gate/place.v
gate-netlist-place: $(GATE_DIR)/place.v

$(GATE_DIR)/place.v: $(FLOW_DIR)/place.odb
	@mkdir -p $(GATE_DIR)
	printf '%s\n' 'source flow/settings.tcl' 'read_lef $$tech_lef' 'foreach lef [cell_lefs] { read_lef $$lef }' \
	  'read_db $<' 'write_verilog $@' > $(GATE_DIR)/write_netlist.tcl
	openroad -no_init -exit -threads 1 $(GATE_DIR)/write_netlist.tcl > $(GATE_DIR)/write_netlist.log 2>&1
