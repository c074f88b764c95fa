# Canakkale-PNS, 125 MHz speed grade: limits from its specification.
# The grade runs clk_syn at 125 MHz; every other clock, budget, bar and the outline are those of the
# 115 MHz design, so the grade drops into the same place on the chip.
# Modes: syn (clk_syn selected), ref (clk_ref selected), shift (scan shift on scan_clk).

kind = "block"
kit = "ihp-sg13g2"
cells = 63000                  # ceiling: twice the planned 31,500 standard-cell instances

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5; TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# clocks: setup uncertainty is 3% of each period, hold uncertainty 50 ps; clk_syn at 125 MHz
[[timing.clock]]
name = ["clk_syn"]
modes = ["syn", "ref"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_ref"]
modes = ["syn", "ref"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["pclk"]
modes = ["syn", "ref"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["*"]
modes = ["syn"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["ref"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# west edge: ADC samples, launched on the selected clock; the neighbours' budgets stay in ns at the faster clock
[[timing.port]]
name = ["adc_*"]
modes = ["syn"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["adc_*"]
modes = ["ref"]
input_ns = [0.0, 4.5]

# east edge: residual stream
[[timing.port]]
name = ["res_*"]
modes = ["syn"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["res_*"]
modes = ["ref"]
output_ns = [0.0, 4.0]

# east edge: APB3 on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["syn", "ref"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# any other port timed in a mode, scan ports in shift among them: half its clock's period each way
[[timing.port]]
name = ["*"]
modes = ["syn", "ref", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port: neighbours on the die
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: one segment every 16,384 sample-clock cycles
[[goal]]
figure = "bench_segment_cycles"
max = 16384

# outline at RTL freeze: 53% starting utilization, counted as standard cells after scan replacement
# (1,145,070 um2) and the nine SRAMs (633,268 um2), gives a core of 2,249.28 x 1,489.32 um and a die of
# 2,280.00 x 1,519.56 um (3,464,597 um2); the ceiling leaves the rounding of one row and one site
[[goal]]
figure = "die_area_um2"
max = 3470000

# rectangle, 3:2 wide
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
