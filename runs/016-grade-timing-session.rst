016 Timing session: release 1.1's layout at 125 MHz
=====================================================

Release 1.1's final database and sign-off's slow extraction of it (run 015's build) were timed in mode syn at the
slow corner with the 125 MHz grade's constraints: clk_syn at 8.000 ns with 0.24 ns setup uncertainty, the 5% early
and late derates, and every other clock, budget and exception of the 115 MHz design. Nothing was changed in the
layout or the RTL. The same session with the 115 MHz constraints gives the figures of the released design, for
comparison. Modes ref and shift, whose clocks are unchanged, were timed with the grade's constraints too.

Each session is one OpenROAD run of ``flow/scripts/timing_session.tcl``, and ``flow/scripts/timing_classes.py``
sorts its endpoints into the path classes of the grade's plan::

    SESSION_ODB=<run 015>/signoff/canakkale_pns/layout/final.odb \
    SESSION_SPEF=<run 015>/signoff/canakkale_pns/parasitics/slow_1p08V_125C.spef \
    SIGNOFF_MODE=syn SDC_FILE=flow/constraints/canakkale_pns_125.sdc SESSION_SLACK=0.8 SESSION_OUT=syn_125.tsv \
    openroad -no_init -exit flow/scripts/timing_session.tcl
    python3 flow/scripts/timing_classes.py syn_125.tsv 0.8

Results
-------

.. list-table::
   :header-rows: 1

   * - mode, clk_syn period
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
   * - syn, 8.696 ns (release 1.1)
     - +0.108
     - 0
     - 0
   * - syn, 8.000 ns
     - -0.568
     - -17.66
     - 77
   * - ref, 8.000 ns
     - met, no endpoint within 0.3 ns
     - 0
     - 0
   * - shift, 8.000 ns
     - met, no endpoint within 0.3 ns
     - 0
     - 0

Every failing endpoint is in the spectrum engine, the segment buffer's read register or the alignment loop's
multiplier. By class, in mode syn (worst slack of each class at either period, endpoints that fail at 8.000 ns and
endpoints within 0.3 ns of failing):

.. list-table::
   :header-rows: 1

   * - path class
     - worst at 8.696 ns
     - worst at 8.000 ns
     - failing
     - below +0.3 ns
   * - accumulator read register, product add and 48-bit saturation, write data (``u_acc_*_ram/rdata`` to ``u_accumulate/acc_wdata_*``, ``saturation_pulse``)
     - +0.108
     - -0.568
     - 41
     - 71
   * - segment buffer DOUT into its read register (``u_segment_ram``)
     - +0.168
     - -0.508
     - 2
     - 7
   * - split select into the butterfly output (``u_split/split_select`` to ``u_butterfly/y``)
     - +0.205
     - -0.471
     - 10
     - 17
   * - tag_swap into the split operands (``u_address/tag_swap`` to ``u_split/split_*``)
     - +0.243
     - -0.433
     - 14
     - 18
   * - butterfly operand read (``u_butterfly/u_read`` to ``x``)
     - +0.377
     - -0.299
     - 3
     - 3
   * - alignment multiplier operand (``u_align_loop/operand_scaled`` to ``u_multiplier/x_q``)
     - +0.425
     - -0.251
     - 4
     - 8
   * - butterfly product, round and saturate (``u_butterfly/product`` to ``real_held``, ``saturation_pulse``, ``bank0_wr_data``)
     - +0.475
     - -0.201
     - 3
     - 19
   * - alignment loop, other
     - +0.769
     - +0.093
     - 0
     - 3

The other classes of the plan's table do not fail. The other SRAM reads, the NCO accumulators and CIC integrators
and the residual port registers have no endpoint within 0.8 ns of failing at 8.000 ns. The nearest paths outside
the table are the segment counter in ``u_core_control`` (+0.548 ns), the drift remover of channel A (+0.661 ns) and
scan inputs into the reset synchronizer and register bundle (+0.479 and +0.642 ns).

Conclusions
-----------

The plan's list holds, with two changes. The split select into the butterfly output fails as badly as tag_swap
(-0.471 ns) and is fixed with it, and the classes that the plan feared from the integrators, NCOs, other SRAM reads
and port registers need no work. Each class moves by 0.676 ns, the period change less the uncertainty change, so
the grade needs structural fixes in six units: the accumulator (GR-2), the segment buffer's read (GR-1), the split
and address unit's selects, the butterfly (GR-4) and the alignment multiplier (GR-4). Placement and routing of the
grade's new netlist will move every path, so each fix aims for about 0.3 ns of margin at synthesis estimates.

Hold was not timed in this session, because the period does not enter a hold check inside clk_syn.
