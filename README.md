# Canakkale-PNS

Canakkale-PNS is the reference-channel phase-noise subtractor of a cross-correlation phase-noise analyzer's
digitizer, built as one flat block in IHP SG13G2. Two ADC channels are mixed to I/Q, decimated by 16 in CIC
filters, turned into phase, unwrapped and decimated by 4 more. An adaptive loop aligns channel B to channel A
in fractional delay and gain. Once it has converged, the block streams the residual A minus aligned B and
accumulates Welch auto- and cross-spectra through a 512-point FFT over nine SRAMs. It runs at 115 MHz on
clk_syn or 100 MHz on clk_ref through a glitch-free mux, with an APB3 register file on pclk and eight scan
chains on scan_clk. A 125 MHz speed grade (canakkale_pns_125, clk_syn at 8.000 ns) is built from the same RTL with
the define CANAKKALE_PNS_125, on release 1.1's outline and pins; it is release 1.2. Release 1.3 corrects six faults
of the released RTL, and makes memory accesses wait for the field crossing, in both configurations; each is laid out
anew from the patched RTL on release 1.1's outline and pins (canakkale_pns_r13 and canakkale_pns_125_r13).

![routed design of releases 1.0 and 1.1, coloured by unit as the legend gives](runs/014-routed.png)

The routed layout above is the final database of release 1.0 (run 014), which release 1.1 (run 015) rebuilt to
the same file. Each unit's cells have the colour that the legend gives, the nine SRAMs are dark grey, and the
clock tree and the flow's repair cells are light grey.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the register description in
[doc/canakkale_pns_registers.xml](doc/canakkale_pns_registers.xml). The integration notes, with the hand-off
views, are in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Runs, the own checks and the repository layout are described in
[runs/](runs/README.rst).

## Targets and results

### 115 MHz design (canakkale_pns, release 1.1)

