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

Grade placement
---------------

The grade's first placement (commit 02e361b) met setup in syn at 8.000 ns by +0.008 ns, with placement
parasitics and ideal clocks, and half of its 20 worst endpoints were in the loop (4_place_syn.setup.rpt)::

    Endpoint: u_align_loop/delta[29]$_DFFE_PP_
       0.000    0.000    0.000 ^ u_align_loop/update_shift[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                         0.072   slack (MET)
    Endpoint: u_align_loop/mu_next[32]$_DFFE_PP_
       0.000    0.000    0.000 ^ u_align_loop/gain_sum[32]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                         0.133   slack (MET)

The first path shifts the 52-bit update product by ks_mu or ks_g and clamps it to 33 bits in one cycle, and the
second clamps MU or G and adds delta in one cycle. Below them, ``d0`` took b_in from the drift remover into a
25-bit difference (+0.327 ns), and the Farrow sums fed ``g_operand.base`` (+0.841 ns).

The grade now registers the shifted product (``g_update.shifted``) and the clamped accumulator (``clamp_base``)
at the step in which the product is complete and loads delta a step later. The low 13 bits of d0 and their
borrow are taken from b_in when the sample arrives and the high bits from b0 and b1 in the next cycle, and the
three Farrow sums are registered before the base select. A pass ends three steps later, out_valid follows
in_valid after 48 cycles, and the loop adds 180 registers (align_loop 135,111 um2 at synthesis against
121,517 um2). The grade was synthesized, floorplanned and placed with the flow's own stages::

    make GRADE=125 synth floorplan pdn place timing FLOW_DIR=build/flow_125 NUM_CORES=4

Every endpoint in ``u_align_loop`` was then listed with its worst path from ``find_timing_paths`` at slow, mode
syn, on each 4_place.odb with placement parasitics.

.. list-table::
   :header-rows: 1

   * - loop endpoint class, worst slack at placement (ns)
     - before (02e361b)
     - after
   * - delta
     - +0.072
     - +3.409
   * - mu_next
     - +0.133
     - +1.369
   * - gain_sum
     - +0.136
     - +1.318
   * - d0 (after, also ``g_delay.difference_low`` from b_in)
     - +0.327
     - +3.915 (+2.383)
   * - Farrow sums (before ``g_operand.base``, after ``g_operand.v1`` to ``v3``)
     - +0.841
     - +0.696
   * - new registers ``g_update.shifted``, ``clamp_base``
     -
     - +2.120, +3.244
   * - multiplier half products
     - +1.038
     - +0.713
   * - magnitude (logic unchanged)
     - +1.439
     - +0.670
   * - worst loop endpoint
     - +0.072 (delta)
     - +0.670 (magnitude)
   * - design, mode syn: setup WNS, TNS
     - +0.008, 0.0
     - -0.108, -0.236 (u_split/bin_bb[28])
   * - placed design area, utilization on the fixed core
     - 1,956,986 um2, 54.16%
     - 1,975,443 um2, 54.65%

Every loop endpoint has more than 0.4 ns. The Farrow sums gained nothing. Their three-operand sums still take
about 6 ns, because synthesis maps each path only as fast as the period requires and the mux it no longer
drives was given back as area. The multiplier and magnitude classes have the same logic as before and moved
with the placement, as did the split operands of the spectrum engine, which now fail by up to 0.108 ns
without any change there.

The unit bench passes in both configurations. At 125 MHz it counts 9,700 difference loads (4,498 with a
borrow), 19,257 delta loads (2,935 clamped) and 19,259 base loads (2,652 from a clamped sum), and
``tests/cases/align_delta_unregistered.patch``, which loads the mu delta a step early, fails it with 546,796
mismatches::

    python3 tests/unit/run_phase_units.py --build build/unit/phase_125 --speed-grade 125 \
        --patch tests/cases/align_delta_unregistered.patch align_loop

The locked bench passes 18 of 18 on the grade. The residual starts at sample 185, 12,030 cycles after the
restart anchor (12,015 at 115 MHz), and bench_pass_cycles_bound is 6,903. The 115 MHz netlist keeps MD5
06e7587722630d8bfafd18975a4d82d8, and its canonical RTLIL is byte for byte the same as before. Clock tree,
routing and extraction were not run, so the 0.1 to 0.3 ns that routing has cost is not yet taken off these
figures, and hold was not checked beyond the placement report (-0.268 ns at fast with ideal clocks, against
-0.274 ns before).
