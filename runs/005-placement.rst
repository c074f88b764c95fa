005 Placement at TRANSFORM_MULTIPLIERS = 2
==========================================

The RTL with TRANSFORM_MULTIPLIERS = 2 (69,933 logic cells, 1,031,929 um2) went through every stage with the
fixes of runs 002 and 003, then through the per-mode timing, the floorplan check, a trial global route and the
clock-tree trial. Stage times on 8 threads: synthesis 4 min 20 s, floorplan 1 min, grid 40 s, placement
10 min 1 s, timing 2 min 30 s for the three modes, trial route 1 min 30 s, clock-tree trial 4 min 10 s.

.. image:: 005-placement.png

The picture shows the placed cells by group: front end A (blue) and B (cyan) in the west third, the phase path
(green) in the middle, the alignment loop and residual (olive) and the register file (purple) in the east strip,
the spectrum engine (red) around the banks, in the loader band and in the accumulation channel, the memory
wrappers' read registers (orange) at the macro pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 2,262.72 x 1,508.22 um, 2,232.00 x 1,477.98 um
   * - utilization, counted as the specification counts it
     - 52.92% (56.03% with the flow's buffers and ties)
   * - scan
     - 8,835 registers in 8 chains of 1,104 or 1,105, 5 lockup latches
   * - trial global route
     - no overflow, Metal2 49.4%, Metal3 48.4%, Metal4 10.9%, Metal5 14.6%, 4.69 m of wire
   * - floorplan check
     - pass
   * - ``signoff run --early`` on the placed database
     - lock, sdc, constrained and exceptions pass in all three modes (SIGNOFF PARTIAL), 25 exceptions

.. list-table:: Slow-corner setup and fast-corner hold after placement, ideal clocks
   :header-rows: 1

   * - mode
     - setup WNS (ns)
     - setup TNS (ns)
     - WNS inside the core (ns)
     - hold WNS (ns)
   * - syn
     - -2.271
     - -49.5
     - -0.637
     - -0.268
   * - ref
     - -2.271
     - -2.3
     - 0 or better
     - -0.268
   * - shift
     - -4.055
     - -8.0
     - 0 or better
     - -0.268

The worst path in every mode runs from an APB input to pslverr (pready too in shift). Both ports have
half the pclk period outside the block, so any logic between them fails by the whole of its delay plus the
uncertainty. The register file has to answer from registers.

The worst paths inside the core, mode syn:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - WNS (ns)
     - path
   * - align_loop
     - 72
     - -0.637
     - ``step[4]`` through the variable shift of the LMS update into ``delta[20]``, 33 cells, half of the delay in
       sg13g2_buf_1 fanout trees on the shift amount
   * - spectrum_engine
     - 56
     - -0.536
     - ``u_butterfly/x[0][24]`` through one 17 x 17 product into ``g_multiplier[1].high[25]``, 35 cells
   * - cic_decimator (q, B)
     - 14
     - -0.516
     - ``u_core_control/restart`` into ``u_cic_q_b/delay_q[69]``, restart fanning out across the front ends
   * - drift_remover (B)
     - 35
     - -0.420
     - not read yet
   * - nco (A, B)
     - 7
     - -0.273
     - not read yet

Against the target of -0.43 ns for placed WNS in mode syn, the core misses by 0.21 ns and the pclk ports by
1.84 ns.

The clock-tree trial on this placement (buffer distance 250 um, clusters of 8 within 100 um, balanced levels):

.. list-table::
   :header-rows: 1

   * - mode
     - tree
     - sinks
     - insertion (ns)
     - skew (ns)
   * - syn
     - core, from clk_syn
     - 8,176
     - 4.466
     - 1.070
   * - syn, ref
     - register file, from pclk
     - 666
     - 1.903
     - 0.043
   * - ref
     - core, from clk_ref
     - 8,176
     - 5.693
     - 1.070
   * - shift
     - core, from scan_clk
     - 8,176
     - 4.099
     - 1.070
   * - shift
     - all four trees, from scan_clk
     - 8,846
     - 4.099
     - 2.785

The limits are 2.7 ns and 0.6 ns. Run 004 gives the breakdown and what the tree needs next.
