include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# 125 MHz grade: clk_syn at 8.000 ns on the released outline and pins
export VERILOG_DEFINES = -D CANAKKALE_PNS_125
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/canakkale_pns_125.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8000

# floorplan
# The grade keeps release 1.1's die, core and rows (rows, then sites in them). CORE_UTILIZATION is derived from each
# netlist so that floorplan.tcl draws exactly this core, and the die then follows from CORE_MARGIN.
export OUTLINE_DIE = 0 0 2280.00 1519.56
export OUTLINE_CORE = 15.36 15.12 2264.64 1504.44
export OUTLINE_ROWS = 664 1372330

# own checks
export CHECKS_DIR = build/checks_125
CLK_SYN_PERIOD = 8.000
CLK_REF_PERIOD = 10.0
UTILIZATION_HELD = no

# ECO (flow/eco_125.mk): round 1 repairs setup by cell size and pin swap only (on run 020's routed database it
# reached +0.071 ns of setup and +0.038 ns of hold, routed and extracted, where release 1.1's round reached -0.509);
# round 2 repairs as release 1.1's rounds do and is kept only if it is better
ECO_SETUP_ARGS_1 = -skip_buffering -skip_gate_cloning -skip_buffer_removal
ECO_SETUP_ARGS_2 =
