026 Release 1.3's functional ECO on release 1.2's layout (canakkale_pns_125_eco1)
==================================================================================

The ECO of release 1.3 ran on release 1.2's final database as run 024 built it (its final DEF's MD5
9b518272b470b940fa2fc5c6a91a27cf, checked by ``make GRADE=125 check-eco-start``), in the working copy with
``build/eco1_125`` as its folder and the released build given as ``ECO_BASE``. The patch, the script and the edits
are those of run 025; the patched copy was synthesized with the grade's configuration (the define
CANAKKALE_PNS_125), and its pointer cone has the same 29 gates. This record gives the fifth complete run, the first
with the copy of the gate that good's hold path shares with the good run (see Failures on the way), at 6 threads
beside other runs. The whole sign-off of canakkale_pns_125_eco1 and the own checks followed on the same build,
with the released database as the frozen start.

.. image:: 026-eco.png

The picture shows the final database coloured by unit as in the README's picture, with a black ring around each
cell that the ECO added. The pointer logic of the segment writer lies beside its registers in the south-west of the
core, and the single gates lie at the residual register, the alignment loop and the register file.

Patch
-----

The patch and the patched copy are run 025's. The grade keeps no copy of a changed process in a generate block:
align_loop's good run, the segment writer and residual_out have one version for both grades, and apb_regfile and
the top have no grade's lines there, so each fix is made once and the grade's tests (the review's unit cases at
SPEED_GRADE 125 and the testbench's cases with CANAKKALE_PNS_125) show it.

ECO
---

``eco/release_1_3.tcl`` reads the released database, takes the fill out (and lists it), starts an incremental
global route and makes four edits, found by query:

.. list-table::
   :header-rows: 1

   * - fix
     - edit
     - cells
   * - PR-1
     - the two loads of align_valid inside u_residual_out move to a new sg13g2_and2_1 of align_valid and
       path_clocked
     - 1 added
   * - PR-3
     - the five loads of u_align_loop/good outside its own hold path (scan inputs excepted) move to a new
       sg13g2_nor2b_1, good and not bad; the hold path's inverter u_align_loop/_12442_ also feeds four loads of
       the good run, which move to a copy of it (u_align_loop/_12442__eco_good, sg13g2_inv_1) that reads the new
       gate
     - 2 added
   * - PR-4
     - the two loads of access_idle inside u_apb_regfile move to a new sg13g2_and3_1 of access_idle, bundle_idle
       and the register resend_q, which resets to 1 and is held inverted
     - 1 added
   * - PR-2
     - the D inputs of write_pointer[0] to [8] take the next-state cone of the patched netlist
       (``flow/scripts/eco_cone.py``, 29 gates), and the old cone's gates that lost every load are removed
     - 29 added, 30 removed

Every start cell is locked while the new cells are legalized into free sites beside the cells that they connect
to (at most 14.4 um from the start place). The changed nets lose their wires, the incremental global route
ends, and detailed routing runs on the database; nets under the clock rule are routed again from their guides, as
in the base flow's ECO stage. Antenna repair adds diodes in rounds, each legalized and routed again.
``eco/release_1_3_fill.tcl`` then puts every start filler back under its own name where no added cell overlaps it
and fills the rest of each such gap anew.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - edits and incremental global route
     - 33 cells added and 30 removed, 66 nets changed, 33 routed wires taken out
   * - detailed route
     - 7 min 49 s of pin access, then 1,587 router violations after the first pass, 59, 48 and 0 after the next
       three; 10 min 11 s of routing, including the nets under the clock rule
   * - antenna repair
     - three nets over the ratio (align_valid, four diodes; the clock net clk_engine_0_0, routed again under the
       clock rule, one; the pointer cone's store net u_segment_writer/eco_pointer_net_0, one), six diodes
       (ANTENNA_251 to _256); the round routed again (6 min 51 s of pin access, 1,509, 23, 3 and 0 violations,
       11 min 7 s) and left no violation
   * - fill
     - 129,194 start fillers put back under their names, 56 taken out under added cells, the 30 removed cells'
       places filled, 109 new fillers (45 of them in removed cells' places); rows covered as in the start
       (658,718,400 database units of cell width)
   * - frozen figures (sign-off)
     - cells_added 33, cells_removed 30, cells_resized 0, cells_moved 0, nets_rerouted 153; pins, pin order,
       outline, placement (the 30 removed cells listed) and clock tree unchanged

No timing repair round followed, because the change costs no slack: setup in syn is +0.154 ns against release
1.2's +0.151 ns, and hold in shift +0.043 ns against +0.043 ns (table below).

Sign-off
--------

The sign-off ran as two runs on the same build, the whole configuration without drc with ``--record``, and drc
alone (``--only drc``, 4 jobs). A first pair ran on the build as first filled: the main run passed 30 checks, and
its drc was stopped once run 025's drc had failed NW.b on the same fault of the fill stage (see Failures on the
way). After the correction, the fill stage, final database and GDS were made again from the same routed database.
The main run on them said::

    SIGNOFF PARTIAL canakkale_pns_125_eco1 (not signed off): 30 passed; not applicable: record; not run: drc, rebuilt, levels

with faults 4 of 4 (the two testbench faults failed design_review on their cases, the two unit faults printed
their failing case) and goals 11 of 11 among the 30, and the drc run::

    PASS  drc          3 of 3 items passed, 5661 s

Between them every check of the configuration passed. A first try of the main run on the corrected build was
ended by the machine's memory limit (the kernel stopped sign-off's process, exit 137) while other runs shared the
machine, and ran again at 6 jobs. The drc run was also given ``--record``, which it cannot serve (``ERROR
record ... the checks that ran gave no figure``, verdict FAIL for that run alone). runs/signoff.csv holds the main
run's 21 rows for canakkale_pns_125_eco1.

.. list-table:: before (release 1.2, run 024) and after (this run)
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO
   * - setup WNS at slow, syn / ref / shift (ns)
     - +0.151 / +1.393 / +5.745
     - +0.154 / +1.393 / +5.745
   * - hold WNS at fast, syn and ref / shift (ns)
     - +0.047 / +0.043
     - +0.047 / +0.043
   * - clock-pin slew, typical (ps)
     - 136.71
     - 136.72
   * - port registers against the mean clock arrival (ns)
     - 0.128
     - 0.127
   * - insertion clk_syn / clk_ref, skew (ns, own check)
     - 2.564 / 2.551, 0.579
     - 2.572 / 2.559, 0.587
   * - static IR drop, worst rail (%)
     - 0.050
     - 0.050
   * - workload power (mW)
     - 59.28
     - 59.28
   * - cell area (um2), utilization with buffers and ties
     - 1,402,286, 60.76%
     - 1,402,391, 60.77%
   * - wire length (um)
     - 3,964,498
     - 3,968,919
   * - line and branch coverage, mutants
     - 99.17% / 98.25%, 30 of 30 and 19 of 20
     - 99.17% / 98.25%, 30 of 30 and 19 of 20
   * - gatesim, equivalence, rtl
     - 24 of 24, pass, pass
     - 24 of 24, pass (6 of 6, against eco_synth.v), pass (7 of 7)

The own checks passed on the corrected build: check-clock-tree (above; the diode on clk_engine_0_0 and the clock
nets' new routes add 8 ps to insertion and skew, 13 ps of the skew limit remain), check-utilization (54.63%
counted, 60.77% with buffers and ties, reported), check-scan (9,999 of 9,999 flops on 8 chains),
check-fourstate (0 unknown in 10,415 samples), check-switch (shortest pulse 4.000 ns allowed, reconvergence at
most 243 and 252 samples), check-switch-netlist, check-switch-timed (slow and fast), check-power (idle 7.481
against 93.983 mW, 8.0%), check-views (every arc of the 12 models within 0.1 ps of flat timing, chip-level
arrivals within 3.7 ps; outline, pins and antenna figures of the LEF), check-topmetal2 (no TopMetal2 shape) and
check-review-netlists: on release 1.2's final netlist ``stop_in_commit at 125 MHz: FAIL`` (``res_data 0000002d
leaves at 546069.300 ns, before STATUS.converged is high again``) and ``restart_in_pass at 125 MHz: FAIL``
(``accumulator 0 bin 0 reads 00000000_00000900, the model gives 000000001a44``), on the ECO's final netlist both
PASS (24 and 1,200 residual words, 0 errors). The ECO's LEF is the same file as release 1.2's, and its SDC views
differ only in the register named as each port delay's reference pin.

