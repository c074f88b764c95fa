# Canakkale-PNS

Canakkale-PNS is the reference-channel phase-noise subtractor of a cross-correlation phase-noise analyzer's
digitizer, built as one flat block in IHP SG13G2. Two ADC channels are mixed to I/Q, decimated by 16 in CIC
filters, turned into phase, unwrapped and decimated by 4 more. An adaptive loop aligns channel B to channel A
in fractional delay and gain. Once it has converged, the block streams the residual A minus aligned B and
accumulates Welch auto- and cross-spectra through a 512-point FFT over nine SRAMs. It runs at 115 MHz on
clk_syn or 100 MHz on clk_ref through a glitch-free mux, with an APB3 register file on pclk and eight scan
chains on scan_clk.

![routed design, run 013](runs/013-routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the register description in
[doc/canakkale_pns_registers.xml](doc/canakkale_pns_registers.xml). The integration notes are in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off, and release 1.0 is not made. Run 013 ([runs/013-release.rst](runs/013-release.rst))
is a clean checkout of commit 63efc9c taken through one `make signoff` (3 h 57 min): synthesis, floorplan, grid,
scan, placement, the scripted clock tree, routing, antenna repair, one ECO round on the routed database, fill,
GDS, the hand-off views, the whole sign-off with `--record`, and every own check. Its verdict:

    SIGNOFF FAIL canakkale_pns (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup missed by 0.099 ns at 4 endpoints in syn at the slow corner and hold by 0.003 ns at one endpoint at the
fast corner; every other check passed, the clock-pin slew (open after run 012) among them, and every own check
passed. The misses are the cost of the ECO round's own new wires, which it judged from placement. A second ECO
round on run 013's database (run 013b, same record) closed both: setup +0.108 ns, hold +0.045 ns (shift; +0.053 in syn and ref), and the whole
sign-off on that layout passed every check but record (29 passed), which failed only because runs/signoff.csv
holds run 013's figures (setup -0.099 ns recorded, +0.108 ns measured). `flow/eco.mk` now runs the two rounds (commit 4c64668), but
no clean checkout has yet run through `make signoff` with them; that run is the release run still to come.
[signoff/pending](signoff/pending) is empty: no check of the design is open on run 013b's layout.

The RTL was frozen at run 010 and changed twice since, each change for a reason from a report (copies of the split
select, run 011's setup miss) or a test (the loop settings' reset values, item 9). The figures below come from run
013 (commit 63efc9c) where the table names it, and from run 013b where it names that.

| target | limit | measured | run |
|---|---|---|---|
| segment period (bench_segment_cycles) | 16,384 cycles | 16,384 | run 013, signoff bench |
| testbench runs, RTL | all pass | 12 of 12 | run 013, signoff bench |
| testbench runs, synthesized and final netlists | all pass | pass | runs 013 and 013b, signoff gatesim |
| mutants | 26 of 30, 14 of 20 control | 30 of 30 caught (one proved equivalent), 20 of 20 control, no survivor | run 013, signoff mutants |
| line and branch coverage | 90% | 99.3% of lines, 98.3% of branches | signoff coverage on this RTL |
| equivalence with the synthesized netlist | proven | pass (scan_en = 0) | run 013, signoff equiv |
| final netlist against the RTL | proven | pass, 385 of 29,917 points on random runs | run 013, signoff rtl |
| crossings | every crossing listed and of its scheme | pass | runs 013 and 013b, signoff crossings |
| item 9: shortest mux-output pulse, RTL and zero-delay final netlist | 4.348 ns | 4.348 ns in both runs on the RTL and on the zero-delay final netlist | run 013, `make check-switch`, `make check-switch-netlist` |
| item 9 with delays: pulses around a switch against the source's steady pulses, slow and fast | none shorter | none shorter (steady low phase of clk_syn 4.239 ns slow, 4.305 ns fast) | run 013, `make check-switch-timed` |
| item 9: reconvergence after a switch | 512 decimated samples | 243 at most with the workload's loop settings, 252 with their reset values | run 013, `make check-switch` (both runs) |
| four-state reset simulation | no unknown control output | pass, 0 unknown in 10,415 samples | run 013, `make check-fourstate` |
| scan flush through every chain, final netlist | all 8 chains | 9,229 of 9,229 scan flops | runs 013 and 013b, `make check-scan` |
| logic cells at synthesis | 31,500 planned, 94,500 ceiling | 71,317 | run 010 |
| utilization | 53% | 53.12% (58.92% with the flow's buffers and ties) | run 013, `make check-utilization` |
| die | 3:2, at most 3,470,000 um2 | 2,280.00 x 1,519.56 um (3,464,597 um2, 1.500) | run 013, signoff goals |
| setup WNS, slow corner, syn / ref / shift | 0 | run 013: -0.099 (4 endpoints) / +1.165 / +6.458 ns; run 013b: +0.108 / +1.372 / +6.458 ns | runs 013 and 013b, signoff slack |
| hold WNS, every mode, fast corner | 0 | run 013: -0.003 ns (1 endpoint); run 013b: +0.053 ns (syn, ref), +0.045 ns (shift) | runs 013 and 013b, signoff slack |
| insertion delay, clk_syn and clk_ref | 2.7 ns | 2.413 and 2.405 ns (run 013b: 2.403 and 2.395) | runs 013 and 013b, `make check-clock-tree` |
| skew in each mode | 0.6 ns | 0.418 ns (run 013b: 0.408) | runs 013 and 013b, `make check-clock-tree` |
| clock-pin slew, typical corner | 150 ps | 114.62 ps at the worst of 9,238 pins, none over (run 012: 184.8 ps at 3 pins) | runs 013 and 013b, signoff clocks |
| port registers against the mean clock arrival | 500 ps | met (the clk_ref reset synchronizer listed as an offset) | runs 013 and 013b, signoff clocks |
| idle standard-cell power | 15% of the workload's | 8.4% (7.048 against 83.453 mW, typical corner) | run 013, `make check-power` |
| static IR drop | 3% per rail | 0.043% (VDD), 0.042% (VSS), sources at the chip's strap crossings | runs 013 and 013b, signoff ir |
| LVS | clean | pass (SRAMs as the kit's black boxes) | runs 013 and 013b, signoff lvs |
| DRC | clean | clean in both runs, the kit's main and extra rules (density not checked, SRAMs as black boxes) | runs 013 and 013b, signoff drc |
| antenna, router DRC | clean | clean, 0 router violations | runs 013 and 013b |
| whole sign-off run recorded | a row in runs/signoff.csv | 20 figures written; record passes against them (run again with `--only slack,power,record`) | run 013, `make signoff` |
| hand-off views against the layout | 5% or 20 ps; outline and pins equal | pass: worst 12.9 ps (prdata[9] clock to output, slow); outline and 174 pins equal | run 013, `make check-views` |
| TopMetal2 spacing (TM2.bR) | no pair closer than 5 um | pass: no TopMetal2 shape | run 013, `make check-topmetal2` |

Open items are listed in [signoff/pending](signoff/pending) and in the release section below. The SDC sets no
`set_max_transition -clock_path`, so the own clock-slew measurement that such a setting calls for is not part of
the own checks.

## Release

Release 1.0 is not made. Its rule: the commit on which one `make signoff` from a clean checkout, views included,
has run, with its outcome recorded in runs/ and matching this file. The candidate was commit 63efc9c (run 013),
and its sign-off failed on slack as above, so it is not released. The next release run is a clean checkout of
the commit that carries the two ECO rounds, through the same command:

    make signoff NUM_CORES=8 SIGNOFF_JOBS=14

It takes about four hours here (run 013: 3 h 57 min). Its views, from `make views`, are the GDS, the LEF abstract,
Liberty models for syn and ref at slow, typical and fast, the final netlist, SPEF for each corner, SDC for syn, ref
and shift, and the register description; the integration notes say how each is made and which check judged it.
Known weaknesses of the views: `write_timing_model` gives one clock-to-output value per arc, so the early clock to
output at the outputs is below the model's value by up to 478.5 ps at res_valid (slow corner, run 013); the models
carry no on-chip variation; shift has constraints only, no model; the LEF carries no antenna data.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with
OpenROAD and Yosys, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), and Python 3 with numpy and pytest.

## Test command

    make test

runs the reference model's tests, the register description check, and the unit benches. CI (`.ci/run`) runs
it, then `signoff run signoff/canakkale_pns.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with its checks, `signoff run --early` on the placed database, and the floorplan check.

## Own checks

`make signoff` runs these beside the sign-off, on the final views, and fails if any fails. Each one fails on the bad
input named in checks/checks.mk, and check-clock-tree fails on run 011's own database.

| target | what it checks |
|---|---|
| check-clock-tree | insertion from clk_syn and clk_ref to every register and memory clock pin (slow corner, late derate, extracted parasitics) and skew in syn, ref and shift |
| check-utilization | utilization as the specification counts it, keep-outs, pin sides, macro orientation, scan chains, the flow's routing-layer settings (routed layers, the outline and the grid's top layer are sign-off's) |
| check-scan | a shift through every chain of the final netlist |
| check-fourstate | no unknown control output after reset (Icarus, four-state) |
| check-switch, check-switch-netlist | item 9 on the RTL and on the zero-delay final netlist |
| check-switch-timed | item 9 on the final netlist with delays at the slow and fast corners, against the same source's steady pulses |
| check-power | idle against workload standard-cell power from the two runs' activity on the final netlist, typical corner |
| check-views | each Liberty model against flat timing of the final layout at its corner and mode (5% or 20 ps), and the LEF's outline and pins against the GDS |
| check-topmetal2 | the kit's TM2.bR spacing on the final GDS (the block draws nothing on TopMetal2) |

## Hand-off views

`make views` writes the views for chip integration from the final database into build/views, and `make signoff`
builds and checks them: the GDS, a LEF abstract (signal pins, TopMetal1 supply pins, obstructions on Metal1 to
Metal5, nothing on TopMetal2), Liberty models for syn and ref at the slow, typical and fast corners (each written
with one corner loaded and without the port driver and load), the final Verilog netlist, SPEF for each corner as
sign-off extracts it, and the constraints of syn, ref and shift. The register description is
doc/canakkale_pns_registers.xml. How each view is made and used is in the integration notes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; the top is canakkale_pns |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and its tests |
| tests/ | unit benches, the register check, vector generator and vectors in tests/cases/ |
| checks/ | the project's own checks (see above) |
| flow/ | constraints and the flow's Tcl stages |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, register description |
| runs/ | run table and records, layout picture |

`build/` is a link into /var/cache in a working copy and is never committed. `make synth`, `make floorplan`,
`make pdn`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make views` and `make signoff` rebuild each
stage from the committed files, each from the database of the stage before. `make timing`, `make cts-trial`,
`make picture` and `make power-sources` report on a stage or regenerate the IR-drop sources in
signoff/canakkale_pns.toml.
