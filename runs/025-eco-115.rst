025 Release 1.3's functional ECO on release 1.1's layout (canakkale_pns_eco1)
==============================================================================

The ECO of release 1.3 ran on release 1.1's final database as run 015 built it (MD5
5610431bc8c2ce02e71049ed7a67221c, checked by ``make check-eco-start``), in the working copy with ``build/eco1`` as
its folder and the released build given as ``ECO_BASE``. The whole sign-off of canakkale_pns_eco1 and the own checks
followed on the same build, with the released database as the frozen start.

.. image:: 025-eco.png

The picture shows the final database coloured by unit as in the README's picture, with a black ring around each
cell that the ECO added. The pointer logic of the segment writer lies beside its registers, south of the
engine's memories; the three single gates lie at the residual register, the alignment loop and the register file.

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

The patched copy was synthesized with the configuration's flow settings (``make eco-synth``), and that netlist is
sign-off's files.synth.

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
     - the seven loads of u_align_loop/good (scan inputs excepted) move to a new sg13g2_nor2b_1, good and not bad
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
to (at most @@MOVE115@@ um from the start place). The changed nets lose their wires, the incremental global route
ends, and detailed routing runs on the database; nets under the clock rule are routed again from their guides, as
in the base flow's ECO stage. Antenna repair adds diodes in rounds, each legalized and routed again.
``eco/release_1_3_fill.tcl`` then puts every start filler back under its own name where no added cell overlaps it
and fills the rest of each such gap anew.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - edits and incremental global route
     - @@EDIT115@@
   * - detailed route
     - @@ROUTE115@@
   * - antenna repair
     - @@ANT115@@
   * - fill
     - @@FILL115@@
   * - frozen figures (sign-off)
     - @@FROZEN115@@

No timing repair round followed: sign-off's setup and hold slack on the ECO's extracted layout are above the
released figures' class (table below), so the change costs no slack that needs repair.

Sign-off
--------

@@SIGNOFF115@@

.. list-table:: before (release 1.1, run 015) and after (this run)
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
@@TABLE115@@

Failures on the way
-------------------

The first complete ECO inverted the sense of resend_q: its register resets to 1 and, on a flop that resets to 0,
holds the value inverted, so the gate's input "resend due" was in fact "no resend due". Every memory access of
the testbench then failed on the final netlist (sign-off gatesim 13 of 24, ``write of 0400 fails``), and
equivalence and rtl failed as well. The script now reads each register's reset value from its name, refuses a
register held inverted where it expects the plain value, and takes resend_q through ``inverted_register_output``.
The run before that one stopped at its end with DPL-0033, because ``filler_placement`` filled the gaps again
around the restored fillers, which it does not see as occupied; fill is now a stage of its own that fills only the
parts of a gap that an added cell leaves.

Not checked here
----------------

@@NOTCHECKED115@@
