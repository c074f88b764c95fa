025 Release 1.3's functional ECO on release 1.1's layout (canakkale_pns_eco1)
==============================================================================

The ECO of release 1.3 ran on release 1.1's final database as run 015 built it (MD5
5610431bc8c2ce02e71049ed7a67221c, checked by ``make check-eco-start``), in the working copy with ``build/eco1`` as
its folder and the released build given as ``ECO_BASE``. The whole sign-off of canakkale_pns_eco1 and the own checks
followed on the same build, with the released database as the frozen start.

.. image:: 025-eco.png

The picture shows the final database coloured by unit as in the README's picture, with a black ring around each
cell that the ECO added. The pointer logic of the segment writer lies beside its registers in the south-west of the
core, and the single gates lie at the residual register, the alignment loop and the register file.

Patch
-----

``eco/release_1_3.patch`` is applied by ``make eco-source`` to a copy of ``rtl/``, ``tb/``, ``model/`` and
``tests/unit/`` in ``build/eco/src``, and ``make check-eco-patch`` holds it to the frozen files without offsets.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - change
   * - rtl/canakkale_pns.sv
     - +7 -1
     - residual_out takes in_valid = align_valid and path_clocked (PR-1)
   * - rtl/segment_writer.sv
     - +2 -1
     - a restart holds write_pointer instead of clearing it (PR-2)
   * - rtl/align_loop.sv
     - +3 -1
     - good_run_next is 0 when the sample is not good or is bad (PR-3)
   * - rtl/apb_regfile.sv
     - +8 -2
     - a memory access starts only with the access and field crossings idle and no resend due (PR-4)
   * - tb/canakkale_pns_tb.sv
     - +213 -3
     - cases stop_in_commit and restart_in_pass, in the design_review run and as runs of their own
   * - tests/unit/run_phase_units.py
     - +2
     - the phase unit bench's writer model keeps its pointer through a restart

