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

# LOAD SHARES
# Every register group's load share and every clock net's edge rate on the workload run, from
# the generic netlist of the RTL with a counter on each flop.
DUTY_DIR ?= build/duty
DUTY_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
DUTY_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: enable-duty
enable-duty:
	@mkdir -p $(DUTY_DIR)
	RTL_FILES="$(DUTY_FILES)" LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM OUT=$(DUTY_DIR)/generic.v \
	  yosys -l $(DUTY_DIR)/generic.log -c scripts/enable_duty.tcl > /dev/null
	python3 scripts/enable_duty.py instrument $(DUTY_DIR)/generic.v $(DUTY_DIR)/probed.v $(DUTY_DIR)/meta.json
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	  --Mdir $(DUTY_DIR)/obj --cc --main --exe --top-module skr_tb -o bench --x-initial unique \
	  --output-split 20000 --output-split-cfuncs 500 -Itb -Irtl tb/gate/ICGx1_ASAP7_75t_R.v rtl/models/*.sv \
	  $(DUTY_DIR)/probed.v $(DUTY_BENCH) > $(DUTY_DIR)/build.log 2>&1
	$(MAKE) -s -C $(DUTY_DIR)/obj -f Vskr_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> $(DUTY_DIR)/build.log 2>&1
	$(DUTY_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=1.111 > $(DUTY_DIR)/workload.log
	python3 scripts/enable_duty.py rank $(DUTY_DIR)/meta.json $(DUTY_DIR)/workload.log > $(DUTY_DIR)/duty.txt
	head -40 $(DUTY_DIR)/duty.txt
