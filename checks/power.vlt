`verilator_config
tracing_off -scope "canakkale_pns_tb"
tracing_on -scope "canakkale_pns_tb.dut.*"