| target | limit | measured | run |
|---|---|---|---|
| segment period (bench_segment_cycles) | 16,384 cycles | 16,384 | run 015, signoff bench |
| testbench runs, RTL | all pass | 12 of 12 | run 015, signoff bench |
| testbench runs, synthesized and final netlists | all pass | 24 of 24, each from four initial states | run 015, signoff gatesim |
| mutants | 26 of 30, 14 of 20 control | 30 of 30 caught (one proved equivalent), 20 of 20 control, no survivor | run 015, signoff mutants |
| line and branch coverage | 90% | 99.3% of lines, 98.3% of branches | run 015, signoff coverage |
| equivalence with the synthesized netlist | proven | pass (scan_en = 0) | run 015, signoff equiv |
| final netlist against the RTL | proven | pass, 385 of 29,917 points on random runs | run 015, signoff rtl |
| crossings | every crossing listed and of its scheme | pass | run 015, signoff crossings |
| item 9: shortest mux-output pulse, RTL and zero-delay final netlist | 4.348 ns | 4.348 ns in both runs on the RTL and on the zero-delay final netlist | run 015, `make check-switch`, `make check-switch-netlist` |
| item 9 with delays: pulses around a switch against the source's steady pulses, slow and fast | none shorter | none shorter (steady low phase of clk_syn 4.239 ns slow, 4.305 ns fast) | run 015, `make check-switch-timed` |
| item 9: reconvergence after a switch | 512 decimated samples | 243 at most with the workload's loop settings, 252 with their reset values | run 015, `make check-switch` (both runs) |
| four-state reset simulation | no unknown control output | pass, 0 unknown in 10,415 samples | run 015, `make check-fourstate` |
| scan flush through every chain, final netlist | all 8 chains | 9,229 of 9,229 scan flops | run 015, `make check-scan` |
| logic cells at synthesis | 31,500 planned, 94,500 ceiling | 71,289 | run 015, signoff size |
| utilization | 53% | 53.12% (58.93% with the flow's buffers and ties) | run 015, `make check-utilization` |
| die | 3:2, at most 3,470,000 um2 | 2,280.00 x 1,519.56 um (3,464,597 um2, 1.500) | run 015, signoff goals |
| setup WNS, slow corner, syn / ref / shift | 0 | +0.108 / +1.372 / +6.458 ns | run 015, signoff slack |
| hold WNS, every mode, fast corner | 0 | +0.053 ns (syn, ref), +0.045 ns (shift) | run 015, signoff slack |
| insertion delay, clk_syn and clk_ref | 2.7 ns | 2.403 and 2.395 ns | run 015, `make check-clock-tree` |
| skew in each mode | 0.6 ns | 0.408 ns | run 015, `make check-clock-tree` |
| clock-pin slew, typical corner | 150 ps | 114.62 ps at the worst of 9,238 pins, none over | run 015, signoff clocks |
| port registers against the mean clock arrival | 500 ps | met, worst 0.168 ns (the clk_ref reset synchronizer listed as an offset) | run 015, signoff clocks |
| idle standard-cell power | 15% of the workload's | 8.4% (7.048 against 83.458 mW, typical corner) | run 015, `make check-power` |
| static IR drop | 3% per rail | 0.043% (VDD), 0.042% (VSS), sources at the chip's strap crossings | run 015, signoff ir |
| LVS | clean | pass (SRAMs as the kit's black boxes) | run 015, signoff lvs |
| DRC | clean | clean, the kit's main and extra rules (862 rules; density not checked, SRAMs as black boxes) | run 015, signoff drc |
| antenna, router DRC | clean | clean, 0 router violations | run 015, signoff antenna and routing |
| whole sign-off run recorded, and the release bars | a row in runs/signoff.csv; SIGNOFF PASS under `--release` | 20 figures written, equal to run 014's; `signoff run --release` on the same build: SIGNOFF PASS, 30 passed, record 22 of 22 | run 015, `make release` |
| hand-off timing models against the layout, late arcs against late and early arcs against early timing | 5% or 20 ps | pass: both models of all six pairs within 0.1 ps of derated flat timing; the chip-level session's arrivals within 3.7 ps | run 015, `make check-views` |
| LEF against the layout | outline, pins and antenna figures equal | pass: outline and 174 pins equal the GDS; 93 gate and 78 diffusion figures equal the final netlist's | run 015, `make check-views` |
| TopMetal2 spacing (TM2.bR) | no pair closer than 5 um | pass: no TopMetal2 shape | run 015, `make check-topmetal2` |

### 125 MHz grade (canakkale_pns_125, release 1.2)

Release 1.2 is commit b00029e. Run 024, a clean checkout of it through `make GRADE=125 release`, said SIGNOFF PASS
in the whole sign-off run (30 passed) and in `signoff run --release` (31 passed, record 23 of 23), and every own check
passed (see Releases). Its final layout is run 022's (the same final DEF and netlist), and every figure that run 024
measured equals run 022's; rows that name run 024 were measured there, rows that name an earlier run were not
part of the release run.

| target | limit | measured | run |
|---|---|---|---|
| timing session of release 1.1's layout at 8.000 ns, syn, slow | (starting point) | -0.568 ns, TNS -17.66 ns, 77 endpoints in seven classes | run 016 |
| the same classes on the grade's routed layout before ECO | (measure) | every class above +0.3 ns; WNS -0.064 ns at one clock-gate enable | run 022 |
| 115 MHz configuration against release 1.1 | netlist byte for byte, stage files unchanged | 40 of 40 equal | run 020, `make check-release-inputs`; CI rehearsal 4 (run 022); run 024's drop-in floorplan |
| segment period (bench_segment_cycles) | 16,384 cycles | 16,384 | run 024, signoff bench and goals |
| testbench runs, RTL (the locked testbench) | all pass | 12 of 12 | run 024, signoff bench |
| gate-level simulation of the final netlist | sign-off gatesim | 24 of 24 items pass | run 024, signoff gatesim |
| mutants | 26 of 30, 14 of 20 control | 100% (30 of 30) and 95% (19 of 20; survivor 107, a read issued under a segment write, is caught by the proof and the engine bench) | run 024, signoff mutants |
| line and branch coverage | 90% | 99.17% of lines, 98.25% of branches | run 024, signoff coverage |
| segment buffer's two-cycle read | proof or assertion | proved (abc pdr), fails on three bad inputs | `make test-segment-read` |
| accumulator: no write on a read slot | assertion at 2 and 4 multipliers | holds at 2, 3 and 4 multipliers, fails on its bad input | `make test-accumulate` |
| butterfly write-back after the operand read | 8 cycles | 8 at 2 and 4 multipliers, fails on its bad input | `make test-butterfly` |
| setup WNS, slow corner, OCV | 0 | +0.151 ns (syn), +1.394 ns (ref), +5.745 ns (shift) | run 024, signoff slack |
| hold WNS, fast corner | 0 | +0.047 ns (syn, ref), +0.043 ns (shift) | run 024, signoff slack |
| clock-pin slew, typical | 150 ps | 136.7 ps, 0 of 10,008 pins over | run 024, signoff clocks |
| port budgets (skew of port registers) | 0.5 ns (clk_syn, clk_ref), 0.6 ns (pclk), 1.2 ns (scan_clk) | 0.128, 0.128, 0.032 and 0.126 ns at slow | run 024, signoff clocks |
| IR drop per rail | 3% | VSS 0.050%, VDD 0.043% | run 024, signoff ir |
| DRC, LVS, antenna | clean | 862 KLayout rules clean; 220,472 instances, 91,460 nets, 174 ports matched; 0 antenna nets | run 024, signoff drc, lvs, antenna |
| routing | Metal1 to Metal5, no open or short | 0 violations, 0 nets above Metal5; no global-route overflow | run 024, signoff routing |
| die and aspect | at most 3,470,000 um2, 3:2 | 3,464,600 um2 (2,280.00 x 1,519.56 um), 1.5004 | run 024, signoff goals |
| outline and pins (drop-in) | release 1.1's die, core, pins and pin order | equal: sign-off frozen (pins, pin_order, outline) passes on the final database; fails on a moved pin | run 024, signoff frozen; run 020, `make GRADE=125 check-drop-in` (the moved pin) |
| utilization on the fixed outline | reported | 54.63% counted, 60.76% with the flow's buffers and ties (final database; CORE_UTILIZATION 0.546) | run 024, `make GRADE=125 check-utilization` |
| item 9: shortest mux-output pulse, RTL | 4.000 ns | 4.000 ns in both runs | run 024, `make GRADE=125 check-switch` |
| item 9: reconvergence after a switch | 512 decimated samples | 243 at most with the workload's loop settings, 252 with their reset values | run 024, `make GRADE=125 check-switch` |
| item 9 on the zero-delay final netlist | 4.000 ns | 4.000 ns in both runs | run 024, `make GRADE=125 check-switch-netlist` |
| item 9 with delays, slow and fast | none shorter than the source's steady pulses | none shorter (steady low phase of clk_syn 3.891 ns slow, 3.956 ns fast; duty distortion +0.115 and +0.046 ns from STA) | run 024, `make GRADE=125 check-switch-timed` |
| insertion delay, clk_syn and clk_ref | 2.7 ns | 2.564 and 2.551 ns | run 024, `make GRADE=125 check-clock-tree` |
| skew in each mode | 0.6 ns | 0.579 ns in syn, ref and over every tree in shift | run 024, `make GRADE=125 check-clock-tree` |
| scan flush through every chain, final netlist | all 8 chains | 9,999 of 9,999 scan flops | run 024, `make GRADE=125 check-scan` |
| four-state reset simulation | no unknown control output | pass, 0 unknown in 10,415 samples | run 024, `make GRADE=125 check-fourstate` |
| idle standard-cell power | 15% of the workload's | 8.0% (7.481 against 93.977 mW, typical corner) | run 024, `make GRADE=125 check-power` |
| TopMetal2 spacing (TM2.bR) | no pair closer than 5 um | pass: no TopMetal2 shape | run 024, `make GRADE=125 check-topmetal2` |
| views against flat timing and the layout | 5% or 20 ps; LEF equal to the GDS and netlist | worst 0.1 ps over 12 models, chip-level arrivals within 3.7 ps; outline and 174 pins equal, 93 gate and 77 diffusion antenna figures equal | run 024, `make GRADE=125 check-views` |

### Release 1.3 (canakkale_pns_r13 and canakkale_pns_125_r13)

Release 1.3's configurations take the patched RTL as their design, the locked limits of their configuration and
release 1.1's outline and pins. Figures are from runs 029 (115 MHz) and 030 (grade), working builds in which
release 1.3's flow ran with the files of commit 72d1b39 (its stages up to the ECO stage before `make r13-final`
existed, with the same commands, see the run records) and `make signoff` ran on the result; they are not a release
run.

![routed design of release 1.3 at 115 MHz, coloured by unit as the legend gives](runs/029-routed.png)

| target | limit | 115 MHz (run 029) | grade (run 030) | check |
|---|---|---|---|---|
| sign-off of the configuration | SIGNOFF PASS | SIGNOFF PASS canakkale_pns_r13: 31 passed; not applicable: rebuilt, levels, record (drc, faults and mutants among the 31); every own check passed | SIGNOFF PASS canakkale_pns_125_r13: 31 passed; not applicable: rebuilt, levels, record; every own check passed | `make signoff` |
| faults: each fix taken out of the patched copy | caught | 7 of 7: the two testbench faults fail design_review on their cases, the crossings fault fails reset/u_cdc_access.cancel_q, the four unit faults print their failing case | 7 of 7, as at 115 MHz (alignment_widths_wrap prints its 125 MHz case) | signoff faults |
| review cases on the released / patched RTL | each fails / each passes | unit and testbench cases fail with their own messages / all pass (run 028) | (both grades' cases in the same runs) | `make check-review-cases` |
| review testbench cases on release 1.3's final netlist | pass | stop_in_commit and restart_in_pass pass | stop_in_commit and restart_in_pass pass | `make check-review-netlists` |
| die, pins and pin order | release 1.1's | 2,280.00 x 1,519.56 um; frozen pins, pin order and outline pass against release 1.1's floorplan | the same | signoff frozen |
| bench, gatesim, coverage, mutants | all pass, 90%, 26 of 30 and 14 of 20 | 18 of 18, 24 of 24, 98.98% / 98.16%, 30 of 30 and 18 of 20 (survivors 90 and 96, both equivalent, see Status) | 18 of 18, 24 of 24, 99.17% / 98.27%, 30 of 30 and 18 of 20 (survivors 90 and 96) | signoff function |
| equivalence with the synthesized netlist, final netlist against the RTL | proven | pass (6 of 6), pass (7 of 7) | pass (6 of 6), pass (7 of 7) | signoff equiv, rtl |
| crossings, the cancel's entry with its destinations among them | every crossing listed and of its scheme | pass (13 of 13) | pass (13 of 13) | signoff crossings |
| setup WNS at slow, syn / ref / shift | 0 | +0.172 / +1.387 / +6.391 ns | +0.242 / +1.436 / +5.747 ns | signoff slack |
| hold WNS at fast, syn and ref / shift | 0 | +0.051 / +0.051 ns | +0.050 / +0.050 ns | signoff slack |
| clock-pin slew at typical, port registers | 150 ps, 500 ps | 100.28 ps at the worst of 9,241 pins; 0.140 ns (clk_syn), 0.037 ns (pclk) | 105.21 ps, 0 of 10,014 pins over; 0.136 ns (clk_syn), 0.050 ns (pclk) | signoff clocks |
| DRC, LVS, antenna, routing on Metal1 to Metal5 | clean | DRC 862 KLayout rules clean (3 of 3), LVS 14 of 14, antenna and routing pass (0 router violations) | DRC 862 rules clean (3 of 3), LVS 14 of 14, antenna and routing pass (0 router violations) | signoff drc, lvs, antenna, routing |
| static IR drop | 3% | 0.0425% on each rail | 0.056% (VSS), 0.044% (VDD) | signoff ir |
| insertion, clk_syn and clk_ref; skew in each mode | 2.7 ns, 0.6 ns | 2.612 and 2.599 ns; 0.537 ns in syn, ref and over every tree in shift | 2.592 and 2.579 ns; 0.544 ns | `make check-clock-tree` |
| idle standard-cell power | 15% of the workload's | 8.5% (7.077 against 83.379 mW, typical corner) | 8.0% (7.480 against 93.952 mW) | `make check-power` |
| scan flush, four-state reset | all chains; no unknown | 9,232 of 9,232 flops; 0 unknown in 10,415 samples | 10,005 of 10,005 flops; 0 unknown | `make check-scan`, `make check-fourstate` |
| utilization on the fixed outline | reported | 53.07% counted, 58.90% with the flow's buffers and ties (CORE_UTILIZATION 0.530) | 54.63%, 60.84% (0.546) | `make check-utilization` |
| item 9: shortest mux-output pulse, RTL and zero-delay final netlist | 4.348 ns (4.000 ns at the grade) | 4.348 ns in both runs and on the netlist | 4.000 ns in both runs and on the netlist | `make check-switch`, `make check-switch-netlist` |
| item 9: reconvergence after a switch | 512 decimated samples | 243 at most with the workload's loop settings, 252 with their reset values | 243 and 252 | `make check-switch` |
| item 9 with delays, slow and fast | none shorter than the source's steady pulses | none shorter (steady low phase of clk_syn 4.238 ns slow, 4.304 ns fast) | none shorter (3.890 ns slow, 3.956 ns fast) | `make check-switch-timed` |
| hand-off views, TopMetal2 | as releases 1.1 and 1.2 | check-views pass (worst 0.1 ps over 12 models); LEF outline and 174 pins equal to the GDS, 93 gate and 78 diffusion antenna figures equal to the netlist; no TopMetal2 shape | check-views pass (worst 0.1 ps over 12 models); outline and 174 pins equal, 93 gate and 77 diffusion figures equal; no TopMetal2 shape | `make check-views`, `make check-topmetal2` |

## Status

### 115 MHz design

Closed, from commit ac81ea8 (release 1.1): the design is signed off in modes syn, ref and shift. Run 015, a clean
checkout of that commit through `make release`, said SIGNOFF PASS in the whole sign-off run and in
`signoff run --release`, and every own check passed. The figures above are run 015's, which equal release 1.0's
(run 014) because the final database is the same file. Its open items stand in [tb/pending](tb/pending), the
project's one list of open items, which has no row for it.

Open, none of them a miss of a limit (details in the integration notes, Open items):

- DRC and LVS read the SRAMs as the kit's black boxes, and density is not checked. Sign-off's clock-pin slew check
  does not count the SRAMs' clock pins, which the ECO stage holds under 0.185 ns at the slow corner.
- The timing models carry the block's derate and no other on-chip variation, take the load slope of clock to
  output from the output buffer, and keep write_timing_model's value without derates on the hold arcs that the
  constraints false-path (scan_in[4] to scan_in[7] in syn). Shift has constraints and no model.
- The LEF's antenna figures and their check read the kit's cell LEFs the same way.
- The select `tag_swap` is met by the flow's repair, not by structure, and the global-route setup estimate does
  not correlate with the extracted figure.
- The reference model's test at a small fluctuation level with the loop settings' reset values stays an expected
  failure, listed as a miss.
- CI takes about 20 minutes, most of it the flow through placement (`repair_design` alone about 445 s). Scan
  stitching looks up each clock net's driver again for every run (about 140 s of placement); a version that
  looks it up once gave the same chains but is not taken, because release 1.1 keeps the stage scripts of 1.0.
- The SDC sets no `set_max_transition -clock_path`, so the own clock-slew measurement that such a setting calls
  for is not part of the own checks.

### 125 MHz grade

Closed, from commit b00029e (release 1.2): the grade is signed off in modes syn, ref and shift. Run 024, a clean
checkout of that commit through `make GRADE=125 release NUM_CORES=8 SIGNOFF_JOBS=14`, said `SIGNOFF PASS
canakkale_pns_125: 30 passed; not applicable: rebuilt, levels, faults, record` in the whole sign-off run and
`SIGNOFF PASS canakkale_pns_125: 31 passed; not applicable: rebuilt, levels, faults` in `signoff run --release`
(lock 3 of 3, frozen 3 of 3, record 23 of 23), and every own check passed, in 16,416 s. Its open items stand in
[tb/pending](tb/pending), the project's one list of open items, which has no row. Run 023, the first release run
(commit 2a37480), failed sign-off's frozen check on a wrongly built 115 MHz floorplan; commit 48a8382 fixed the
rule that builds it, and run 024 is the release run from a commit with that fix.

Done on main: the timing session of release 1.1's layout at 8.000 ns (run 016), structural fixes for each of its
seven failing classes behind the top's SPEED_GRADE (runs 017, 018 and 021, and the specification's section on the
grade), the unit benches and the proof that cover them, the fixed outline and the drop-in check, the grade's
generated constraints, the own checks with the grade's periods, the grade's ECO stage (`flow/eco_125.mk`), the
drop-in floorplan's rule (`make GRADE=125 drop-in-start`), runs 020, 022 and 023, and the release run 024.

Known weaknesses of the grade:

- The grade's version of each changed process stands beside the released one in a generate block, because the
  released lines must keep their source positions for the 115 MHz netlist to stay byte for byte release 1.1's.
  A fix to such a process must be made in both.
- The grade's ECO stage adds options to the setup repair of release 1.1's `eco.tcl` by renaming OpenROAD's
  `repair_timing` command and wrapping it (`flow/scripts/eco_125.tcl`), because `eco.tcl` is held unchanged for the
  115 MHz design. An OpenROAD whose `repair_timing` is not a renamable command breaks the stage.
- Skew is 0.579 ns in every mode against the 0.6 ns limit, 21 ps of margin (run 022; run 020 had 0.447 ns). The
  latest sinks are u_bank1_ram's clock pins and its read register, behind the tree's branch
  clkbuf_engine_0_1_4_5 and its far buffer. Read with `flow/scripts/clock_report.tcl` on run 022's databases and
  the ECO stage's slow extractions, that branch put them at 2.720 ns before the ECO (insertion over the 2.7 ns
  limit, skew 0.714 ns; wires of 0.108 and 0.099 ns into the two buffers), and the ECO's upsizing of
  clkbuf_engine_0_1_4_5 to sg13g2_buf_16 took them to 2.633 ns (skew 0.598 ns; 0.579 ns on the final
  extraction). The ECO lowers skew; the long branch to u_bank1_ram comes from the tree builder, and the layout
  passes the insertion limit only after the ECO.
