030 Release 1.3's layout of the 125 MHz grade: the patched RTL laid out anew, closing rounds and whole sign-off
===============================================================================================================

The grade's layout of release 1.3 ran beside run 029's, in the same way: the base flow's stages and the grade's
settings (``flow/config_125.mk``, ``flow/eco_125.mk``) on the patched copy with the define CANAKKALE_PNS_125, in
``build/flow_r13_125`` (``make GRADE=125 r13-final``), on release 1.1's outline, 8 threads. Up to the ECO stage the
stages ran with the copy's files given to make as ``VERILOG_FILES``, before the rule existed; the grade's floorplan
rule was already the one ``make r13-final`` runs (outline_utilization.tcl, CORE_UTILIZATION 0.545993, released
build 0.546058).

.. image:: 030-routed.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 17:55
     - 72,441 logic cells, 10,009 registers (released build: 72,216 and 10,003)
   * - floorplan, grid
     - 17:57
     - release 1.1's die and core; cells 1,195,604 um2 after scan replacement, 54.59%
   * - placement
     - 18:10
     -
   * - clock tree, balancing, repair
     - 18:15
     - syn +0.07 ns after repair, hold +0.05 ns (released build: +0.03 ns)
   * - global route
     - 18:27
     - no overflow (Metal2 57.9%, Metal3 52.2%); estimate -0.56 ns (released build: -0.27 ns)
   * - detailed route
     - 18:51
     - 19 min, wire length 3,994,172 um
   * - antenna repair
     - 19:10
     - 32 nets, then 10, then 0
   * - ECO stage (two rounds, each kept only if better, flow/eco_125.mk)
     - 19:47
     - see below
   * - closing rounds (skew, shift), final, GDS
     - 20:57
     - see below

.. code-block:: none

   eco extracted:     setup slow -0.514 (-1.018) hold slow 0.039 (0.000) setup fast 2.366 (0.000) hold fast -0.105 (-1.112)
   round 1 routed:    setup slow 0.329 (0.000)   hold slow 0.144 (0.000) setup fast 2.369 (0.000) hold fast 0.025 (0.000)
   round 2 routed:    setup slow 0.242 (0.000)   hold slow 0.182 (0.000) setup fast 2.369 (0.000) hold fast 0.051 (0.000)
   eco keep: ... output 5_4_eco_2 worst 0.051 ns, negative sum 0.000 ns; kept 5_4_eco_2 as 5_4_eco

Round 1 (cell size and pin swap only for setup) inserted 156 cells and resized 34; round 2 inserted 12.

First sign-off, and the closing rounds
--------------------------------------

``make GRADE=125 signoff NUM_CORES=8 SIGNOFF_JOBS=7`` on that final database was stopped when the own clock-tree
check failed and run 029's findings called for the closing rounds:

.. code-block:: none

   check-clock-tree: mode syn: clk_syn ..., 9343 sinks, insertion 2.592 ns (limit 2.70), skew 0.613 ns (limit 0.60), FAIL

Every sign-off check that had ended passed, slack 60 of 60 among them (with lock, design, size, bench, placement,
structure, antenna, grid, equiv, crossings 13 of 13, parasitics, electrical, corners, frozen, coverage, clocks,
constrained, exceptions, sdc, routing, power, gatesim 24 of 24, macros, ir and lvs 14 of 14). The skew came from
one sink, ``u_spectrum_engine/u_address/bank1_wr_addr[6]`` behind a far-side buffer at 2.592 ns, 0.071 ns after the
next latest; the earliest were the engine's memory-access registers at 1.979 ns.

The same two closing rounds as in run 029 followed (``flow/scripts/eco_r13.tcl``, part of ``make GRADE=125
r13-final``):

