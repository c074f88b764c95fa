FLOW_DIR ?= build/flow
SWITCH_NETLIST ?= $(FLOW_DIR)/orfs/results/ihp-sg13g2/canakkale_pns/base/1_2_yosys.v
SCAN_ODB ?= $(FLOW_DIR)/4_place.odb

.PHONY: check-fourstate check-switch check-switch-netlist check-scan

# every check fails on its bad input from tests/cases:
#   make check-fourstate FOURSTATE_PATCH=tests/cases/fourstate_select_reset.patch
#   make check-switch SWITCH_PATCH=tests/cases/switch_mux_interlock.patch
#   make check-switch SWITCH_REGISTERS=tests/cases/switch_slow_loop_registers.hex
#   make check-switch-netlist SWITCH_FAULT=tests/cases/switch_mux_gate_open.pl
#   make check-scan SCAN_FAULT=tests/cases/scan_enable_lost.pl

check-fourstate:
	python3 checks/fourstate.py $(if $(FOURSTATE_PATCH),--patch $(FOURSTATE_PATCH))

check-switch:
	python3 checks/switch.py $(if $(SWITCH_PATCH),--patch $(SWITCH_PATCH)) \
	  $(if $(SWITCH_REGISTERS),--registers $(SWITCH_REGISTERS))

check-switch-netlist:
	python3 checks/switch.py --netlist $(SWITCH_NETLIST) $(if $(SWITCH_FAULT),--fault $(SWITCH_FAULT))

check-scan:
	python3 checks/scan_flush.py --odb $(SCAN_ODB) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
