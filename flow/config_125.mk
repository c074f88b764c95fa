include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# 125 MHz grade: clk_syn at 8.000 ns on the released outline and pins
export VERILOG_DEFINES = -D CANAKKALE_PNS_125
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/canakkale_pns_125.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8000

# own checks
export CHECKS_DIR = build/checks_125
CLK_SYN_PERIOD = 8.000
CLK_REF_PERIOD = 10.0
UTILIZATION_HELD = no
VIEWS_DIR = build/views_125
