019 First placement of the 125 MHz grade
========================================

The grade's flow was run through placement, the clock tree and global routing on the RTL of release 1.1, in which
the top only passes SPEED_GRADE to the spectrum engine and the alignment loop. No unit uses the parameter yet, and
synthesis maps for area (ABC_AREA = 1), so the grade's netlist is byte for byte the 115 MHz configuration's netlist
and the run measures the flow and the 8.000 ns clock alone. The stages ran with 4 threads, and the three timing
sessions with one thread each:

.. code-block:: none

   make GRADE=125 synth floorplan pdn place NUM_CORES=4
   make GRADE=125 timing NUM_CORES=1
   make GRADE=125 check-floorplan check-drop-in
   signoff run signoff/canakkale_pns_125.toml --early build/flow_125/4_place.odb -j 4
   make GRADE=125 cts grt NUM_CORES=4

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - synth
     - 212
   * - floorplan, with the utilization step and the outline check
     - 141
   * - pdn
     - 7
   * - place
     - 940
   * - timing, three modes side by side
     - 50
   * - check-floorplan
     - 13
   * - signoff --early
     - 252
   * - check-drop-in (the 115 MHz floorplan first, 80 s, when it is missing)
     - 55
   * - cts
     - 425
   * - grt
     - 1,675

The floorplan stage first derived the utilization at which floorplan.tcl draws release 1.1's core, and the outline
check then found release 1.1's die, core and rows:

.. code-block:: none

   outline: cells and macros 1778614 um2 on a core of 2249.28 x 1489.32 um, CORE_UTILIZATION 0.530988
   floorplan: cells 1145345 um2 after scan replacement, macros 633268 um2, die 2280.00 x 1519.56 um, core 2249.28 x 1489.32 um, utilization 53.09%
   pass  outline: rows 664 1372330

The placed database passed every item of the floorplan check, with the utilization reported (53.12% counted,
57.25% with the flow's buffers and ties), and the frozen check found its pins, pin order and outline equal to the
115 MHz floorplan's. The early sign-off passed sdc, constrained and exceptions (SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 placement (run 015) at 8.696 ns
     - release 1.1 placement at 8.000 ns
     - grade placement at 8.000 ns
   * - setup WNS / TNS syn (ns), failing endpoints
     - -0.045 / -0.1, 2
     - -0.721 / -31.2, 101
     - -0.100 / -0.3, 7
   * - setup WNS ref / shift (ns)
     - +1.219 / +6.434
     - +1.219 / +5.738
     - +1.840 / +5.738
   * - hold WNS / TNS at fast, ideal clocks (ns)
     - -0.269 / -55.2
     - -0.269 / -55.2
     - -0.269 / -55.2
   * - setup after the tree, flow mode (ns)
     - -0.18 / -0.51
     -
     - -0.06 / -0.15
   * - setup at global route before and after repair, flow mode (ns)
     - -0.92 and -0.83 / -6.71
     -
     - -0.75 and -0.51 / -8.24
   * - global route overflow
     - 0
     -
     - 0
   * - placed area (um2)
     - 1,917,310
     -
     - 1,917,720

Placement repair at 8.000 ns found 155 failing endpoints after electrical repair (64 at 8.696 ns) and left 7 of
them. The worst placed path is the segment buffer's read, whose register stands apart from the macro's pins behind a
chain of five buffers:

.. code-block:: none

   ^ u_segment_ram/g_512x32.u_macro/A_DOUT[20] (RM_IHPSG13_1P_512x32_c2_bm_bist)   6.834
   ^ wire11935/X (sg13g2_buf_8)                                                      7.528
   ^ u_segment_ram/rdata[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)                            7.531
   -0.100   slack (VIOLATED)

The remaining endpoints are the accumulate sums (u_accumulate/acc_wdata_re) and the butterfly output behind the
split select, the classes that the timing session on the released layout found at -0.568 ns and -0.471 ns. The
placement estimate with repair at the grade's clock thus reads about 0.47 ns better than extraction of the routed
release, and the global-route estimate of release 1.1 read 0.94 ns worse than its sign-off. Neither stage can
judge a timing fix of the grade by its slack alone, so the fixes are judged on the extracted routed database.

Routing, antennas, the engineering change rounds, the final database and sign-off were not run for the grade. The
115 MHz configuration did not synthesize to release 1.1's netlist: the instance u_align_loop carries the source
position rtl/canakkale_pns.sv:594.44 instead of 594.14, because its parameter override stands on the instance's
line ahead of its name.
