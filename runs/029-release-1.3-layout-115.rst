029 Release 1.3's layout at 115 MHz: the patched RTL laid out anew, closing rounds and whole sign-off
=====================================================================================================

Release 1.3 (``eco/release_1_3.patch``: PR-1 to PR-4 and PR-7 to PR-9) was laid out anew instead of by an ECO on
release 1.1's database. Against the released synthesis the patch adds registers (yb, b_aligned and operand_base bits
of the alignment loop, the register file's taken_q, the memory crossing's dropped_q), removes the cancel's reset
synchronizer from a scan chain and changes the next-state logic of the alignment loop's multiplier operand and the
segment writer's clamp; an ECO would have had to add scan flops to the chains and sinks to the frozen tree and copy
those cones. The base flow's stages and settings ran on the patched copy in ``build/flow_r13`` (``make r13-final``),
on release 1.1's outline, in the working copy at commit fef2690 and its successors, 8 threads.

.. image:: 029-routed.png

The picture is the final database coloured by unit as in the README's picture (``make r13-picture``).

Flow
----

The stages up to the ECO stage ran from 17:54 with the patched copy's files given to make as ``VERILOG_FILES``, before
``make r13-final`` existed (commit fef2690), with the same settings, scripts and thread count. The 115 MHz
floorplan stage then computed the die from CORE_UTILIZATION = 0.53 and drew release 1.1's die and core (2,280.00 x
1,519.56 um). ``make r13-final`` draws the floorplan on release 1.1's outline (flow/scripts/outline_utilization.tcl
and check_outline.tcl, as the grade does); run in a scratch folder on the same netlist it gave CORE_UTILIZATION
0.530425, passed the outline check (die, core, 664 rows of 1,372,330 sites) and wrote the same 2_floorplan.odb (MD5
8148d30113e52734756fb2d986961a25) as the run, so the run's later stages are the rule's.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 17:55
     - 71,283 logic cells, 9,236 registers (released build: 71,298 and 9,233; ``cell_count.txt``)
   * - floorplan, grid
     - 17:56
     - release 1.1's die and core; cells 1,143,460 um2 after scan replacement, 53.04%
   * - placement
     - 18:07
     -
   * - clock tree, balancing, repair
     - 18:13
     - syn -0.06 ns (TNS -0.08) after repair, hold +0.05 ns (released build: -0.18 ns)
   * - global route
     - 18:25
     - no overflow (Metal2 56.2%, Metal3 50.6%); estimate -0.50 ns (released build: -0.83 ns)
   * - detailed route
     - 18:48
     - 19 min, wire length 3,837,715 um
   * - antenna repair
     - 19:15
     - 30 nets, then 10, then 1, then 0
   * - ECO stage (two rounds)
     - 19:47
     - see below
   * - closing rounds (skew, shift), final, GDS
     - 20:47
     - see below

The ECO stage's extraction of the routed database (sign-off's rules, mode flow) read -1.505 ns of setup (TNS
-29.74 ns), all 48 failing endpoints from one register, ``u_acc_im_ram/rdata[5]``, into the accumulator's write data:
its Q drove 0.319 pF at a slew of 2.0 ns, and a gate and a fanout buffer on the same path drove 0.25 pF each. The
rounds repaired it as they repaired release 1.1's:

.. code-block:: none

   eco extracted:     setup slow -1.505 (-29.743) hold slow 0.053 (0.000) setup fast 2.718 (0.000) hold fast -0.022 (-0.022)
   round 1 routed:    setup slow -0.128 (-0.435)  hold slow 0.030 (0.000) setup fast 2.715 (0.000) hold fast -0.069 (-0.191)
   round 2 routed:    setup slow 0.172 (0.000)    hold slow 0.162 (0.000) setup fast 2.715 (0.000) hold fast 0.051 (0.000)

Round 1 inserted 85 cells (47 buffers by repair_design on 104 nets with slew or capacitance misses, 21 hold buffers)
and resized 27; round 2 inserted 15 and resized 2.