Failures on the way
-------------------

Four complete ECO runs on the grade's layout came before this one. The first three failed as on the 115 MHz
layout (run 025):

- The first stopped at its end with DPL-0033 (``filler_placement`` around the restored fillers); fill became a
  stage of its own.
- The second inverted the sense of resend_q, and gatesim, equivalence and rtl failed; resend_q is now taken
  through ``inverted_register_output``.
- The third moved the loads of u_align_loop/good in the register's own hold path, and equivalence reported
  ``differs registers u_align_loop.good``; those loads now stay.

The fourth passed every check that ran but equivalence and rtl::

    FAIL  equiv        5 of 6 items passed
    FAIL  rtl          5 of 6 items passed
    differs registers u_align_loop.good_run[0]   (and [5], [6], [7])

At the grade, one inverter of good (u_align_loop/_12442_) serves both the register's hold path and the good run.
The third run's fix kept every load in the hold path on good, so the good run still read good through that
inverter. The script now gives such a shared gate a copy for its loads outside the hold path, and the copy reads
good and not bad; at the grade this adds one inverter (33 cells). On the 115 MHz layout the hold path's gate feeds
nothing else, and the edited database is the same file as run 025's (MD5 4fec21014fbffd83e3a92dcd7e1c38a1). The
testbench did not catch the difference (gatesim 24 of 24): no run judges a sample both good and bad.

This run's first fill left the places of the 30 removed gates open, as run 025's did, where drc failed NW.b on the
115 MHz layout. The fill stage now fills them (45 fillers) and checks that the rows are covered as in the start;
drc of this build passed after the correction.

Not checked here
----------------

- The ECO started from release 1.2's final database as run 024 built it, not from a rebuild on a clean checkout;
  the release run does that, and ``make GRADE=125 check-eco-start`` holds the rebuild's final DEF to the same
  checksum.
- This build routed at 6 threads beside other runs; the release run routes at 8 threads, so its routes can differ
  a little from this record's.
- No timed gate-level simulation covers the new gates; sign-off's timing and gatesim (zero delay) do.
