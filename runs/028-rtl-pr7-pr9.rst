028 RTL checks of PR-7 to PR-9: the crossings item, the unit and testbench cases and the function checks
========================================================================================================

Run 028 decided the RTL of three faults that the review of release 1.3 found in every release (PR-7 to PR-9 in
the design review), before any layout carries them. No layout ran. The RTL is the patched copy of commit 3b1dc0b
(``eco/release_1_3.patch``); "release 1.3's RTL" below is the copy of the patch before it (ec0e09e).

Memory crossing (PR-7)
----------------------

The cancel's crossing entry of the ECO configurations names its destinations, the request synchronizer's two
flops. The check reads a final database, so the synthesized copy (the flow's ``1_synth.odb``, as ``make
eco-crossings-fault`` writes it) stood in for one:

.. code-block:: none

   signoff run signoff/canakkale_pns_eco1.toml --only crossings -D flow=<synthesized copy>

   release 1.3's RTL:
   fail reset/u_cdc_access.cancel_q: u_cdc_access.cancel_q, u_cdc_access.u_request_sync.meta_q,
        u_cdc_access.u_request_sync.q: matches no crossing that an earlier entry has not taken
   fail unlisted/syn: ... u_cdc_access.cancel_q (pclk) to u_cdc_access.u_cancel_reset.release_q (clk_syn)

   fixed RTL:
   pass reset/u_cdc_access.cancel_q: 2 crossings
   pass unlisted/syn, unlisted/ref

On both netlists the shift mode failed unlisted/shift and the clock mux's synchroniser items: a netlist before
scan insertion has no scan muxes in front of the mux. The final netlists of releases 1.1 and 1.2 pass them.

A first version of the fix took the access flops off the cancel but kept their answer: an access that the engine
had taken before a presetn still completed after it, and the next access took its read data. The frozen
apb_regfile unit bench (presetn cutting a slow memory access, then reads of entries 9) failed on it with ten
errors; dropped_q, which drops the answer of such an access, passes it at three seeds.

Transfers cut by presetn (PR-8)
-------------------------------

The new stage of the unit bench apb_access_order cuts a CONTROL clear and a window write 2 to 10 ns after the
edge that starts the access phase, the master holding the transfer:

.. code-block:: none

   release 1.3's RTL, seed 1:
   BENCH ERROR CONTROL clear cut by presetn 2 ns into its access phase: pslverr 0
   BENCH ERROR CONTROL clear cut by presetn 5 ns into its access phase: carried out 2 times
   ... (clears carried out twice at 5, 6, 7 and 8 ns)
   fixed RTL: apb_regfile access order seed 1 to 3: PASS

A first version answered every transfer found in its access phase after presetn with PSLVERR. The frozen
apb_regfile unit bench failed it where a transfer starts in the first cycle after presetn (its setup cycle
inside the register file's reset): ``read 0000 ... pslverr 1, expected 504e5301``. taken_q limits the answer to
transfers that the register file took before the reset.

The testbench's design_review run ends with cut_clear (a held clear cut 2 to 9 ns into its access phase). On
release 1.3's RTL it stops at ``clear cut by presetn 2 ns into its access phase ends without PSLVERR``. In the
first function check without cut_clear, mutant 99 (the orphan term inverted) survived; with it, it is caught.

Alignment loop widths (PR-9)
----------------------------

The review case align_loop full scale runs against the patched copy's model:

.. code-block:: none

   release 1.3's RTL:
   align_loop full scale at 125 MHz: FAIL, 2478 outputs over 153646 cycles, 66154 mismatches
   fixed RTL:
   align_loop full scale at 115 MHz: PASS, 3073 outputs over 179634 cycles, 0 mismatches (3073 judged
     samples, 1099 with v1 or v2 past 27 bits, 53 with yb past 26 bits)
   align_loop full scale at 125 MHz: PASS, 3072 outputs over 191000 cycles, 0 mismatches

The phase-path unit benches of the patched copy (its own model, align_loop at both grades, segment_writer with a
27-bit b_in) passed.

Faults and function checks
--------------------------

Each fix taken out again by its patch from tests/cases failed its test: the orphan revert failed the apb_regfile
access order cases at three seeds, the widths revert the full-scale cases at both grades (10107 and 11147
mismatches), and the cancel revert is release 1.3's cdc_access, which fails the crossings item above.

.. list-table::
   :header-rows: 1

   * - check, patched copy of 3b1dc0b
     - 115 MHz
     - grade
   * - ``signoff run --only design,bench,coverage,mutants``
     - 14, 18 of 18, 3 of 3, mutants 2 of 2
     - 14, 18 of 18, 3 of 3, mutants 2 of 2
   * - surviving mutants
     - 90 (engine_memory_access access_busy stuck at 0) and 96 (dropped_q's clear), both equivalent (README)
     - the same
   * - ``make test-eco``
     - pass, 6 min 41 s
     -
   * - review units on the released RTL, ``--expect fail``
     - 9 of 9 cases fail
     -

The lock item was not applicable in the working copy, which has no locked files beside it.

Scope of the layout change
--------------------------

The register names of each configuration's synthesis of the patched copy, against the released synthesis, give
the registers that the layout change must add or remove (synthesis's own numbered names, which move with any
change and here were delay cells that the name pattern also took, left out):

.. list-table::
   :header-rows: 1

   * - module
     - 115 MHz
     - grade
   * - align_loop
     - adds b_aligned[26], yb[26] and operand_base[26], which the released synthesis merged with bits 27 and 28
     - adds b_aligned[26], yb[26], g_operand.v1[27], g_operand.v2[27], g_operand.base[26] and
       g_operand.base_high[13]
   * - cdc_access
     - adds dropped_q; pending becomes pending_q; removes u_cancel_reset's meta_q and release_q
     - the same
   * - apb_regfile
     - adds taken_q
     - the same

So the change adds scan flops to the chains and sinks to the clock tree, and removes two flops from a chain,
which release 1.3's first ECO (no register added) did not need.

Rebuilt starts
--------------

The base flows of both configurations ran again from the committed files (``make final`` and ``make GRADE=125
final`` at 8 threads each, side by side, 14:46 to 17:24), on a machine whose build folder started empty. ``make
check-eco-start`` printed ``6_final.odb: OK`` (release 1.1's MD5 5610431bc8c2ce02e71049ed7a67221c) and
``6_final.def: OK`` (release 1.2's final DEF), so these are the layout change's starts.
