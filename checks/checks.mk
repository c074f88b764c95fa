FLOW_DIR ?= build/flow
SWITCH_NETLIST ?= $(FLOW_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v
SCAN_ODB ?= $(FLOW_DIR)/4_place.odb

CLOCK_ODB ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF ?= $(FLOW_DIR)/6_final.spef

# The grade's configuration sets its own periods, scratch folder and utilization rule. A check that takes a period
# compares it with the create_clock lines of SDC_FILE and refuses to run on a difference.
export CHECKS_DIR ?= build/checks
CLK_SYN_PERIOD ?= 8.696
CLK_REF_PERIOD ?= 10.0
UTILIZATION_HELD ?= yes
SWITCH_PERIODS = --syn-period $(CLK_SYN_PERIOD) --ref-period $(CLK_REF_PERIOD) --sdc $(SDC_FILE)

.PHONY: check-fourstate check-switch check-switch-netlist check-scan check-clock-tree check-utilization

# every check fails on its bad input from tests/cases:
#   make check-fourstate FOURSTATE_PATCH=tests/cases/fourstate_select_reset.patch
#   make check-switch SWITCH_PATCH=tests/cases/switch_mux_interlock.patch
#   make check-switch SWITCH_REGISTERS=tests/cases/switch_slow_loop_registers.hex
#   make check-switch SWITCH_PATCH=tests/cases/switch_slow_loop_reset.patch
#   make check-switch-netlist SWITCH_FAULT=tests/cases/switch_mux_gate_open.pl
#   make check-scan SCAN_FAULT=tests/cases/scan_enable_lost.pl
#   make check-utilization CHECK_EDIT=tests/cases/floorplan_faults.tcl
#   make check-floorplan CHECK_EDIT=tests/cases/floorplan_faults.tcl
#   make check-release-inputs RELEASE_INPUTS=tests/cases/release_inputs_changed.md5
# the checks that take periods refuse the grade's clk_syn period on the 115 MHz configuration:
#   make -f Makefile -f tests/cases/periods_grade_on_115.mk check-switch
#   (likewise check-switch-netlist, check-switch-timed, check-fourstate and check-power)
# the clock tree check has no bad database, and fails on a skew bound that no tree of this size meets:
#   make check-clock-tree SKEW_LIMIT=0.05

check-fourstate:
	python3 checks/fourstate.py --syn-period $(CLK_SYN_PERIOD) --sdc $(SDC_FILE) \
	  $(if $(FOURSTATE_PATCH),--patch $(FOURSTATE_PATCH))

# two runs on RTL: the workload's register values, then the loop settings left at reset
check-switch:
	python3 checks/switch.py $(SWITCH_PERIODS) $(if $(SWITCH_PATCH),--patch $(SWITCH_PATCH)) \
	  $(if $(SWITCH_REGISTERS),--registers $(SWITCH_REGISTERS))

check-switch-netlist:
	python3 checks/switch.py $(SWITCH_PERIODS) --netlist $(SWITCH_NETLIST) $(if $(SWITCH_FAULT),--fault $(SWITCH_FAULT))

check-scan:
	python3 checks/scan_flush.py --odb $(SCAN_ODB) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

# insertion and skew on the routed database, with its extracted parasitics, in every mode
# The log of each mode lists the clock paths of the ten latest and ten earliest sinks of every tree.
check-clock-tree:
	mkdir -p $(FLOW_DIR)/logs
	status=0; for mode in syn ref shift; do \
	  SIGNOFF_MODE=$$mode STAGE_ODB=$(CLOCK_ODB) STAGE_SPEF=$(CLOCK_SPEF) $(OPENROAD) flow/scripts/clock_report.tcl \
	    > $(FLOW_DIR)/logs/clock_tree_$$mode.log 2>&1 || status=1; \
	  grep -h "^mode\|^FAIL\|^Error" $(FLOW_DIR)/logs/clock_tree_$$mode.log || status=1; \
	done; exit $$status

# utilization, keep-outs, pin sides, orientations, chains and routing settings of a placed or routed database
# Routed and port layers, legal placement, the outline and the grid's top layer are judged by sign-off, not here.
# With UTILIZATION_HELD = no, utilization and its setting are reported and every other item is held.
# Where utilization is not held (the grade), the floorplan's CORE_UTILIZATION was derived from the netlist and is
# read from the flow folder.
ifeq ($(UTILIZATION_HELD),no)
check-utilization:
	utilization=$$(cat $(FLOW_DIR)/core_utilization) && CORE_UTILIZATION=$$utilization \
	  python3 checks/floorplan.py --odb $(CLOCK_ODB) --threads $(NUM_CORES) --report-utilization
else
check-utilization:
	python3 checks/floorplan.py --odb $(CLOCK_ODB) --threads $(NUM_CORES)
endif

SWITCH_TIMED_ODB ?= $(FLOW_DIR)/6_final.odb
SWITCH_TIMED_NETLIST ?= $(FLOW_DIR)/6_final.v

.PHONY: check-switch-timed

# fails on its bad input from tests/cases:
#   make check-switch-timed SWITCH_TIMED_SDF_FAULT=tests/cases/switch_timed_enable_high_phase.pl
# The older case switch_timed_late_enable.pl (3 ns) no longer makes it fail. On release 1.1's layout the clock
# gating check at the clk_syn gate has 3.497 ns (115 MHz) and 3.169 ns (125 MHz) of setup slack at slow, so an
# enable 3 ns later still lands in the low phase.
check-switch-timed:
	python3 checks/switch_timed.py --odb $(SWITCH_TIMED_ODB) --netlist $(SWITCH_TIMED_NETLIST) \
	  --syn-period $(CLK_SYN_PERIOD) --ref-period $(CLK_REF_PERIOD) \
	  $(if $(SWITCH_TIMED_SPEF),--spef $(SWITCH_TIMED_SPEF)) $(if $(SWITCH_TIMED_FAULT),--fault $(SWITCH_TIMED_FAULT)) \
	  $(foreach fault,$(SWITCH_TIMED_SDF_FAULT),--sdf-fault $(fault)) \
	  $(if $(SWITCH_TIMED_WORK),--work $(SWITCH_TIMED_WORK))

POWER_NETLIST ?= $(FLOW_DIR)/6_final.v
POWER_SPEF ?= $(FLOW_DIR)/6_final.spef

.PHONY: check-power

# fails on its bad input from tests/cases:
#   make check-power POWER_FAULT=tests/cases/power_gates_open.pl
# an empty POWER_SPEF runs on pin capacitances alone, which the check prints
check-power:
	python3 checks/power.py --netlist $(POWER_NETLIST) --syn-period $(CLK_SYN_PERIOD) --sdc $(SDC_FILE) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  $(if $(POWER_FAULT),--fault $(POWER_FAULT)) $(if $(POWER_WORK),--work $(POWER_WORK))

RELEASE_INPUTS ?= checks/release_inputs.md5

.PHONY: check-release-inputs

# The 115 MHz configuration's stage files and synthesized netlist against release 1.1's. The list is written once,
# from the release commit and its build's netlist:
#   python3 checks/release_inputs.py write --commit ac81ea8 --netlist NETLIST --output checks/release_inputs.md5
check-release-inputs:
	python3 checks/release_inputs.py compare --list $(RELEASE_INPUTS) --flow-dir $(FLOW_DIR)
