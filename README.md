# Canakkale-PNS

Canakkale-PNS is the reference-channel phase-noise subtractor of a cross-correlation phase-noise analyzer's
digitizer, built as one flat block in IHP SG13G2. Two ADC channels are mixed to I/Q, decimated by 16 in CIC
filters, turned into phase, unwrapped and decimated by 4 more. An adaptive loop aligns channel B to channel A
in fractional delay and gain. Once it has converged, the block streams the residual A minus aligned B and
accumulates Welch auto- and cross-spectra through a 512-point FFT over nine SRAMs. It runs at 115 MHz on
clk_syn or 100 MHz on clk_ref through a glitch-free mux, with an APB3 register file on pclk and eight scan
chains on scan_clk.

![routed design, run 014 (release 1.0)](runs/014-routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the register description in
[doc/canakkale_pns_registers.xml](doc/canakkale_pns_registers.xml). The integration notes are in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is signed off, and release 1.0 is made: commit 6a0aa3d. Run 014 ([runs/014-release.rst](runs/014-release.rst))
is a clean checkout of that commit taken through one `make signoff` (4 h 41 min, 16,839 s): synthesis, floorplan, grid, scan,
placement, the scripted clock tree, routing, antenna repair, two ECO rounds on the routed database, fill, GDS, the
hand-off views, the whole sign-off with `--record`, and every own check. Its verdict:

    SIGNOFF PASS canakkale_pns: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With `--record` the run writes its figures to runs/signoff.csv and does not compare them; a second run on the same
build with `--only slack,power,record` compared them and passed (5 of 5 figures within 2%). Every own check passed.
[signoff/pending](signoff/pending) is empty.

Run 013 (commit 63efc9c, one ECO round) had missed setup by 0.099 ns and hold by 0.003 ns; the second ECO round
(commit 4c64668) closed both, first on a copy of run 013's database (run 013b) and then in run 014, whose final
database is the same file as run 013b's.

The RTL was frozen at run 010 and changed twice since, each change for a reason from a report (copies of the split
select, run 011's setup miss) or a test (the loop settings' reset values, item 9). The figures below come from run
014 (commit 6a0aa3d, release 1.0) unless the table names another run.

| target | limit | measured | run |
|---|---|---|---|
| segment period (bench_segment_cycles) | 16,384 cycles | 16,384 | run 014, signoff bench |
| testbench runs, RTL | all pass | 12 of 12 | run 014, signoff bench |
| testbench runs, synthesized and final netlists | all pass | 24 of 24, each from four initial states | run 014, signoff gatesim |
| mutants | 26 of 30, 14 of 20 control | 30 of 30 caught (one proved equivalent), 20 of 20 control, no survivor | run 014, signoff mutants |
| line and branch coverage | 90% | 99.3% of lines, 98.3% of branches | run 014, signoff coverage |
| equivalence with the synthesized netlist | proven | pass (scan_en = 0) | run 014, signoff equiv |
| final netlist against the RTL | proven | pass, 385 of 29,917 points on random runs | run 014, signoff rtl |
| crossings | every crossing listed and of its scheme | pass | run 014, signoff crossings |
| item 9: shortest mux-output pulse, RTL and zero-delay final netlist | 4.348 ns | 4.348 ns in both runs on the RTL and on the zero-delay final netlist | run 014, `make check-switch`, `make check-switch-netlist` |
| item 9 with delays: pulses around a switch against the source's steady pulses, slow and fast | none shorter | none shorter (steady low phase of clk_syn 4.239 ns slow, 4.305 ns fast) | run 014, `make check-switch-timed` |
| item 9: reconvergence after a switch | 512 decimated samples | 243 at most with the workload's loop settings, 252 with their reset values | run 014, `make check-switch` (both runs) |
| four-state reset simulation | no unknown control output | pass, 0 unknown in 10,415 samples | run 014, `make check-fourstate` |
| scan flush through every chain, final netlist | all 8 chains | 9,229 of 9,229 scan flops | run 014, `make check-scan` |
| logic cells at synthesis | 31,500 planned, 94,500 ceiling | 71,289 | run 014, signoff size |
| utilization | 53% | 53.12% (58.93% with the flow's buffers and ties) | run 014, `make check-utilization` |
| die | 3:2, at most 3,470,000 um2 | 2,280.00 x 1,519.56 um (3,464,597 um2, 1.500) | run 014, signoff goals |
| setup WNS, slow corner, syn / ref / shift | 0 | +0.108 / +1.372 / +6.458 ns (run 013, one ECO round: -0.099 ns in syn) | run 014, signoff slack |
| hold WNS, every mode, fast corner | 0 | +0.053 ns (syn, ref), +0.045 ns (shift) (run 013: -0.003 ns) | run 014, signoff slack |
| insertion delay, clk_syn and clk_ref | 2.7 ns | 2.403 and 2.395 ns | run 014, `make check-clock-tree` |
| skew in each mode | 0.6 ns | 0.408 ns | run 014, `make check-clock-tree` |
| clock-pin slew, typical corner | 150 ps | 114.62 ps at the worst of 9,238 pins, none over (run 012: 184.8 ps at 3 pins) | run 014, signoff clocks |
| port registers against the mean clock arrival | 500 ps | met, worst 0.168 ns (the clk_ref reset synchronizer listed as an offset) | run 014, signoff clocks |
| idle standard-cell power | 15% of the workload's | 8.4% (7.048 against 83.458 mW, typical corner) | run 014, `make check-power` |
| static IR drop | 3% per rail | 0.043% (VDD), 0.042% (VSS), sources at the chip's strap crossings | run 014, signoff ir |
| LVS | clean | pass (SRAMs as the kit's black boxes) | run 014, signoff lvs |
| DRC | clean | clean, the kit's main and extra rules (862 rules; density not checked, SRAMs as black boxes) | run 014, signoff drc |
| antenna, router DRC | clean | clean, 0 router violations | run 014, signoff antenna and routing |
| whole sign-off run recorded | a row in runs/signoff.csv | 20 figures written; record passes against them, 5 of 5 (run again with `--only slack,power,record`) | run 014, `make signoff` |
| hand-off views against the layout | 5% or 20 ps; outline and pins equal | pass: worst 12.9 ps (prdata[9] clock to output, slow); outline and 174 pins equal | run 014, `make check-views` |
| TopMetal2 spacing (TM2.bR) | no pair closer than 5 um | pass: no TopMetal2 shape | run 014, `make check-topmetal2` |

Open items are listed in [signoff/pending](signoff/pending) and in the release section below. The SDC sets no
`set_max_transition -clock_path`, so the own clock-slew measurement that such a setting calls for is not part of
the own checks.

## Release

**Release 1.0 is commit 6a0aa3d.** Its rule: the commit on which one `make signoff` from a clean checkout, views
included, has run, with its outcome recorded in runs/ and matching this file. Run 014
([runs/014-release.rst](runs/014-release.rst)) cloned 6a0aa3d into an empty folder, linked `build/` to an empty
folder and ran

    make signoff NUM_CORES=8 SIGNOFF_JOBS=14

in 4 h 41 min (16,839 s) (every stage at 8 threads, sign-off at 14 jobs). Verdict: SIGNOFF PASS; every own check passed; the
record run that followed passed. Later commits change only documents and run records.

Figures of the release (run 014): setup +0.108 / +1.372 / +6.458 ns in syn / ref / shift at the slow corner; hold
+0.053 ns (syn, ref) and +0.045 ns (shift) at the fast corner; insertion 2.403 ns (clk_syn) and 2.395 ns (clk_ref), skew 0.408 ns in every mode
(limits 2.7 and 0.6 ns); clock-pin slew 114.62 ps at the worst of 9,238 pins at the typical corner (limit 150 ps); idle standard-cell power
8.4% of the workload's (limit 15%); static IR drop 0.043% (VDD) and 0.042% (VSS) against 3% per rail; DRC (main and extra rules), LVS, antenna and routing
clean; utilization 53.12%; die 2,280.00 x 1,519.56 um.

Hand-off views, from `make views` inside run 014 (build/views of that run; `make views` on a checkout of 6a0aa3d
rebuilds them), each with the check that judged it:

| view | judged by |
|---|---|
| GDS (`canakkale_pns.gds`) | sign-off drc, lvs, antenna, routing; `make check-topmetal2` (no TopMetal2 shape); `make check-views` (the LEF's outline and 174 pins against it) |
| LEF abstract (`canakkale_pns.lef`) | `make check-views`: outline, pins, TopMetal1 supply pins and Metal1 to Metal5 obstructions against the GDS, nothing on TopMetal2 |
| Liberty, syn and ref at slow, typical, fast (six files) | `make check-views`: every arc against flat timing of the final netlist, SPEF and SDC at its corner and mode, within 5% or 20 ps (worst 12.9 ps, prdata[9] clock to output, slow) |
| final netlist (`canakkale_pns.v`) | read by check-views' flat timing; the same netlist is judged by sign-off rtl, gatesim and lvs and by check-scan, check-switch-netlist, check-switch-timed and check-power |
| SPEF, slow, typical, fast | read by check-views' flat timing; the same extraction as sign-off's (integration notes) |
| SDC, syn and ref | read by check-views' flat timing |
| SDC, shift | `make check-views` reads it with the final netlist and slow SPEF in flat timing and fails on an error or an object not found; there is no shift model to compare (sign-off's sdc and constrained checks judge the flow's SDC it comes from) |
| register description (doc/canakkale_pns_registers.xml) | `make check-registers` in `make test` |

Pending rows that stand with the release: none ([signoff/pending](signoff/pending) is empty).

`make signoff` runs `signoff run --record`, not `signoff run --release`. By the tool's help, `--release` differs
in that nothing may be open, release-only faults and extra benches are handled apart, and on a design of over
10,000 cells it leaves out the kit's extra DRC rules. This configuration lists no fault and no extra bench, and the
pending list is empty; run 014 checked the extra DRC rules too. `signoff run --release` itself was not run.

Known weaknesses of the views: `write_timing_model` gives one clock-to-output value per arc, so the early clock to
output at the outputs is below the model's value by up to 478.5 ps at res_valid (syn, slow corner, run 014); the
models carry no on-chip variation; shift has constraints only, no model; the LEF carries no antenna data. The own
checks write their scratch files to the fixed folder /var/cache/pns_checks, not under build/, so two checkouts
running them at once on one machine share it. Other open items are in the integration notes (Open items).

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
| check-views | each Liberty model against flat timing of the final layout at its corner and mode (5% or 20 ps), and the LEF's outline and pins against the GDS and its antenna figures against the final netlist |
| check-topmetal2 | the kit's TM2.bR spacing on the final GDS (the block draws nothing on TopMetal2) |

## Hand-off views

`make views` writes the views for chip integration from the final database into build/views, and `make signoff`
builds and checks them: the GDS, a LEF abstract (signal pins with antenna figures, TopMetal1 supply pins, obstructions on Metal1 to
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