The patched copy was synthesized with the configuration's flow settings (``make eco-synth``).
``flow/scripts/eco_splice.py`` takes the four changed modules from that netlist and every other module from the
released synthesis, and the result (``eco_synth.v``) is sign-off's files.synth and the source of the pointer cone.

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
     - the six loads of u_align_loop/good outside its own hold path (scan inputs excepted) move to a new sg13g2_nor2b_1, good and not bad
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
to (at most 8.8 um from the start place). The changed nets lose their wires, the incremental global route
ends, and detailed routing runs on the database; nets under the clock rule are routed again from their guides, as
in the base flow's ECO stage. Antenna repair adds diodes in rounds, each legalized and routed again.
``eco/release_1_3_fill.tcl`` then puts every start filler back under its own name where no added cell overlaps it,
fills the rest of each such gap anew, and fills the places of the removed cells, which it reads from the start
database. It ends with an error unless the rows' cells, fill among them, take the same total width as in the start;
on its bad input (``ECO_REMOVED_LIST=tests/cases/eco_removed_short.txt``, the removed list without its last cell)
it stopped with ``the rows' cells take 658716000 database units of width, the start's 658718400``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - edits and incremental global route
     - 32 cells added and 30 removed, 65 nets changed, 33 routed wires taken out; 43 s with the incremental global route
   * - detailed route
     - 8 min of pin access, then 1,454 router violations after the first pass, 72, 61 and 0 after the next three; 17 min 24 s in all, including the nets under the clock rule
   * - antenna repair
     - one net (path_clocked, to the new gate of PR-1) over the ratio, one diode (ANTENNA_252); the round routed again in 18 min (1,310, 24, 3 and 0 violations) and left no violation
   * - fill
     - 131,930 start fillers put back under their names, 55 taken out under added cells, the 30 removed cells'
       places filled, 109 new fillers (ECO_FILLER_0 to _108, 45 of them in removed cells' places); rows covered
       as in the start (658,718,400 database units of cell width); under a minute
   * - frozen figures (sign-off)
     - cells_added 32, cells_removed 30, cells_resized 0, cells_moved 0, nets_rerouted 131; pins, pin order, outline, placement (the 30 removed cells listed) and clock tree unchanged

No timing repair round followed, because the change costs no slack: sign-off's setup slack in syn is +0.108 ns as
in release 1.1, and hold in shift is +0.045 ns as in release 1.1 (table below). The new nets are not on the
binding paths.

Sign-off
--------

Each sign-off ran as two runs on the same build: the whole configuration without drc, with ``--record``, and drc
alone (``--only drc``, 4 jobs), because the drc decks alone take about 90 minutes. The first pair ran on the
build as first filled; the second on the same routed database after the fill stage was corrected (see Failures on
the way), whose stages after detailed routing were run again.

The first main run said::

    SIGNOFF FAIL canakkale_pns_eco1 (not signed off): 29 passed; failed: faults; not applicable: record; not run: drc, rebuilt, levels

Two of the four faults failed for a wrong item name in the configuration (``bench:test=design_review``, where
sign-off names the item ``run/test=design_review``), although the bench failed in each of them on the intended
case (``stop in the commit cycle: res_data 00000611 leaves ... before STATUS.converged is high again`` and
``restart during a pass: accumulator 0 bin 0 reads 00000000_00000900, the model gives 000000001a44``). The two
command faults passed (the review's unit cases printed ``align_loop enter below exit at 115 MHz: FAIL`` and
``apb_regfile access order seed 1: FAIL``). With the item name corrected, ``--only faults`` gave ``PASS  faults  4
of 4 items passed``. Its drc run failed one rule::

    FAIL  drc          3 of 4 items passed, 6324 s
            fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (912.00, 260.82)

After the fill stage's correction, the main run said::

    SIGNOFF PARTIAL canakkale_pns_eco1 (not signed off): 30 passed; not applicable: record; not run: drc, rebuilt, levels

with faults 4 of 4 and goals 11 of 11 among the 30, and the drc run::

    PASS  drc          3 of 3 items passed, 5469 s

Between them every check of the configuration passed. The drc run was also given ``--record``, which it cannot
serve (``ERROR record ... the checks that ran gave no figure``, verdict FAIL for that run alone); the main run's
record is the one in runs/signoff.csv, canakkale_pns_eco1's 20 rows, the same figures after the correction as
before it.

.. list-table:: before (release 1.1, run 015) and after (this run)
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup WNS at slow, syn / ref / shift (ns)
     - +0.108 / +1.372 / +6.458
     - +0.108 / +1.372 / +6.457
   * - hold WNS at fast, syn and ref / shift (ns)
     - +0.053 / +0.045
     - +0.056 / +0.045
   * - clock-pin slew, typical (ps)
     - 114.62
     - 114.67
   * - port registers against the mean clock arrival (ns)
     - 0.168
     - 0.168
   * - insertion clk_syn / clk_ref, skew (ns, own check)
     - 2.403 / 2.395, 0.408
     - 2.403 / 2.395, 0.403
   * - static IR drop, worst rail (%)
     - 0.043
     - 0.043
   * - workload power (mW)
     - 54.31
     - 54.30
   * - cell area (um2), utilization with buffers and ties
     - 1,340,790, 58.93%
     - 1,340,860, 58.93%
   * - wire length (um)
     - 3,853,800
     - 3,860,111
   * - line and branch coverage, mutants
     - 99.3% / 98.3%, 30 of 30 and 20 of 20
     - 98.97% / 98.14%, 30 of 30 and 20 of 20
   * - gatesim, equivalence, rtl
     - 24 of 24, pass, pass
     - 24 of 24, pass (against eco_synth.v), pass (7 of 7)

Failures on the way
-------------------

Three complete ECO runs on each layout came before this one, and sign-off found what was wrong with each; the
fourth's drc found the fault of the fill stage given last.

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
  modules from the released synthesis (``flow/scripts/eco_splice.py``), and equivalence of this run's edited
  database passed against it before routing.
- The fourth's fill put back the start's fillers and filled what the added cells left of their gaps, but left the
  places of the 30 removed gates open. Where two such places met across a row boundary, the NWell of the rows
  around them formed a notch narrower than the rule's 0.62 um, and drc failed NW.b at (912.00, 260.82) after 6,324 s; the other
  places left spaces that the rule allows. The fill stage now reads each removed cell's place from the start
  database and fills it (45 fillers in the 30 places), and stops unless the rows' cells take the width they took
  in the start. The routed database was kept, since fill comes after routing; the fill stage, the final
  database, the GDS and the sign-off were run again, and drc passed.

Not checked here
----------------

- The own checks passed on the corrected build: check-clock-tree (above), check-utilization (57 items, 53.12%
  counted, 58.93% with buffers and ties), check-scan (9,229 of 9,229 flops on 8 chains), check-fourstate (0
  unknown in 10,415 samples), check-switch (shortest pulse 4.348 ns allowed, reconvergence at most 243 and 252
  samples), check-switch-netlist, check-switch-timed (slow and fast), check-power (idle 7.048 against 83.465 mW,
  8.4%), check-views (every arc of the 12 models within 0.1 ps of flat timing, chip-level arrivals within 3.7 ps;
  the LEF's outline, 174 pins and antenna figures against the GDS and netlist), check-topmetal2 (no TopMetal2
  shape) and check-review-netlists (stop_in_commit and restart_in_pass fail on release 1.1's final netlist with
  their own messages and pass on the ECO's).
- The ECO's LEF is the same file as release 1.1's. Its SDC views differ from release 1.1's only in the register
  that each port delay names as its reference pin (the one nearest the clock's mean arrival), and its Liberty
  models in the last digits of their figures.
- The ECO started from release 1.1's final database as run 015 built it, not from a rebuild on a clean checkout;
  the release run does that, and ``make check-eco-start`` holds the rebuild to the same checksum.
- No timed gate-level simulation covers the new gates; sign-off's timing and gatesim (zero delay) do.