First sign-off, and the closing rounds
--------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=7`` on that final database (beside the grade's) was stopped after two
findings:

.. code-block:: none

   FAIL  slack   59 of 60 items passed
         fail hold/shift/fast_1p32V_m40C: -0.027561 ns (at least 0), u_cdc_access/mem_wdata[5]$_DFFE_PP_/Q to
         u_spectrum_engine/u_memory_access/access_wdata[5]$_DFFE_PP_/D; 3 of 18920 endpoints miss, by 0.05177 ns in all
   check-clock-tree: mode syn: clk_syn ..., 8570 sinks, insertion 2.617 ns (limit 2.70), skew 0.608 ns (limit 0.60), FAIL

Every other check that had ended passed (lock, design, size, bench, placement, structure, antenna, grid, equiv,
crossings 13 of 13, parasitics, electrical, corners, frozen, coverage, constrained, clocks, exceptions, sdc, gatesim
24 of 24, macros, routing). The hold miss is a path that only mode shift has: scan_clk reaches the register file's
tree and the engine's tree through their test muxes, and the flow's constraints (mode flow) define no scan_clk, so
no round had timed it. The skew came from one sink: u_bank1_ram's B_CLK at 2.617 ns, behind two delay cells that
the balancing had put on its branch from placement estimates, 0.142 ns after the next latest sink; the earliest
were the engine's memory-access registers at 2.009 ns.

Two closing rounds of flow/scripts/eco.tcl followed on the routed database (``flow/scripts/eco_r13.tcl``, part of
``make r13-final``):

.. list-table::
   :header-rows: 1

   * - round
     - edits and repair
     - routed and extracted (mode flow, or shift for the second round)
   * - skew (``eco_clock_skew.tcl``, target 0.55 ns)
     - the round's extraction read the core tree's latest sink at 2.691 ns and the earliest at 2.054 ns (0.637 ns;
       the own check's final extraction reads 0.608 ns); 13 leaves of the engine's tree whose earliest sink lay
       more than 0.55 ns before the latest got an sg13g2_buf_2 in front of them (99 sinks); repair then added 3
       hold delay cells; antenna repair 5 diodes (one round, routed again). 21 cells in all, 437 and 451 nets
       under the clock rule routed again from their guides
     - setup slow +0.172 ns, hold slow +0.151 ns, hold fast +0.051 ns (before: +0.172, +0.162, +0.051)
   * - shift (mode shift)
     - the round's extraction read hold at fast +0.007 ns in shift; repair put 11 sg13g2_dlygate4sd3_1 on the
       paths between the register file's and the engine's trees; 11 cells, 453 nets under the clock rule routed
       again
     - hold fast +0.051 ns in shift; setup in shift +6.391 ns

The skew round ended at 20:34 and the shift round at 20:46; final and GDS at 20:47. Both rounds are part of
``make r13-final``: they follow the ECO stage's database and run again whenever it or their scripts change.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=7`` ran on the closing rounds' final database from 20:50 to 21:57 (the
grade's from 20:58, and a CI rehearsal beside both), the whole configuration with ``--record`` and every own check:

.. code-block:: none

   SIGNOFF PASS canakkale_pns_r13: 31 passed; not applicable: rebuilt, levels, record

   PASS  slack     60 of 60   setup slow syn +0.172445, ref +1.387182, shift +6.390531 ns
                              hold fast syn +0.050892, ref +0.050892, shift +0.050922 ns
   PASS  faults    7 of 7     residual_stale_word, writer_pointer_cleared (design_review on their cases);
                              cancel_clears_access (reset/u_cdc_access.cancel_q); good_run_counts_bad,
                              access_before_field, cut_transfer_repeated, alignment_widths_wrap (their cases FAIL)
   PASS  drc       3 of 3     862 KLayout rules, 3,811 s
   PASS  mutants   2 of 2     30 of 30 (1 proved equivalent), control 18 of 20: 90 and 96 survive (equivalent, README)
   PASS  frozen    3 of 3     pins, pin order and outline against build/flow/2_floorplan.odb
                              (MD5 5fcc0072f9b6c4276c64b75a10f550b0, release 1.1's drop-in floorplan)

with lock, design, size (75,641 cells at synthesis), bench 18 of 18, coverage (98.98% of lines, 98.16% of
branches), gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7, structure, crossings 13 of 13, placement, macros, grid,
routing (0 router violations, 3,838,214 um), antenna, power (54.29 mW), ir (0.0425% on each rail), lvs 14 of 14,
corners, parasitics, clocks (100.28 ps at the worst of 9,241 clock pins; port registers within 0.140 ns of the
mean arrival), electrical, sdc, constrained, exceptions and goals among the 31. The record wrote 20 rows of
canakkale_pns_r13 to runs/signoff.csv. Own checks (``build/flow_r13/logs/own_checks.log``), every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-clock-tree
     - insertion clk_syn 2.612 ns, clk_ref 2.599 ns (limit 2.7); skew 0.537 ns in syn, ref and over every tree in
       shift (limit 0.6); pclk 1.231 ns, 0.067 ns
   * - check-utilization
     - 57 items, 0 failed: 53.07% counted, 58.90% with the flow's buffers and ties, CORE_UTILIZATION 0.530425
   * - check-scan
     - 9,232 of 9,232 scan flops on 8 chains of 1,154 (release 1.1: 9,229), every marker out intact
   * - check-fourstate
     - 0 unknown in 10,415 samples
   * - check-switch, check-switch-netlist
     - shortest pulse 4.348 ns in both runs and on the zero-delay netlist; reconvergence at most 243 and 252
       decimated samples
   * - check-switch-timed
     - slow and fast pass; steady low phase of clk_syn 4.238 ns slow, 4.304 ns fast
   * - check-power
     - idle 7.077 mW against 83.379 mW, 8.5% (limit 15%)
   * - check-views
     - every arc of the 12 models within 0.1 ps of flat timing; LEF outline and 174 pins equal to the GDS, 93 gate
       and 78 diffusion antenna figures equal to the netlist
   * - check-topmetal2
     - no TopMetal2 shape
   * - check-review-netlists
     - stop_in_commit and restart_in_pass pass on the final netlist

Checksums (MD5, ``make checksums`` with the run's folders): final database bcd31007022551745187a9ea7739fe1d, GDS
2b926d5301111a4d3b068ca8bcad55fc (24e4a2135b5fe822207f155152f2a7dd with its stream dates set to zero), netlist
1373e61efe2baf2cdad5c07926c88667, LEF fa9487cca8e8b17fbcb046945c262456. These are a working build's files, not a
release's.

A CI rehearsal on a clean clone of fef2690 (empty HOME, beside this run's placement and routing) took 1,198 s,
one of 72d1b39 (the closing rounds' commit, beside both sign-offs) 1,808 s, and one of 88448a1 (this record's
commit, on an otherwise idle machine) 744 s; each exited 0.

The closing rounds' guard in final_r13.tcl was seen to fail on its bad input: given a copy of final.tcl that reads
5_3_antenna.odb, it stopped with ``final_r13: flow/scripts/final.tcl does not read 5_4_eco.odb exactly once``.
