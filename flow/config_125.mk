include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# 125 MHz grade: clk_syn at 8.000 ns on the released outline and pins
export VERILOG_DEFINES = -D CANAKKALE_PNS_125
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/canakkale_pns_125.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8000