.. list-table::
   :header-rows: 1

   * - round
     - edits and repair
     - routed and extracted (mode flow, or shift for the second round)
   * - skew (``eco_clock_skew.tcl``, target 0.55 ns)
     - the round's extraction read the core tree's latest sink at 2.654 ns and the earliest at 2.028 ns (0.626 ns;
       the own check's final extraction reads 0.613 ns); 7 leaves of the engine's tree got an sg13g2_buf_2 in
       front of them (55 sinks); repair added nothing; antenna repair 2 diodes in two rounds, each routed again.
       9 cells in all, 483 to 491 nets under the clock rule routed again from their guides
     - setup slow +0.242 ns, hold slow +0.094 ns, hold fast +0.025 ns (before: +0.242, +0.182, +0.051)
   * - shift (mode shift)
     - hold fast +0.025 ns in shift; repair put 9 sg13g2_dlygate4sd3_1 on the paths below its 0.05 ns margin;
       492 nets under the clock rule routed again
     - hold fast +0.050 ns in shift; setup in shift +5.747 ns

The skew round ended at 20:44 and the shift round at 20:56; final and GDS at 20:57.

Sign-off
--------

``make GRADE=125 signoff NUM_CORES=8 SIGNOFF_JOBS=7`` ran on the closing rounds' final database from 20:58 to
22:05, beside run 029's sign-off and a CI rehearsal:

.. code-block:: none

   SIGNOFF PASS canakkale_pns_125_r13: 31 passed; not applicable: rebuilt, levels, record

   PASS  slack     60 of 60   setup slow syn +0.241987, ref +1.436072, shift +5.747006 ns
                              hold fast syn +0.050134, ref +0.050134, shift +0.050158 ns
   PASS  faults    7 of 7     as in run 029; alignment_widths_wrap printed its 125 MHz case
   PASS  drc       3 of 3     862 KLayout rules, 3,799 s
   PASS  mutants   2 of 2     30 of 30 (1 proved equivalent), control 18 of 20: 90 and 96 survive (equivalent, README)
   PASS  frozen    3 of 3     pins, pin order and outline against release 1.1's drop-in floorplan

with lock, design, size (76,862 cells at synthesis), bench 18 of 18, coverage (99.17% of lines, 98.27% of
branches), gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7, structure, crossings 13 of 13, placement, macros, grid,
routing (0 router violations, 3,991,095 um), antenna, power (59.25 mW), ir (VSS 0.056%, VDD 0.044%), lvs 14 of
14, corners, parasitics, clocks (105.21 ps at the worst of 10,014 clock pins; port registers within 0.136 ns of
the mean arrival), electrical, sdc, constrained, exceptions and goals among the 31. The record wrote 21 rows of
canakkale_pns_125_r13 to runs/signoff.csv. Own checks (``build/flow_r13_125/logs/own_checks.log``), every one
passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-clock-tree
     - insertion clk_syn 2.592 ns, clk_ref 2.579 ns (limit 2.7); skew 0.544 ns in syn, ref and over every tree in
       shift (limit 0.6); pclk 1.231 ns, 0.078 ns
   * - check-utilization
     - 57 items, 0 failed: 54.63% counted, 60.84% with the flow's buffers and ties, CORE_UTILIZATION 0.545993
   * - check-scan
     - 10,005 of 10,005 scan flops on 8 chains (release 1.2: 9,999), every marker out intact
   * - check-fourstate
     - 0 unknown in 10,415 samples
   * - check-switch, check-switch-netlist
     - shortest pulse 4.000 ns in both runs and on the zero-delay netlist; reconvergence at most 243 and 252
       decimated samples
   * - check-switch-timed
     - slow and fast pass; steady low phase of clk_syn 3.890 ns slow, 3.956 ns fast
   * - check-power
     - idle 7.480 mW against 93.952 mW, 8.0% (limit 15%)
   * - check-views
     - every arc of the 12 models within 0.1 ps of flat timing; LEF outline and 174 pins equal to the GDS, 93 gate
       and 77 diffusion antenna figures equal to the netlist
   * - check-topmetal2
     - no TopMetal2 shape
   * - check-review-netlists
     - stop_in_commit and restart_in_pass pass on the final netlist

Checksums (MD5, ``make checksums`` with the run's folders): final database 8cc7fc02762a85788106ada8f09f0d30, GDS
b1e4e955c5a3ce49a20a227445180583 (8b231c964b554a4a6b9800c81f3cb89f with its stream dates set to zero), netlist
2629502d84e0f9c9056fa4f0ea87452f, LEF 228678eab3069854611f471d0f2883ea. These are a working build's files, not a
release's.
