001 First synthesis
===================

The whole RTL was synthesized with the project's flow settings (hierarchical Yosys with the slang front end,
the ABC area script at 8,696 ps, mapping against the slow corner) and TRANSFORM_MULTIPLIERS at its planned value
of 4. The run took 4 min 19 s. The count table comes from ``flow/scripts/cell_count.py`` on ``1_2_yosys.v``.
Logic cells are every cell except buffers and ties, as the size check counts them, and a row sums all instances
of a unit.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - registers
     - buffers
     - area (um2)
   * - spectrum_engine
     - 16,607
     - 1,360
     - 994
     - 218,096
   * - cordic_vector
     - 13,764
     - 1,645
     - 758
     - 201,056
   * - align_loop
     - 11,713
     - 899
     - 958
     - 152,426
   * - cordic_rotate (2)
     - 11,343
     - 1,446
     - 560
     - 168,146
   * - cic_decimator (4)
     - 10,252
     - 1,312
     - 580
     - 146,939
   * - drift_remover (2)
     - 5,422
     - 452
     - 294
     - 67,265
   * - phase_decimator (2)
     - 2,640
     - 272
     - 72
     - 34,165
   * - apb_regfile
     - 1,320
     - 288
     - 132
     - 24,342
   * - phase_unwrap (2)
     - 1,272
     - 116
     - 28
     - 15,690
   * - core_control
     - 1,200
     - 302
     - 104
     - 24,313
   * - crossings (cdc_bundle, cdc_snapshot, cdc_access)
     - 1,886
     - 520
     - 123
     - 39,491
   * - others (segment_writer, nco, wrappers, residual, capture, reset, clock)
     - 2,217
     - 552
     - 134
     - 42,956
   * - total
     - 79,636
     - 9,164
     - 4,737
     - 1,134,885

The count is 2.5 times the planned 31,500 and 84% of the size check's ceiling (1.5 times 63,000). The spectrum
engine, whose multipliers TRANSFORM_MULTIPLIERS sets, holds a fifth of it, so even 2 multipliers leave the block
above twice the plan. The front end and phase path (two rotation CORDICs, four CIC filters, the vectoring CORDIC)
hold half, at about 1.5 registers' worth of gates for every pipeline bit.

The standard cells take 1,134,885 um2 before scan, against the 650,000 um2 of the plan, so the die grows from the
planned 1,975 x 1,315 um core to about 2,300 x 1,530 um at 53%.

The second synthesis, at TRANSFORM_MULTIPLIERS = 2 and with later RTL, counted 69,933 logic cells (spectrum
engine 12,385, align_loop 8,528) and 1,031,929 um2.