- u_bank0_ram's clock pins read 0.244 ns at the slow corner after the ECO, above the ECO's own 0.185 ns; their
  leaf has no larger size. Sign-off's clock-pin slew check does not count the SRAMs' clock pins (as in release 1.1).
- Hold at fast has +0.047 ns in syn and +0.043 ns in shift (run 022); round 1 of the ECO ended at +0.012 ns, and
  round 2's hold repair raised it.
- The global-route estimate does not correlate with extraction at single endpoints (run 012; run 022: -0.27 ns at
  global route, -0.064 ns extracted after routing), so the grade is judged on the extracted routed database.
- The segment read register also samples DOUT on the first edge after a read, a value that is never used; no
  timed gate-level simulation has looked at it.
- The existing timed bad input `switch_timed_late_enable.pl` no longer fails check-switch-timed, because the gate's
  setup slack absorbs its 3 ns; it stays in as a listed miss, and `switch_timed_enable_high_phase.pl` fails at
  both grades.
- Control mutant 107 survives the locked top-level bench at the grade; the proof and the engine bench catch it.

### Release 1.3

Signed off in working builds, not released. Runs 029 (115 MHz) and 030 (grade) laid release 1.3 out anew from
the patched RTL, and `make signoff` on each said SIGNOFF PASS (31 passed; not applicable: rebuilt, levels, record),
with faults 7 of 7 and drc among the 31, beside every own check, which passed (figures above). No release run has
run yet (see Releases). Pending rows: none (tb/pending is empty).

