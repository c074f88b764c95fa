017 Alignment multiplier pipelined for the 125 MHz grade
========================================================

Run 016 left four endpoints of the alignment loop failing at 8.000 ns, from ``operand_scaled`` into the
multiplier's input register ``x_q`` (-0.251 ns), and the loop's multiplier itself had been near-critical since
run 008. With ``SPEED_GRADE`` at 125, align_loop's ``MULTIPLY_PIPELINE`` registers the addend select with the low
13 bits of the multiplicand sum, adds the high 16 bits in the next step into ``operand_base``, and lets the
multiplier split the multiplicand at bit 14 and register both half products. A pass takes six steps instead of
four, and out_valid follows in_valid after 45 cycles instead of 33. The specification's alignment loop section
gives the schedule.

The first build of the grade came out with no ``operand_base`` at all and the multiplier's x tied off.
yosys-slang had elaborated the unpipelined selects, whose clocked branch the parameter disabled
(``end else if (!MULTIPLY_PIPELINE)``), as undriven, so the whole operand path was swept as unknown while the
Verilator bench passed. The selects now take a constant zero on their own lines, and the grade's netlist of
align_loop from a generic yosys synthesis passes the unit vectors (588,537 cycles, no mismatch).

Both configurations were synthesized with the flow's stock synthesis step, the grade with its define, period and
constraints on the command line::

    make synth FLOW_DIR=build/flow115 NUM_CORES=4
    make synth FLOW_DIR=build/flow125 NUM_CORES=4 VERILOG_DEFINES="-D CANAKKALE_PNS_125" \
        ABC_CLOCK_PERIOD_IN_PS=8000 SDC_FILE=$PWD/flow/constraints/canakkale_pns_125.sdc

The 115 MHz netlist has MD5 06e7587722630d8bfafd18975a4d82d8, release 1.1's. Each grade netlist was timed in
OpenSTA at the slow corner in mode syn, with the slow standard-cell and SRAM Liberty files, ``link_design
canakkale_pns``, the grade's SDC and ``report_checks -path_delay max`` to every D pin in ``u_align_loop`` and
``u_align_loop/u_multiplier``. The clocks are ideal and there are no wires, so these are synthesis estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - path class, worst slack at 8.000 ns (ns)
     - before (commit ca04462)
     - after
   * - operand select into the multiplicand (``operand_scaled`` to ``x_q``; after, ``addend_scaled`` to
       ``low_sum`` and ``base_high`` to ``operand_base``)
     - +2.964
     - +3.782
   * - multiplier (``x_q`` to ``product``; after, ``y_q`` to the half products and ``low_product`` to
       ``product``)
     - +2.603
     - +3.186
   * - into y, r and yb
     - +3.200
     - +5.609
   * - Farrow sums into the base register (``d1`` to ``operand_base``; after, to ``g_operand.base``)
     - +2.980
     - +2.748
   * - ``update_gain`` to ``mu_next``
     - +3.158
     - +2.916
   * - ``product`` to ``product_sum``
     - +3.396
     - +3.054
   * - worst endpoint of align_loop
     - +2.603
     - +2.748
   * - align_loop logic cells, registers, area at synthesis
     - 8,798, 804, 118,179 um2
     - 8,983, 897, 121,517 um2
   * - design logic cells, registers, area at synthesis
     - 71,298, 9,233, 1,060,093 um2
     - 71,613, 9,326, 1,061,739 um2

The operand class gains 0.818 ns at synthesis. Added to its -0.251 ns of run 016, that leaves about +0.57 ns on
the released placement, above the 0.3 ns that the grade's fixes aim for, if the class keeps its placement penalty
(3.2 ns between the synthesis estimate and the extracted figure). The multiplier gains 0.583 ns. The last three
classes have the same logic before and after and lost 0.23 to 0.34 ns to the synthesis of a different netlist.
The Farrow sums are now the loop's worst path at synthesis, and run 016 put the loop's other paths at +0.093 ns,
so they are the first to check on the grade's placement.

The unit bench passes in both configurations, and the locked bench passes on the grade::

    python3 tests/unit/run_phase_units.py --build build/unit/phase align_loop
    python3 tests/unit/run_phase_units.py --build build/unit/phase_125 --speed-grade 125 align_loop
    signoff run signoff/canakkale_pns_125.toml --only lock,design,bench -j 4 --out <scratch>

.. list-table::
   :header-rows: 1

   * - run
     - 115 MHz design
     - 125 MHz grade
   * - align_loop unit bench
     - pass, 9,628 outputs over 559,091 cycles
     - pass, 9,626 outputs over 588,537 cycles, 57,797 operand loads, 17,277 with a carry into the high half
   * - align_loop unit bench with ``tests/cases/align_operand_carry_lost.patch``
     - not applicable (the patch changes the grade's logic)
     - fails, 544,983 mismatches
   * - locked bench (lock, design, bench)
     - 18 of 18 pass
     - 18 of 18 pass
   * - first residual word of the workload run after the restart anchor
     - sample 185, 12,015 cycles
     - sample 185, 12,027 cycles
   * - bench_segment_cycles, bench_pass_cycles_bound
     - 16,384, 6,354
     - 16,384, 6,376

The residual keeps its sample and arrives 12 core cycles later. The longest time from the residual word that
completes a segment to the end of its pass grew by 22 cycles, well inside the segment period of 16,384 cycles.
Placement, routing and extraction of the grade's netlist were not run, and hold was not timed.
