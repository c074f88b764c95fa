026 Release 1.3's functional ECO on release 1.2's layout (canakkale_pns_125_eco1)
==================================================================================

The ECO of release 1.3 ran on release 1.2's final database as run 024 built it (its final DEF's MD5
9b518272b470b940fa2fc5c6a91a27cf, checked by ``make GRADE=125 check-eco-start``), in the working copy with
``build/eco1_125`` as its folder and the released build given as ``ECO_BASE``. The patch, the script and the edits
are those of run 025; the patched copy was synthesized with the grade's configuration (the define
CANAKKALE_PNS_125), and its pointer cone has the same 29 gates. The sign-off of canakkale_pns_125_eco1 followed on the
same build, with the released database as the frozen start, and found a fault of the script that the 115 MHz
layout does not show (see Sign-off). The picture and the step figures are those of that fourth run.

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
     - the five loads of u_align_loop/good outside its own hold path (scan inputs excepted) move to a new sg13g2_nor2b_1, good and not bad
     - 1 added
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
     - 32 cells added and 30 removed, 64 nets changed, 32 routed wires taken out; 43 s with the incremental global route
   * - detailed route
     - 8 min of pin access, then 1,552 router violations after the first pass, 53, 27 and 0 after the next three; 18 min in all, including the nets under the clock rule
   * - antenna repair
     - three nets over the ratio (align_valid, four diodes; the pointer cone's store net, one; the clock net clk_engine_0_0, routed again under the clock rule, one), six diodes (ANTENNA_251 to _256); the round routed again in 20 min (1,518, 21, 3 and 0 violations) and left no violation
   * - fill
     - 129,195 start fillers put back under their names, 55 taken out under added cells, 61 new fillers; 33 s
   * - frozen figures (sign-off)
     - cells_added 32, cells_removed 30, cells_resized 0, cells_moved 0, nets_rerouted 148 (run before the last, see below); pins, pin order, outline, placement and clock tree unchanged

Sign-off
--------

The grade's ECO is not signed off. The sign-off of the fourth complete run (the one whose steps the table above
gives) passed lock, design, size, bench, structure, placement, crossings, coverage, antenna, frozen, parasitics,
electrical, slack (60 of 60), corners, grid, power, routing, clocks, constrained, exceptions, sdc, macros, gatesim
(24 of 24), ir and lvs, and failed equivalence and rtl::

    FAIL  equiv        5 of 6 items passed
    FAIL  rtl          5 of 6 items passed
    differs registers u_align_loop.good_run[0]   (and [5], [6], [7])

At the grade, one inverter of good (u_align_loop/_12442_) serves both the register's hold path and the good run.
The third run's fix kept every load in the hold path on good, so the good run still read good through that
inverter. The script now gives such a shared gate a copy for its loads outside the hold path, and the copy reads
good and not bad; on the grade's edited database this adds one inverter (33 cells), and equivalence against the
reference passed before routing (6 of 6). On the 115 MHz layout the hold path's gate feeds nothing else, and the
edited database is the same file as run 025's (MD5 4fec21014fbffd83e3a92dcd7e1c38a1). The testbench did not catch
the difference (gatesim 24 of 24): no run judges a sample both good and bad. The grade's goals now count 33 added
cells. The ECO of the grade was started again from the released database at the end of this run's session; its
sign-off is the next step.

Failures on the way
-------------------

Three complete ECO runs on each layout came before the fourth, and sign-off found what was wrong with each; the
fourth's fault is given under Sign-off.

- The first stopped at its end with DPL-0033: ``filler_placement`` filled every gap again around the restored
  fillers, which it does not see as occupied. Fill became a stage of its own (``eco/release_1_3_fill.tcl``) that
  fills only the parts of a gap that an added cell leaves.
- The second inverted the sense of resend_q. Its register resets to 1 and, on a flop that resets to 0, holds the
  value inverted, so the gate's input "resend due" was in fact "no resend due". Every memory access of the
  testbench failed on the final netlist (gatesim 13 of 24 on the 115 MHz layout, ``write of 0400 fails``), and
  equivalence and rtl failed. The script now reads each register's reset value from its name and refuses a
  register held inverted where it expects the plain value; resend_q is taken through ``inverted_register_output``
  and the start gate became one sg13g2_and3_1.
- The third moved every load of u_align_loop/good, the register's own hold path among them, so that good kept
  good and not bad between judgements. Equivalence reported ``differs registers u_align_loop.good`` on both
  layouts, and on the 115 MHz layout the final netlist failed the registers run (``restart 1: residual word
  registered at R + 37``). The loads in the register's own next-state logic now stay (``input_cone``). The same
  run's equivalence left two product bits of the butterfly undecided on the 115 MHz layout, because the synthesis
  of the whole patched copy had mapped the unchanged butterfly anew; the reference netlist now takes unchanged
  modules from the released synthesis (``flow/scripts/eco_splice.py``), and equivalence of run 025's edited
  database passed against it before routing.

Not checked here
----------------

The grade's ECO with the shared inverter's copy has not been routed and signed off yet, and its own checks, views
and DRC have not run. The fourth run's own checks were stopped before they ended; its clock tree read insertion
2.564 and 2.550 ns and skew 0.579 ns in every mode (release 1.2: 2.564 and 2.551 ns, 0.579 ns). The review's
testbench cases have not run on the grade's ECO netlist.