Release 1.3 is the RTL of releases 1.1 and 1.2 with `eco/release_1_3.patch`, in both configurations: PR-1 to PR-4
and PR-7 to PR-9 of the design review. `rtl/`, `tb/` and the flow's scripts stay as they are, so that make rebuilds
the released layouts; make applies the patch to a copy (`make eco-source`, held to the frozen files without offsets
by `make check-eco-patch`) and lays each configuration out anew from it (`make r13-final`, `make GRADE=125
r13-final`, in `build/flow_r13` and `build/flow_r13_125`). The stages, settings and thread count are those of the
configuration's release, the floorplan is drawn on release 1.1's outline at both grades and checked against it, and
sign-off's frozen check holds the pins, pin order and outline of each final layout against release 1.1's 115 MHz
floorplan. After the flow's ECO stage, two closing rounds of the same ECO script run on the routed database
(`flow/scripts/eco_r13.tcl`): the first puts a delay cell in front of the clock tree's early leaves
(`flow/scripts/eco_clock_skew.tcl`), the second repairs hold in mode shift. The configurations are
`signoff/canakkale_pns_r13.toml` and `signoff/canakkale_pns_125_r13.toml`.

The patch is larger than an ECO on the released databases could carry: PR-7 removes the cancel's reset
synchronizer, two flops of a scan chain, and PR-8 and PR-9 add registers and change the next-state logic of the
alignment loop's multiplier operand and the segment writer's clamp, so an ECO would have had to add scan flops to
the chains and sinks to the frozen tree. The functional ECO of PR-1 to PR-4 alone on the released databases
(`eco/release_1_3.tcl`, `eco/release_1_3_fill.tcl`, `flow/scripts/eco_cone.py`, `eco_splice.py` and
`eco_picture.*`, runs 025 to 027) stays in the tree, outside the build and CI; it runs at commit ec0e09e, whose
patch it matches.

