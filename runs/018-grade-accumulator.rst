018 125 MHz grade: accumulator read-to-write stages
===================================================

On release 1.1's final database with clk_syn at 8.000 ns, the accumulator's read-modify-write was the worst class
of the grade: 41 endpoints from the read registers at the accumulator pins (``u_acc_*_ram/rdata``) through the
48-bit add and clamp into ``acc_wdata_*`` and ``saturation_pulse``, worst -0.568 ns in syn at the slow corner.
The routed path spends 0.79 ns in the loaded read register, 3.6 ns in the carry chain and 3.5 ns in the clamp,
whose overflow select reaches the 48 data bits through five buffers:

.. code-block:: none

   2.32   u_acc_re_ram/rdata[2]$_DFF_P_/CLK
   3.12 ^ u_acc_re_ram/rdata[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   6.72 ^ u_spectrum_engine/u_accumulate/_2898_/Y (sg13g2_nand2_2)
   8.46 ^ u_spectrum_engine/u_accumulate/fanout7888/X (sg13g2_buf_2)
  10.22 ^ u_spectrum_engine/u_accumulate/acc_wdata_re[10]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)
  -0.57   slack (VIOLATED)

The accumulators are single-port, and the write has priority, so a longer path must keep every write off the
read slots. Reads repeat every 2 cycles at 4 multipliers and every 4 at 2 or 3, which makes every even
read-to-write distance collide at 4 multipliers and every multiple of 4 collide at 2 or 3. The grade therefore
adds two stages (SUM_STAGES = 2, distance 5 instead of 3): the low 24 bits are added with their carry, then the
high 25 bits, and the clamp goes in front of the write data register. The 115 MHz design keeps its processes.

Three layouts of the two stages were synthesized for the grade (``make synth`` with ``-D CANAKKALE_PNS_125``,
``ABC_CLOCK_PERIOD_IN_PS=8000`` and the grade's SDC) and timed with OpenSTA on ``1_2_yosys.v`` at the slow corner,
clk_syn 8.000 ns, 0.24 ns uncertainty, ideal clocks and no wires. The kept layout is the third row.

.. list-table::
   :header-rows: 1

   * - stage layout
     - spectrum_engine area (um2)
     - registers
     - worst stage slack (ns)
   * - 115 MHz design, one stage of add and clamp
     - 175,086
     - 1,346
     - +3.69
   * - add cut at bit 24, stages loaded with bin_valid
     - 201,188
     - 1,784
     - +4.47
   * - add cut at bit 24, stages loaded every cycle
     - 192,341
     - 1,784
     - +4.54
   * - whole add in the first stage, clamp in the second
     - 196,658
     - 1,740
     - +3.72

For the kept layout the three stages end at 3.00 ns (low half), 3.01 ns (high half) and 1.49 ns (write data),
against 3.85 ns for the 115 MHz design's single stage. Split at the same points, the routed path of release 1.1
gives stages of about 2.6, 2.5 and 3.8 ns, so about +3.5 ns is expected after routing. Charging the whole routed
penalty of the old path (4.27 ns between its synthesis estimate and the routed slack) to the worst new stage
still leaves +0.27 ns. The spectrum engine grows by 63 logic cells, 438 registers and 17,255 um2 before scan
replacement. The whole design grows by 16,117 um2 (1,060,093 to 1,076,210 um2), since other units map a little
differently at 8,000 ps.

The 115 MHz configuration synthesizes to release 1.1's netlist (``1_2_yosys.v`` MD5
06e7587722630d8bfafd18975a4d82d8). The accumulator unit bench passes at 2, 3 and 4 multipliers in both
configurations, the spectrum engine bench passes in both, and the locked testbench passes on the grade.

Not run: placement, routing and extraction of the grade, so the routed figures above are estimates from the
released layout.
