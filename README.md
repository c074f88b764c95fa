# Canakkale-PNS

Canakkale-PNS is the reference-channel phase-noise subtractor of a cross-correlation phase-noise analyzer's
digitizer, built as one flat block in IHP SG13G2. Two ADC channels are mixed to I/Q, decimated by 16 in CIC
filters, turned into phase, unwrapped and decimated by 4 more. An adaptive loop aligns channel B to channel A
in fractional delay and gain. Once it has converged, the block streams the residual A minus aligned B and
accumulates Welch auto- and cross-spectra through a 512-point FFT over nine SRAMs. It runs at 115 MHz on
clk_syn or 100 MHz on clk_ref through a glitch-free mux, with an APB3 register file on pclk and eight scan
chains on scan_clk.

![placed design, run 009](runs/009-placement.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the register description in
[doc/canakkale_pns_registers.xml](doc/canakkale_pns_registers.xml). The integration notes are in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. The RTL, the reference model and the testbench are complete at full size, and
the flow reaches a legal placement with scan in which setup in all three modes is within the trial target. The
clock tree misses its insertion and skew budget at the trial, and routing, the final views and the whole
sign-off run are not done yet. Function and own-check figures are from commit 9f20da6, whose RTL is the one landed; each layout figure
names its run in [runs/](runs/README.rst), whose record gives the commit.

| target | limit | measured | run |
|---|---|---|---|
| segment period (bench_segment_cycles) | 16,384 cycles | 16,384 | signoff bench, test=workload |
| testbench runs | all pass | 12 of 12 | signoff `--only lock,design,bench` |
| mutants | 26 of 30, 14 of 20 control | pass | signoff `--only mutants` |
| line and branch coverage | 90% | pass | signoff `--only coverage` |
| item 9: shortest mux-output pulse, RTL and zero-delay synthesized netlist | 4.348 ns | 4.348 ns | `make check-switch`, `make check-switch-netlist` on run 009 |
| item 9: reconvergence after a switch | 512 decimated samples | 243 at most | `make check-switch` |
| four-state reset simulation | no unknown control output | pass | `make check-fourstate` |
| scan flush through every chain (placed netlist) | all 8 chains | 8 of 8, 1,153 to 1,154 flops, 5 lockup latches | `make check-scan` on run 009 |
| logic cells at synthesis | 31,500 planned, 94,500 ceiling | 71,317 | run 009 |
| utilization at placement | 53% | 53.08% | run 009 |
| die | 3:2 | 2,280.00 x 1,519.56 um | run 009 |
| placed setup WNS, modes syn / ref / shift, slow corner | -0.43 ns (trial target) | -0.300 / +0.964 / +6.661 | run 009 |
| insertion delay, clk_syn and clk_ref | 2.7 ns | 4.31 and 5.51 (clock-tree trial) | run 009 |
| skew in each mode | 0.6 ns | 0.89 (core tree), 2.70 (all trees in shift) | run 009 |
| hold, fast corner | 0 | -0.267 with ideal clocks, no hold repair yet | run 009 |
| idle standard-cell power | 15% of full load | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |
| DRC, LVS, antenna | clean | not run (no routing yet) | |

Open items are listed in [signoff/pending](signoff/pending).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with
OpenROAD and Yosys, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), and Python 3 with numpy and pytest.

## Test command

    make test

runs the reference model's tests, the register description check, and the unit benches. CI (`.ci/run`) runs
it, then `signoff run signoff/canakkale_pns.toml --only lock,design,bench,mutants`, the flow through global
placement with its checks, `signoff run --early` on the placed database, and the floorplan check.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; the top is canakkale_pns |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and its tests |
| tests/ | unit benches, the register check, vector generator and vectors in tests/cases/ |
| checks/ | the project's own checks: four-state reset, item 9 switch simulation, scan flush |
| flow/ | constraints and the flow's Tcl stages |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, register description |
| runs/ | run table and records, layout picture |

`build/` is a link into /var/cache in a working copy and is never committed. `make synth`, `make floorplan`,
`make pdn`, `make place`, `make timing`, `make cts-trial` and `make check-floorplan` rebuild each stage from
the committed files.