The three faults that the patch mends beside PR-1 to PR-4:

- PR-7: the access cancel (presetn or a time-out) cleared mem_request, pending and acknowledge of the memory
  crossing through a reset synchronizer, asynchronously to the core clock that the engine takes them in. The cancel
  now clears the request synchronizer alone; mem_request alone takes the request, pending follows it, and an access
  the engine has taken ends unanswered. The cancel's crossing entry in release 1.3's configurations names its
  destinations (the request synchronizer's two flops). `signoff run --only crossings` on the synthesized copy
  fails that item (`reset/u_cdc_access.cancel_q`) before the fix and passes after it (run 028), and crossings passed
  on both final layouts; the base configurations keep the entry without destinations, since the released RTL
  carries the fault.
- PR-8: a transfer that presetn cut after the register file had taken it was taken up again after the reset, so a
  CONTROL strobe could pulse twice. It now ends with PSLVERR after the reset and is not carried out again; a
  transfer whose setup cycle fell inside the reset is still taken up. The unit case (a clear and a window write cut
  2 to 10 ns into the access phase) reports a double clear at 5 to 8 ns before the fix, and the testbench's
  design_review run (cut_clear) fails on the missing PSLVERR; both pass after it.
- PR-9: align_loop wrapped yb to 26 bits and the Farrow sums v1 and v2 to 27 bits. They are now 27 and 28 bits,
  b_aligned and the segment writer's input 27, and the patched copy's reference model has no wraps. The unit case
  align_loop full scale (alternating B near full scale, gains near 4) fails against the corrected model on the RTL
  before the fix at both grades and passes after it.

Each fix of the patch has a fault of release 1.3's configurations, seven in all (residual_stale_word,
writer_pointer_cleared, good_run_counts_bad, access_before_field, cancel_clears_access, cut_transfer_repeated,
alignment_widths_wrap), each seen to fail its test. Mutant 96 (in dropped_q's clear, `!pending_q` stuck at 0)
survives and is equivalent, since dropped_q is set only while pending is high and pending falls only with
mem_done; mutant 90 (engine_memory_access's access_busy stuck at 0) survives and is equivalent too: access_busy
only holds the engine's clock gate open, and pending, which now falls only with mem_done, holds it open over every
step of an access.

Weaknesses, as they stand:

- PR-7's test before the fix is the crossings check on the synthesized copy, which has no scan yet, so that run
  also fails the shift mode's clock-mux items, which the final netlists pass. No simulation shows the fault or the
  fix, because zero-delay simulation orders the clear before or after the edge. mem_request still takes the
  request synchronizer's output, which the cancel clears asynchronously, as its first stage would; one register
  deciding is what the fix gives.
- PR-8's taken_q has no reset and is cleared while psel is low, so it is unknown until the first pclk edge with
  psel low. A presetn that falls within the setup window of the edge that starts the access phase can leave the
  transfer taken but unmarked, or marked but not taken; the unit case steps the fall 2 to 10 ns after the edge.
- PR-9's widths rest on bounds over the 24-bit input range that are reasoned, not proved: v1 and v2 reach
  12 x 2^23, y 1.25 x 2^23 and yb five times 2^23. The full-scale case exercises them at both grades.
- The testbench cases run on the netlists with zero-delay models written from the kit's Liberty, since Verilator
  hangs on the kit's flip-flop primitives in this bench and Icarus does not compile the locked bench. Release 1.3's
  sign-off runs them on its own final netlists (`make check-review-netlists`); their failure on the released final
  netlists (`make check-review-released`, which needs the base flows' final databases) was last run in runs 025 and
  026, before cut_clear existed.
- PR-1's case searches the stop's timing at zero delay, on the pclk grid and a fixed crossing latency; the path
  through presetn alone is reasoned, not simulated. PR-2's case covers one pass, base 1, one restart by
  CONTROL.restart; a rise of run and the end of a handover are not simulated. PR-4 has a unit case only, whose
  core-side order check never fails on the released RTL (no reversed order at the specified clocks), and after
  presetn only the busy crossing is reached.
- In Verilator the first failure ends a run, so inside design_review a PR-1 failure hides PR-2; each case also
  has a run of its own in `tests/unit/run_review_cases.py`, outside the twelve runs of the locked bench.
- The errata's host workarounds and the bound of a switch's clock pause (about 4 cycles of the new source) are
  derived from the RTL and were not simulated. No test reads the first transfer after presetn or lets a timed-out
  memory write land when the clock returns.
- The flow's constraints define scan_clk only in mode shift, so the flow's repair rounds do not see hold between
  the trees that scan_clk alone joins; the shift round after them does. The skew edit works from the round's
  extraction with sign-off's rules and the own check reads the final extraction with the platform's rules; they
  differ by tens of ps (0.637 against 0.608 ns of skew before the edit at 115 MHz), and the edit's target of 0.55 ns
  leaves that margin.
- Release 1.1's and 1.2's open items stand.

## Releases

### Release 1.3 (both configurations laid out anew from the patched RTL)

Not made yet: no release run has run on a commit that builds release 1.3's layouts. Runs 029 and 030 are the
working builds whose sign-off the release run is to repeat. A release run is `make release SIGNOFF_ONCE=1` (115 MHz)
or `make GRADE=125 release SIGNOFF_ONCE=1` (grade) on a clean checkout with `build/` linked to an empty folder: it
builds release 1.1's 115 MHz floorplan for the frozen check (the 115 MHz base floorplan, or `make drop-in-start`
at the grade), synthesizes the patched copy and runs release 1.3's flow with its closing rounds at 8 threads (about
2 h 30 min in runs 029 and 030, side by side), then sign-off once with the release bars beside every own check
(about 70 min each in those runs), and the checksums of the final database, GDS, netlist and views. The earlier release attempt of the ECO of PR-1 to PR-4 alone (run 027, commit b9cf583) is not a
release, and that ECO is not part of release 1.3.

### Release 1.2 (125 MHz grade)

**Release 1.2 is commit b00029e.** It adds the 125 MHz speed grade canakkale_pns_125 beside release 1.1, which
stays released and buildable from main (`make release`; CI holds its netlist and stage files to release 1.1's). The
grade is built from the same RTL with the define CANAKKALE_PNS_125, the grade's generated constraints (clk_syn at
8.000 ns), release 1.1's outline, pins and pin order, and the grade's ECO stage (`flow/eco_125.mk`); runs 016 to
022 and the specification's section on the grade record what it changes.

Run 024 ([runs/024-release-1.2.rst](runs/024-release-1.2.rst)) cloned b00029e beside the project's checkout,
linked `build/` to an empty folder and ran

    make GRADE=125 release NUM_CORES=8 SIGNOFF_JOBS=14

in 4 h 34 min (16,416 s; `make GRADE=125 signoff` 14,793 s, `signoff run --release` 1,623 s), exit 0. Verdicts:

    make GRADE=125 signoff:  SIGNOFF PASS canakkale_pns_125: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run --release:   SIGNOFF PASS canakkale_pns_125: 31 passed; not applicable: rebuilt, levels, faults

and every own check passed. Checksums (MD5, from `build/release_125/checksums.txt`; every view's is in the run
record): final database 01169c138e9683f76c5dc5a326ab1ae7, netlist 963a7532e726dd874dfd00f5fa24b7fe, GDS
215571b02806b063df28efa3bf965f1e (a539c955f9a64b6e76f7d72732c88579 with its stream dates set to zero), LEF
587717ca12c36a0986dab6ce3656e5a9. The netlist, the zero-dated GDS, the LEF, the twelve Liberty models and the
SDC files are the same files as runs 022 and 023; the final database's checksum differs from run 023's, while the
DEF written from it (`6_final.def`) is run 023's file.

The grade's views (`build/views_125`, `make GRADE=125 views`) have release 1.1's names and checks: GDS, LEF with
antenna figures, late and early Liberty models for syn and ref at slow, typical and fast, netlist, SPEF for each
corner, SDC for syn, ref and shift, and the register description, which is release 1.1's. check-views passed on
them in run 024. What differs from the 115 MHz views, and which views a chip takes for which grade, is in the
integration notes.

Run 023 ([runs/023-release-attempt.rst](runs/023-release-attempt.rst)), the first release run of the grade, on a
clean clone of commit 2a37480, is not a release: sign-off's frozen check failed (`SIGNOFF FAIL canakkale_pns_125
(not signed off): 28 passed; failed: frozen`), because the 115 MHz floorplan that the drop-in check compares with
was built by a sub-make that inherited the grade's VERILOG_DEFINES. Commit 48a8382 builds that floorplan without
the grade's exported variables and holds its netlist to release 1.1's; run 024's drop-in floorplan is release 1.1's
file (MD5 5fcc0072f9b6c4276c64b75a10f550b0). Run 023's lock check was not applicable because its clone stood where
sign-off finds no locked files; run 024's clone stood beside the project's checkout, and lock passed.

Pending rows that stand with release 1.2: none (tb/pending is empty). Later commits change only run records and
documents.

### Release 1.1

**Release 1.1 is commit ac81ea8.** It changes the hand-off views and the release run, not the design: RTL,
constraints and every stage up to the final database are those of release 1.0, and run 015 rebuilt the final
database and netlist as the same files as release 1.0's (MD5 5610431bc8c2ce02e71049ed7a67221c and dedf193e2c07e57d499ae47c1c493bb7, and the GDS equal with its stream dates set to zero). What changed:

- The Liberty models come in pairs, a late model (`_max.lib`) and an early model (`_min.lib`) for each mode and
  corner, read as the chip's max and min libraries. Both carry the block's 5% derate. Release 1.0's single models
  gave the late clock to output for both sides, without derates.
- Every signal pin of the LEF carries ANTENNAGATEAREA and ANTENNADIFFAREA on its own layer.
- check-views judges late arcs against late timing and early arcs against early timing, reads each pair in a
  chip-level session, and compares the LEF's antenna figures with the final netlist.
- `make release` runs `make signoff` and then `signoff run --release` on its build, and gives the checksums of the
  final database, GDS, netlist and views. The own checks keep their scratch files under `build/checks`.

Run 015 ([runs/015-release.rst](runs/015-release.rst)) cloned ac81ea8 into an empty folder, linked `build/` to
an empty folder and ran

    make release NUM_CORES=8 SIGNOFF_JOBS=14

in 5 h 43 min (20,573 s) (`make signoff` 5 h 13 min, `signoff run --release` 30 min). Verdicts:

    make signoff:           SIGNOFF PASS canakkale_pns: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run --release:  SIGNOFF PASS canakkale_pns: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed. The run record lists the MD5 checksums of the final database, GDS, netlist and every
view.

| view | judged by | release 1.0's view under the same check | release 1.1 |
|---|---|---|---|
| GDS | sign-off drc, lvs, antenna, routing; `make check-topmetal2`; `make check-views` (outline and pins of the LEF) | the same layout | pass, the same layout as 1.0 (checksum with the stream's dates set to zero) |
| LEF | `make check-views`: outline, 174 pins, supply pins and obstructions against the GDS; antenna figures against the final netlist | fails: 171 antenna figures missing | pass: 93 gate and 78 diffusion figures equal |
| Liberty pairs, syn and ref at slow, typical, fast (12 files) | `make check-views`: every arc of both models against derated flat timing of the final netlist, SPEF and SDC, 5% or 20 ps; each pair read in a chip-level session | fails: 5,048 figures, worst the early res_valid 621.7 ps late (syn, slow) and setup at paddr[2] 338.4 ps short | pass: worst 0.1 ps; chip-level arrivals within 3.7 ps |
| final netlist | sign-off rtl, gatesim, lvs; check-scan, check-switch-netlist, check-switch-timed, check-power; read by check-views | the same file | the same file |
| SPEF, slow, typical, fast | read by check-views' flat timing; the same extraction as sign-off's | read without an error | read without an error |
| SDC, syn, ref, shift | read by check-views' flat timing (shift with the final netlist and slow SPEF only) | read without an error | read without an error |
| register description | `make check-registers` in `make test` | unchanged | unchanged |

Pending rows that stand with release 1.1: none (its signoff/pending was empty). Later commits up to 4a59b3e change only the CI
script (`.ci/run`), documents and run records.

### Release 1.0

**Release 1.0 is commit 6a0aa3d.** Run 014 ([runs/014-release.rst](runs/014-release.rst)) cloned it into an empty
folder and ran `make signoff NUM_CORES=8 SIGNOFF_JOBS=14` in 4 h 41 min (16,839 s). Verdict: SIGNOFF PASS
(29 passed; not applicable: frozen, rebuilt, levels, faults, record), every own check passed, and the record run
that followed passed 5 of 5. `signoff run --release` was not part of that run. It was run later on a clean rebuild
from commit 3b73828, whose design and scripts are 6a0aa3d's, and said SIGNOFF PASS (30 passed, record 22 of 22). The rebuild's final database has the MD5 checksum
5610431bc8c2ce02e71049ed7a67221c and its netlist dedf193e2c07e57d499ae47c1c493bb7. No checksums were recorded in
run 014.

Its views were judged by sign-off drc, lvs, antenna and routing and `make check-topmetal2` (GDS), by check-views'
outline and pins against the GDS (LEF), by check-views' comparison of every arc with flat timing without derates,
worst 12.9 ps (six single Liberty models), by flat timing reading them (netlist, SPEF, SDC), and by
`make check-registers` (register description). Under release 1.1's check-views, its models and LEF fail (table
above). Pending rows that stood with release 1.0: none.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with
OpenROAD and Yosys, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), SymbiYosys (`sby`) for the segment read's proof, and Python 3 with numpy and pytest.

## Test command

    make -j 6 test

runs the reference model's tests, the register description check, the unit benches of both configurations, the
segment read's proof and `test-eco`, which makes the patched copy (`make eco-source`) and runs its phase unit benches
and the review's unit cases on it. CI (`.ci/run`) checks that release 1.3's patch applies to the frozen RTL and
testbench without offsets (`make check-eco-patch`) and makes the copy, then runs the tests, `make check-sdc-125`,
`make check-released-sources` (the frozen RTL, testbench and vectors are release 1.2's files, which also build
release 1.1's netlist) and the function checks of both release 1.3 configurations side by side (`signoff run
signoff/canakkale_pns_r13.toml --only lock,design,bench,coverage,mutants` and the same for
`signoff/canakkale_pns_125_r13.toml`). In the background it synthesizes the patched copy in each configuration
through release 1.3's own make (`make r13-synth`) and runs `signoff run --early` of that configuration on the
netlist, builds the 115 MHz floorplan for the drop-in check through `make GRADE=125 drop-in-start`, the rule that
the grade's sign-off uses, which synthesizes the 115 MHz configuration without the grade's exported variables and
runs `make check-release-inputs` on it (its netlist and stage files against release 1.1's, in place of its flow),
and runs the grade's flow through global placement. On the grade's placed database it then runs the timing step,
the floorplan check, the drop-in check and `signoff run --early`, side by side, and prints each step's wall time.
The split of a rehearsal on a clean clone, 1,331 s on a lightly loaded machine and 1,576 s under a layout run, is
in run 020; rehearsal 4 (clean clone of 1fb9d71, under run 022's routing) took 1,398 s and is in run 022;
rehearsal 7 (clean clone of 48a8382, the first with the drop-in floorplan built through the grade's rule, under run
023's sign-off) took 1,433 s and is in run 023; rehearsal 8 (clean clone of b00029e, the release 1.2 commit, under
run 024's placement) took 1,264 s and is in run 024. Rehearsal 11 (clean clone of 872184c, the first with the ECO's
steps, under the ECO's routing and two sign-off runs) took 2,235 s and is in run 025. Rehearsals on clean clones
of fef2690 (the first with `make r13-synth`, under the placement and routing of runs 029 and 030), 72d1b39 (under
both sign-offs) and 88448a1 (otherwise idle) took 1,198 s, 1,808 s and 744 s, each exit 0, and are in run 029. `make test` includes `test-eco-keep`, which runs the grade's ECO selection on
round logs from tests/cases and fails unless it keeps the input of a worse round and stops on two bad logs.
