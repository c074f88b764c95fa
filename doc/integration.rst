Integration notes
=================

Canakkale-PNS is delivered as one hard block, canakkale_pns, in IHP SG13G2,
on a die of 2,280.00 x 1,519.56 um. The ADC neighbor connects to its west
edge, the residual receiver and the APB host to its east edge, and the clock
sources, rst_n and the scan controller to its south edge. Nothing connects to
the north edge. The ports and registers are specified in :doc:`interface`, and
the block's behaviour in :doc:`specification`. The block is signed off at
release 1.1 (commit ac81ea8, run 015), whose layout is that of release 1.0
(commit 6a0aa3d, run 014); the items still open are listed in `Open items`_.
Release 1.3 corrects faults of releases 1.0 to 1.2 in both configurations,
each laid out anew on the same outline and pins (see `Release 1.3`_).

Hand-off views
--------------

``make views`` builds every view below except the register description from
the final database into ``build/views``.

Source commit: ac81ea8, release 1.1. The views of the release were made by
``make views`` inside run 015, a clean checkout of that commit through
``make release``, and each passed check-views against that run's layout. The
run's record gives the MD5 checksum of every view. Release 1.0's views
(commit 6a0aa3d, run 014) have a single Liberty model for each mode and
corner and no antenna figures in the LEF, and must be replaced.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - one for each
   * - GDS
     - layout of canakkale_pns with the SRAM macros merged in
     -
   * - LEF
     - abstract with the signal pins on Metal2 and Metal3 and their antenna
       figures, the supply pins on TopMetal1 and the obstructions of the
       block's layers. Nothing is drawn on TopMetal2.
     -
   * - Liberty
     - timing models of the block at its pins, a late (``_max``) and an
       early (``_min``) model that are read as a pair
     - functional mode (syn, ref) and corner (slow, typical, fast)
   * - netlist
     - final Verilog netlist, with the scan chains stitched and the flow's
       buffers and clock tree
     -
   * - SPEF
     - parasitics extracted from the final layout
     - corner
   * - SDC
     - constraints of flow/constraints/canakkale_pns.sdc with the mode set
     - mode (syn, ref, shift)
   * - register description
     - ``doc/canakkale_pns_registers.xml``, committed, in the XML node format
       of the XML2VHDL register map document (Implementation section)
     -

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V). At the fast corner the kit's standard cells are characterized at
-40 C and its SRAM macros at -55 C, and the fast views combine the two.

Timing models
~~~~~~~~~~~~~

Each mode and corner has two models of the cell canakkale_pns, for example
``canakkale_pns_syn_slow_1p08V_125C_max.lib`` and ``..._min.lib``. They
have the same pins and arcs and differ only in clock to output. The late
model gives the latest arrival at each output, and the early model the
earliest, which can be several hundred picoseconds earlier (res_valid in
syn at the slow corner: 3.41 ns late, 2.63 ns early). The chip must read
them as a pair, the late model for max analysis and the early model for min
analysis. In OpenSTA and OpenROAD this is

.. code-block:: tcl

   read_liberty -max canakkale_pns_syn_slow_1p08V_125C_max.lib
   read_liberty -min canakkale_pns_syn_slow_1p08V_125C_min.lib

and in tools that use ``set_min_library``, the late model is the max library
and the early model its min library. Setup at the chip's registers that
capture the outputs then uses the late clock to output, and hold uses the
early one. Read alone, either model gives one side of the outputs wrongly.

The setup and hold arcs at the inputs are the same in both models. Setup is
the latest data path from the pin against the earliest capture clock, hold
the earliest data path against the latest capture clock, each plus the
register's library margin and the worst over every register of that clock
edge. The models also carry the clock latency to the block's registers as
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs. With ideal clocks
OpenSTA takes that latency out of clock to output, so the chip's outputs
timing is only right with propagated clocks.

Every figure contains the block's own derate of 5% (0.95 early, 1.05 late, on
cell and wire delays), with which the block was signed off. The chip must not
derate the block's arcs again. Where the chip derates its own cells with a
global ``set_timing_derate``, the block's instance is set back to 1.0:

.. code-block:: tcl

   set_timing_derate -early 1.0 [get_cells u_pns]
   set_timing_derate -late 1.0 [get_cells u_pns]

If this is left out, the block's late arcs grow by another 5% and its early
arcs shrink by 5%, which is pessimistic on both sides. The chip's derate still
applies to its own wires and cells up to the block's pins.

Clock to output is a table over the whole load on the block's output pin.
The pin's own capacitance in the model stands for the block's wire from its
output buffer to the pin, and the chip adds its load on top. At the pin's
own capacitance the table gives the derated arrival of the final layout, and
its slope is that of the output buffer, scaled by the derate.

The models are made by ``write_timing_model`` in an OpenROAD session with
one corner loaded, the final database and that corner's SPEF read, and the
mode's constraints without driving cells or loads on the ports.
``write_timing_model`` sets the derates aside and gives only the late clock
to output, so ``flow/scripts/views_pair.py`` rewrites its values from the
port figures of the same session, taken once with the derates and once
without. check-views compares every arc of both models with flat timing of
the final netlist, SPEF and SDC at the same corner and mode, and reads each
pair in a chip-level session (``checks/views_chip.tcl``) whose arrivals at
the block's outputs must match flat timing on both sides. Where a
constraint false-paths a check, the model keeps write_timing_model's value
without derates (scan_in[4] to scan_in[7] hold in syn).

Ports
-----

The west edge carries channel A above the middle, adc_clock_select at the
middle and channel B below it. On the east edge the residual output sits
below the middle and the APB port with presetn above it. On the south edge
the four clock pins stand together in the gap of the south macro row, with
rst_n, test_mode, scan_en and chains 0 to 3 to the west of the macros and
chains 4 to 7 to the east.

Every signal pin is a rectangle 0.20 um wide along the edge and 0.72 um deep,
on Metal3 on the west and east edges and on Metal2 on the south edge. Pins
stand at least 4 um apart and at least 30 um from a corner. The supply pins
are described in `Power`_.

Each signal pin of the LEF carries the antenna figures of its net inside the
block, given on the pin's own layer, so that the chip's router can judge the
wire it brings to the pin. ANTENNAGATEAREA is the gate area of the cell
inputs that the net reaches, and ANTENNADIFFAREA the diffusion area of the
output that drives it and of the antenna diodes on it, both summed from the
kit's cell LEF. No port net reaches an SRAM pin. In release 1.1 every output
is driven by a sg13g2_buf_2 (0.7068 um2) and reaches no gate. The inputs
reach 0.1092 to 1.4508 um2 of gate, except test_mode, which reaches 7.6414
um2 and carries 18 diodes (36.2772 um2), and paddr[1:0], which are not
connected. The figures belong to the default oxide model, OXIDE1, the only
one in the kit's rules.

The table below is generated from the final database by
``flow/scripts/port_table.tcl`` (``make port-table``), which rewrites it in
this file. Its positions are those of runs 014 and 015 (one final database, equal to runs 012 and 013), given as pin centres in um
from the lower left corner of the die. The west and east edges are listed
from north to south and the south edge from west to east.

.. port table, written by flow/scripts/port_table.tcl

================  =========  =====  ======  =======  =======
pin               direction  edge   layer   x (um)   y (um)
================  =========  =====  ======  =======  =======
adc_a_data[0]     in         west   Metal3     0.36   837.06
adc_a_ovr         in         west   Metal3     0.36   832.86
adc_a_data[9]     in         west   Metal3     0.36   828.66
adc_a_data[8]     in         west   Metal3     0.36   824.46
adc_a_data[7]     in         west   Metal3     0.36   820.26
adc_a_data[6]     in         west   Metal3     0.36   816.06
adc_a_data[5]     in         west   Metal3     0.36   811.86
adc_a_data[4]     in         west   Metal3     0.36   807.66
adc_a_data[3]     in         west   Metal3     0.36   803.46
adc_a_data[2]     in         west   Metal3     0.36   799.26
adc_a_data[1]     in         west   Metal3     0.36   795.06
adc_a_data[13]    in         west   Metal3     0.36   790.86
adc_a_data[12]    in         west   Metal3     0.36   786.66
adc_a_data[11]    in         west   Metal3     0.36   782.46
adc_a_data[10]    in         west   Metal3     0.36   778.26
adc_clock_select  out        west   Metal3     0.36   761.46
adc_b_data[4]     in         west   Metal3     0.36   744.66
adc_b_ovr         in         west   Metal3     0.36   740.46
adc_b_data[1]     in         west   Metal3     0.36   736.26
adc_b_data[8]     in         west   Metal3     0.36   732.06
adc_b_data[5]     in         west   Metal3     0.36   727.86
adc_b_data[7]     in         west   Metal3     0.36   723.66
adc_b_data[2]     in         west   Metal3     0.36   719.46
adc_b_data[10]    in         west   Metal3     0.36   715.26
adc_b_data[13]    in         west   Metal3     0.36   711.06
adc_b_data[3]     in         west   Metal3     0.36   706.86
adc_b_data[6]     in         west   Metal3     0.36   702.66
adc_b_data[9]     in         west   Metal3     0.36   698.46
adc_b_data[11]    in         west   Metal3     0.36   694.26
adc_b_data[12]    in         west   Metal3     0.36   690.06
adc_b_data[0]     in         west   Metal3     0.36   685.86
paddr[1]          in         east   Metal3  2279.64  1185.66
paddr[0]          in         east   Metal3  2279.64  1181.46
paddr[10]         in         east   Metal3  2279.64  1177.26
presetn           in         east   Metal3  2279.64  1173.06
prdata[19]        out        east   Metal3  2279.64  1168.86
pwdata[29]        in         east   Metal3  2279.64  1164.66
prdata[30]        out        east   Metal3  2279.64  1160.46
prdata[16]        out        east   Metal3  2279.64  1156.26
pwrite            in         east   Metal3  2279.64  1152.06
pwdata[30]        in         east   Metal3  2279.64  1147.86
pwdata[23]        in         east   Metal3  2279.64  1143.66
pwdata[16]        in         east   Metal3  2279.64  1139.46
prdata[22]        out        east   Metal3  2279.64  1135.26
prdata[18]        out        east   Metal3  2279.64  1131.06
prdata[13]        out        east   Metal3  2279.64  1126.86
prdata[0]         out        east   Metal3  2279.64  1122.66
paddr[6]          in         east   Metal3  2279.64  1118.46
paddr[2]          in         east   Metal3  2279.64  1114.26
pwdata[15]        in         east   Metal3  2279.64  1110.06
pwdata[6]         in         east   Metal3  2279.64  1105.86
pwdata[31]        in         east   Metal3  2279.64  1101.66
pwdata[28]        in         east   Metal3  2279.64  1097.46
pwdata[24]        in         east   Metal3  2279.64  1093.26
pwdata[20]        in         east   Metal3  2279.64  1089.06
pwdata[17]        in         east   Metal3  2279.64  1084.86
pwdata[13]        in         east   Metal3  2279.64  1080.66
pwdata[10]        in         east   Metal3  2279.64  1076.46
psel              in         east   Metal3  2279.64  1072.26
prdata[9]         out        east   Metal3  2279.64  1068.06
prdata[6]         out        east   Metal3  2279.64  1063.86
prdata[3]         out        east   Metal3  2279.64  1059.66
prdata[2]         out        east   Metal3  2279.64  1055.46
prdata[27]        out        east   Metal3  2279.64  1051.26
prdata[24]        out        east   Metal3  2279.64  1047.06
prdata[21]        out        east   Metal3  2279.64  1042.86
pwdata[26]        in         east   Metal3  2279.64  1038.66
pwdata[21]        in         east   Metal3  2279.64  1034.46
pwdata[27]        in         east   Metal3  2279.64  1030.26
prdata[10]        out        east   Metal3  2279.64  1026.06
paddr[9]          in         east   Metal3  2279.64  1021.86
pwdata[18]        in         east   Metal3  2279.64  1017.66
paddr[3]          in         east   Metal3  2279.64  1013.46
paddr[12]         in         east   Metal3  2279.64  1009.26
pslverr           out        east   Metal3  2279.64  1005.06
pwdata[8]         in         east   Metal3  2279.64  1000.86
prdata[7]         out        east   Metal3  2279.64   996.66
pwdata[4]         in         east   Metal3  2279.64   992.46
paddr[8]          in         east   Metal3  2279.64   988.26
pwdata[2]         in         east   Metal3  2279.64   984.06
prdata[25]        out        east   Metal3  2279.64   979.86
prdata[4]         out        east   Metal3  2279.64   975.66
prdata[1]         out        east   Metal3  2279.64   971.46
pwdata[22]        in         east   Metal3  2279.64   967.26
prdata[14]        out        east   Metal3  2279.64   963.06
pwdata[19]        in         east   Metal3  2279.64   958.86
penable           in         east   Metal3  2279.64   954.66
prdata[31]        out        east   Metal3  2279.64   950.46
paddr[4]          in         east   Metal3  2279.64   946.26
pwdata[11]        in         east   Metal3  2279.64   942.06
pwdata[0]         in         east   Metal3  2279.64   937.86
pwdata[7]         in         east   Metal3  2279.64   933.66
pready            out        east   Metal3  2279.64   929.46
prdata[8]         out        east   Metal3  2279.64   925.26
prdata[28]        out        east   Metal3  2279.64   921.06
paddr[13]         in         east   Metal3  2279.64   916.86
prdata[11]        out        east   Metal3  2279.64   912.66
paddr[7]          in         east   Metal3  2279.64   908.46
prdata[17]        out        east   Metal3  2279.64   904.26
prdata[26]        out        east   Metal3  2279.64   900.06
pwdata[5]         in         east   Metal3  2279.64   895.86
paddr[5]          in         east   Metal3  2279.64   891.66
prdata[20]        out        east   Metal3  2279.64   887.46
pwdata[1]         in         east   Metal3  2279.64   883.26
paddr[11]         in         east   Metal3  2279.64   879.06
prdata[15]        out        east   Metal3  2279.64   874.86
prdata[23]        out        east   Metal3  2279.64   870.66
prdata[5]         out        east   Metal3  2279.64   866.46
pwdata[3]         in         east   Metal3  2279.64   862.26
prdata[29]        out        east   Metal3  2279.64   858.06
pwdata[14]        in         east   Metal3  2279.64   853.86
pwdata[25]        in         east   Metal3  2279.64   849.66
pwdata[9]         in         east   Metal3  2279.64   845.46
pwdata[12]        in         east   Metal3  2279.64   841.26
prdata[12]        out        east   Metal3  2279.64   837.06
res_data[0]       out        east   Metal3  2279.64   757.26
res_data[10]      out        east   Metal3  2279.64   753.06
res_data[11]      out        east   Metal3  2279.64   748.86
res_data[12]      out        east   Metal3  2279.64   744.66
res_data[13]      out        east   Metal3  2279.64   740.46
res_data[14]      out        east   Metal3  2279.64   736.26
res_data[15]      out        east   Metal3  2279.64   732.06
res_data[16]      out        east   Metal3  2279.64   727.86
res_data[17]      out        east   Metal3  2279.64   723.66
res_data[18]      out        east   Metal3  2279.64   719.46
res_data[19]      out        east   Metal3  2279.64   715.26
res_data[1]       out        east   Metal3  2279.64   711.06
res_data[20]      out        east   Metal3  2279.64   706.86
res_data[21]      out        east   Metal3  2279.64   702.66
res_data[22]      out        east   Metal3  2279.64   698.46
res_data[23]      out        east   Metal3  2279.64   694.26
res_data[24]      out        east   Metal3  2279.64   690.06
res_data[25]      out        east   Metal3  2279.64   685.86
res_data[26]      out        east   Metal3  2279.64   681.66
res_data[27]      out        east   Metal3  2279.64   677.46
res_data[28]      out        east   Metal3  2279.64   673.26
res_data[29]      out        east   Metal3  2279.64   669.06
res_data[2]       out        east   Metal3  2279.64   664.86
res_data[30]      out        east   Metal3  2279.64   660.66
res_data[31]      out        east   Metal3  2279.64   656.46
res_data[3]       out        east   Metal3  2279.64   652.26
res_data[4]       out        east   Metal3  2279.64   648.06
res_data[5]       out        east   Metal3  2279.64   643.86
res_data[6]       out        east   Metal3  2279.64   639.66
res_data[7]       out        east   Metal3  2279.64   635.46
res_data[8]       out        east   Metal3  2279.64   631.26
res_data[9]       out        east   Metal3  2279.64   627.06
res_valid         out        east   Metal3  2279.64   622.86
res_clock_select  out        east   Metal3  2279.64   618.66
scan_in[0]        in         south  Metal2   566.40     0.36
scan_out[0]       out        south  Metal2   570.72     0.36
scan_in[1]        in         south  Metal2   575.04     0.36
scan_out[1]       out        south  Metal2   579.36     0.36
scan_in[2]        in         south  Metal2   583.68     0.36
scan_out[2]       out        south  Metal2   588.00     0.36
scan_in[3]        in         south  Metal2   592.32     0.36
scan_out[3]       out        south  Metal2   596.64     0.36
rst_n             in         south  Metal2   600.96     0.36
test_mode         in         south  Metal2   605.28     0.36
scan_en           in         south  Metal2   609.60     0.36
clk_syn           in         south  Metal2  1145.28     0.36
clk_ref           in         south  Metal2  1149.60     0.36
pclk              in         south  Metal2  1153.92     0.36
scan_clk          in         south  Metal2  1158.24     0.36
scan_in[4]        in         south  Metal2  1909.92     0.36
scan_out[4]       out        south  Metal2  1914.24     0.36
scan_in[5]        in         south  Metal2  1918.56     0.36
scan_out[5]       out        south  Metal2  1922.88     0.36
scan_in[6]        in         south  Metal2  1927.20     0.36
scan_out[6]       out        south  Metal2  1931.52     0.36
scan_in[7]        in         south  Metal2  1935.84     0.36
scan_out[7]       out        south  Metal2  1940.16     0.36
================  =========  =====  ======  =======  =======

.. end of the port table

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - use
   * - clk_syn
     - front-end synthesizer
     - 115 MHz
     - core clock in mode syn
   * - clk_ref
     - instrument reference
     - 100 MHz
     - core clock in mode ref
   * - pclk
     - APB host
     - 50 MHz
     - register file
   * - scan_clk
     - scan controller
     - 25 MHz
     - every scanned flop in mode shift

The four clocks are asynchronous to each other, and none is divided inside
the block. A glitch-free mux passes clk_syn or clk_ref to the core as the
CLOCK register asks (1 for clk_syn, 0 for clk_ref). CLOCK resets to clk_ref,
and rst_n restarts the mux on the selected source, so clk_ref must run
whenever either reset is released.

Switching sources
~~~~~~~~~~~~~~~~~

The mux can only leave a source that is running, so the host must switch to
clk_ref before the synthesizer stops:

1. To run on clk_syn, start the synthesizer and let it settle, write 1 to
   CLOCK, and wait until STATUS.running_syn is 1 and STATUS.switching is 0.
2. To stop the synthesizer, write 0 to CLOCK and wait until
   STATUS.running_syn and STATUS.switching are both 0. Only then stop
   clk_syn.
3. If clk_syn stops while it is selected, the core clock stops. Write 0 to
   CLOCK and pulse rst_n. The mux restarts on clk_ref, and the tables must be
   loaded again (see `Memory contents after a reset`_). Register accesses
   keep working meanwhile, and accesses that need the core end with PSLVERR
   after 64 pclk cycles. The rst_n pulse also discards a memory access that
   the engine had taken before the clock stopped. If clk_syn comes back
   without it, such an access is carried out then, so a window or twiddle
   write that ended with PSLVERR can still change its entry (see
   :doc:`interface`, Memories and crossings).

A handover lasts from the cycle in which the select and the running source
differ until 16 core cycles after they agree again. Through a handover the
block:

- holds the ADC samples at zero and ignores overrange,
- keeps res_valid low,
- clears the converged flag and discards the segment in progress,
- completes a pass in progress on the new clock and counts it, but starts no
  new pass, ends an armed run and sets FLAGS.run_ended_by_switch,
- restarts the front ends and the phase path when it ends, with the NCO words
  of the new source.

The residual resumes once the alignment loop has converged again. How long
that takes depends on the loop settings, and the specification gives the
figures (Clock switching). The spectra must then be cleared and re-armed.

Sample clock at the ADC and residual ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ADC neighbor and the residual receiver follow the running source, not the
register. adc_clock_select and res_clock_select are high while the core runs
on clk_syn and low while it runs on clk_ref or is in reset. They change
together at a core clock edge, called E0 below. A CLOCK write that reverses a
switch after the mux has moved makes them change twice in one handover, and
E0 is then the last change (:doc:`specification`, Clock switching). Both are
launched on the core clock, so a neighbor that steers its own clock mux with
one of them must synchronize it into that mux's clocks.

- The ADC launches adc_a_data, adc_a_ovr, adc_b_data and adc_b_ovr on the
  clock that adc_clock_select names. The sample that it launches after edge
  E0 + 20 of the new clock is registered at E0 + 21 and is the first sample of
  the new stream, which meets NCO phase 0. The samples before it are ignored.
- The residual receiver captures res_data and res_valid on the clock that
  res_clock_select names. res_valid stays low through the handover and until
  the loop has converged again, and it stays low for two core cycles after
  the core's own handover hold, so a receiver still on the departing clock
  never takes a word twice. The receiver must follow res_clock_select before
  res_valid next rises.

Port budgets
------------

Each port is timed against the clock that launches or captures it inside the
block: the running source for the ADC and residual ports, pclk for APB, and
scan_clk for every port in mode shift. The external delays count from the
mean clock arrival at the block's registers, as the sign-off's port budgets
do, and the minimum delay is zero everywhere. Every input is assumed to be
driven by sg13g2_buf_4, and every output to see a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - delay
     - mode syn
     - mode ref
     - mode shift
   * - adc_a_data, adc_a_ovr, adc_b_data, adc_b_ovr
     - input
     - 3.9 ns
     - 4.5 ns
     - 20.0 ns
   * - res_data, res_valid, res_clock_select
     - output
     - 3.5 ns
     - 4.0 ns
     - 20.0 ns
   * - adc_clock_select
     - output
     - 4.348 ns
     - 5.0 ns
     - 20.0 ns
   * - psel, penable, pwrite, paddr, pwdata
     - input
     - 10.0 ns
     - 10.0 ns
     - 20.0 ns
   * - prdata, pready, pslverr
     - output
     - 10.0 ns
     - 10.0 ns
     - 20.0 ns
   * - scan_in
     - input
     - 4.348 ns
     - 5.0 ns
     - 20.0 ns
   * - scan_out
     - output
     - 4.348 ns
     - 5.0 ns
     - 20.0 ns
   * - rst_n, presetn
     - input, release bound
     - 17.392 ns
     - 20.0 ns
     - 80.0 ns

The figures other than the ADC, residual and APB budgets are half the period
of the port's clock. rst_n and presetn are asynchronous. Only their release is
timed, bounded by two core periods from the pin without clock latency, and
their hold is not checked. scan_en is held by case analysis in every sign-off
mode (low in syn and ref, high in shift), and test_mode is static.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - rst_n
     - 4 cycles of the slowest running clock among clk_syn, clk_ref and pclk
       (80 ns at the specified rates)
     - data path, engine, sticky flags, counts, the core's copies of the
       fields, both ends of every crossing, the mux enables
     - register fields and CLOCK. The SRAM contents become undefined.
   * - presetn
     - 2 pclk cycles (40 ns)
     - register fields (to their reset values, CLOCK to clk_ref), the pclk
       end of every crossing, the pclk copies of the status
     - core state and SRAM contents. The core takes the reset field values
       when the register file sends them again.

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers, and either can be applied alone. rst_n is released
in clk_syn, clk_ref and the core clock, and it reaches pclk through two flops
in both directions. As seen from the bus (STATUS.core_reset), the core is in
reset from the transfer whose access phase starts at the third rising pclk
edge after rst_n falls until its own reset has ended and crossed back into
pclk (see :doc:`interface`, Concurrent requests, for the edge counts). No
port accepts a transfer while the logic behind it is in reset. CONTROL and
FLAGS writes and memory accesses end with PSLVERR while the core is in reset,
and no transfer is answered while the register file is in reset.

At power-up:

1. Hold rst_n and presetn low and start clk_ref and pclk. clk_syn may stay
   off.
2. Release rst_n and presetn, in either order, after their minimum lengths.
3. Load the window and twiddle tables and clear the accumulators (see
   `Memory contents after a reset`_).
4. Write the NCO words, and the loop settings where the reset values do not
   suit the signal level, set CONTROL.run, switch to clk_syn if wanted, and
   write CONTROL.arm.

presetn alone returns every field to its reset value, CLOCK included, so a
core running on clk_syn hands over to clk_ref and an armed run ends. The host
then repeats step 4. res_valid falls asynchronously with rst_n, so the
receiver must discard the word of the cycle in which rst_n falls.

test_mode is static and low in functional operation. With test_mode high,
every reset synchronizer passes its raw input, so both resets act straight
from the pins during test.

Memory contents after a reset
-----------------------------

rst_n leaves the contents of all nine SRAMs undefined, and presetn alone
leaves them as they were. The segment buffer and the two transform banks need
no reload, because a segment is written afresh from 512 new converged samples
and every pass loads the banks before it reads them. The window and twiddle
tables and the four accumulators must be loaded again. After rst_n,
STATUS.tables_valid is low and an arm is refused with FLAGS.arm_refused until
the host has done the following, with the engine stopped:

1. Write window entries 0 to 255 (0x0400 to 0x07FC) and then twiddle entries
   0 to 255 (0x0800 to 0x0BFC), each table in ascending order.
2. Write CONTROL.clear and wait until STATUS.busy is 0 and
   STATUS.tables_valid is 1.
3. Write CONTROL.arm.

tables_valid records only that entry 255 of both tables has been written and
a clear has completed since rst_n, in any order. The block cannot tell a
partly written table, so the host must write every entry.

Power
-----

The block's supply pins are its grid straps on TopMetal1, 44 for VDD and 45
for VSS. They are 4.0 um wide and run north to south across the core, with a
pitch of 50.4 um for each net and VDD and VSS alternating 25.2 um apart. The
first VSS strap is centred 25.36 um and the first VDD strap 50.56 um from the
west edge. The standard cells' Metal1 rails connect to them through via
stacks. Over each macro, Metal5 straps cross the macro's Metal4 supply pins
and connect them to TopMetal1. Signals use Metal1 to Metal5.

TopMetal2 belongs to the chip. The block draws nothing on it (none in run
011's final database), so the chip can route straps and signals over the
whole block.

The static IR-drop analysis assumed that the chip feeds the block from its
own TopMetal2 straps running east to west across it:

- one VDD and one VSS strap in every 150 um, each 10 um wide and 5 um from
  its neighbour,
- the VDD straps centred 67.5 um and the VSS straps 82.5 um above the south
  edge, and every 150 um above that,
- a via array at every crossing with a TopMetal1 strap of the same net.

The analysis places one source at the centre of each of these crossings, 440
for VDD and 450 for VSS. ``make power-sources`` writes them into
signoff/canakkale_pns.toml from the grid. With that feed, run 014 gave a
static drop of 0.043% on VDD and 0.042% on VSS against the specification's 3%
per rail. The 3% covers the drop inside the block only. The drop in the
chip's network down to the crossings adds to it, so the chip must share the
rail budget between the two levels. A feed with other crossings changes the
figure, and the analysis must then be repeated with those crossings as
sources.

Scan
----

The block has full scan in eight chains on scan_in[7:0] and scan_out[7:0],
shifted by scan_clk at 25 MHz. Every flop is on a chain except the four
flops of the glitch-free mux.

.. list-table::
   :header-rows: 1

   * - chain
     - scan flops
     - lockup latches
   * - 0
     - 1,154
     - 0
   * - 1
     - 1,154
     - 0
   * - 2
     - 1,153
     - 0
   * - 3
     - 1,154
     - 0
   * - 4
     - 1,154
     - 2
   * - 5
     - 1,153
     - 1
   * - 6
     - 1,154
     - 1
   * - 7
     - 1,153
     - 1
   * - total
     - 9,229
     - 5

The figures are those of run 014's final database (the same chains as runs 012 and 013). test_mode is held high
for the whole test. It passes scan_clk through four test muxes to the core
tree, the register file's tree and the clock pins of the clk_syn and clk_ref
reset synchronizers, and it makes every reset synchronizer pass its raw input.
scan_en high shifts the chains and opens every clock gate through its test
enable. With scan_en low a capture runs on scan_clk, with each clock gate
following its functional enable. rst_n and presetn must be held high while
shifting.

Each chain takes the flops of the small trees first (the register file and
the reset synchronizers of clk_syn and clk_ref) and those of the core tree
last. Where a chain passes from one tree to the next, a lockup latch
(sg13g2_dllrq_1, transparent while the launching tree's clock is low) joins
the two. In run 014 chain 4 has one after the clk_ref and one after the
clk_syn reset synchronizer, and chains 5 to 7 have one after the register
file.

The synthesized netlist has no chains, because the RTL ties scan_out low.
Scan flops replace the plain ones at the floorplan and are stitched after
global placement, so only the final netlist carries the chains, and test
patterns must take their order from it. ``make check-scan`` traces every chain
in the final netlist and shifts a pattern through it.

The four flops of the glitch-free mux (syn_meta_q, syn_enable, ref_meta_q
and ref_enable_q in u_clock_control/u_clock_mux) stay off the chains, because
scanning them would let shift mode glitch the functional clocks. They run on
the falling edges of the raw clk_syn and clk_ref and are cleared by rst_n.

125 MHz grade
-------------

The 125 MHz grade, canakkale_pns_125, drops into the place of the 115 MHz
block: the same die, pins by edge, order and shape, supply pins, register
map and reset behaviour. A chip whose synthesizer runs clk_syn at 125 MHz
takes the grade's views, and one at 115 MHz takes release 1.1's. The
grade's views are release 1.2's (commit b00029e, run 024, SIGNOFF PASS in
the whole sign-off run and in ``signoff run --release``).
``make GRADE=125 views`` builds them into ``build/views_125`` from the
grade's final database and flow/constraints/canakkale_pns_125.sdc, with the
same scripts, file names and checks as release 1.1's views: GDS, LEF with
antenna figures, late and early Liberty models for syn and ref at slow,
typical and fast, netlist, SPEF for each corner and SDC for syn, ref and
shift; the register description is release 1.1's. In run 024 ``make
GRADE=125 check-views`` passed on them: every arc of the twelve Liberty
models within 0.1 ps of derated flat timing, chip-level arrivals within
5% or 20 ps, the LEF's outline and 174 pins those of the GDS, and its
antenna figures (93 gate, 77 diffusion) those of the grade's final netlist.
The run record gives each view's MD5 checksum.

.. list-table::
   :header-rows: 1

   * - what differs from the 115 MHz views
     - 115 MHz (release 1.1)
     - 125 MHz grade
   * - clk_syn period in the SDC and the syn models
     - 8.696 ns, 0.26 ns setup uncertainty
     - 8.000 ns, 0.24 ns setup uncertainty
   * - residual word after the ADC sample that completes its decimated
       sample
     - its cycle in the 64-cycle slot
     - 15 core cycles later in the same slot
   * - spectrum pass, segment ready to last accumulator write (2
       multipliers)
     - about 6,250 core cycles
     - about 6,760 core cycles
   * - segment buffer read register
     - single-cycle path
     - two-cycle path from the macro's clock (an exception inside the
       block, not seen at the pins)

The port budgets of the grade are those of the 115 MHz block in ns (ADC
input 3.9 ns and residual output 3.5 ns in syn, APB 10 ns each way), and every
other port keeps half its clock's period, now 4.000 ns on clk_syn. The LEF of
the grade must equal release 1.1's outline and pins, which sign-off's frozen
check holds against the 115 MHz floorplan. Its antenna figures follow the
grade's own netlist and are not the same numbers (release 1.1: 93 gate and
78 diffusion figures).

Release 1.3
-----------

Release 1.3 corrects six faults of releases 1.0 to 1.2 (PR-1 to PR-3 and
PR-7 to PR-9 in :doc:`design_review`) and makes a memory access wait for the
field crossing (PR-4), in both configurations. The changes are a patch of
the RTL, and each configuration's layout is built anew from the patched RTL
by the flow's stages and settings of its release: synthesis, placement on
release 1.1's core, clock tree, routing and the flow's timing repair. Ports,
pins, outline, memory windows and constraints stay as they were; sign-off's
frozen check holds the pins, their order and the outline of both layouts
against the 115 MHz floorplan of release 1.1. b_aligned, yb and two Farrow
sums gain a bit (PR-9), the memory crossing loses the reset synchronizer of
its cancel (PR-7), and a transfer that presetn cuts after it was taken ends
with PSLVERR (PR-8).

.. list-table:: Errata of releases 1.0 to 1.2
   :header-rows: 1
   :widths: 6 30 30 30

   * - id
     - condition
     - effect
     - workaround in releases 1.0 to 1.2
   * - PR-1
     - CONTROL.run falls while the loop is converged, in the core cycle in
       which the loop judges a sample (about one fall in 64). presetn alone,
       whose send brings run low, can do the same.
     - When run rises again, one stale residual word leaves a few core
       cycles after the restart, while STATUS.converged is low.
     - Discard residual words for 128 core cycles after the write of
       CONTROL.run = 1. No true word can leave earlier than 256 core cycles
       after the restart, because the loop judges its first sample four
       decimated samples after it.
   * - PR-2
     - A restart (CONTROL.restart, a rise of CONTROL.run or the end of a
       handover) comes early in a pass's load, the segment base is not 0,
       and the loop converges again before the load ends. This needs a small
       ALIGN_CONV.hold (1 at 115 MHz and up to about 3 at 125 MHz in the
       review's cases).
     - The writer starts again at address 0 and overwrites words that the
       loader has not read yet. The pass accumulates wrong spectra and sets
       no flag.
     - Keep ALIGN_CONV.hold at 16 or more (the reset value is 32). The
       writer's first store after a restart then comes at least
       (3 + hold) x 64 core cycles after it, later than the end of any load
       (about 1,070 core cycles at most).
   * - PR-3
     - ALIGN_CONV.enter_shift is below exit_shift, or large enough that
       ``PR << enter`` wraps in 40 bits, so a sample can be judged both good
       and bad.
     - Such a sample does not end the run of good samples. STATUS.converged
       can rise earlier than specified, and residual and segment words leave
       for samples that the specification does not send.
     - Keep enter_shift at or above exit_shift and at most 14 (the reset
       values are 4 and 2). No sample is then both good and bad.
   * - PR-7
     - presetn falls, or a memory access times out, while the core takes a
       memory access, close to a core clock edge.
     - The engine can write a window or twiddle entry at a wrong address,
       and the engine clock gate can give a short pulse. STATUS.tables_valid
       stays high, so every later spectrum can be wrong without a flag.
     - Assert presetn only with no memory access in progress, and load the
       tables again after a time-out or after a presetn that can have met
       one.
   * - PR-8
     - presetn falls in the first access cycle of a transfer, after the
       register file has answered it, and the APB master, which presetn
       does not reset, keeps the transfer.
     - The register file carries the transfer out a second time after the
       reset. A CONTROL strobe pulses twice (a second clear sets
       FLAGS.arm_refused, a restart restarts the data path twice), and a
       memory write or a FLAGS clear is repeated.
     - Reset the APB master with presetn, or write no CONTROL strobe while
       presetn can fall.
   * - PR-9
     - Drift-free B beyond about half of full scale, with a loop gain above
       about 3.2 or samples of alternating sign.
     - yb or the Farrow sums v1 and v2 wrap, so a residual word is off by
       2^26, a segment word clamps with the wrong sign and the MU and G
       updates follow the wrong residual.
     - None in the settings. Drift-free B within plus and minus 2^22 never
       wraps.

The workarounds are derived from the RTL and were not simulated on the
released design.

Releases 1.0 to 1.2 also start a memory access without waiting for the field
crossing or for the send after rst_n. At the specified clocks the bundle
still reaches the core about 40 ns ahead of the access, but while a source
switch pauses the core clock both can reach the core at the same edge.
Release 1.3 makes the access wait, which adds up to 6 wait states to an
access that directly follows a core-bound write. The interface now also
gives the reset value of STATUS.core_reset as 0 (PR-5) and states that a
memory write that times out can still land when the core clock returns
(PR-6). These two describe every release, and the RTL is unchanged there.

.. list-table:: Hand-off views of release 1.3
   :header-rows: 1

   * - view
     - against releases 1.1 and 1.2
   * - GDS
     - new layout, same outline
   * - netlist
     - new
   * - SPEF
     - new, every corner
   * - Liberty
     - new, every mode and corner
   * - LEF
     - the same outline, pins and pin order; the antenna figures follow the
       new netlist and are not the same numbers
   * - SDC
     - the same constraints and values. Each port delay names as its
       reference pin the register nearest the clock's mean arrival, which
       the constraints choose on the final database (``at_mean_arrival`` of
       sign-off's SDC library), so the register named can differ; the port
       budgets that sign-off checks against that arrival passed
   * - register description
     - STATUS.core_reset has the reset value 0x0 (1 before)

The views are built and checked with the scripts and checks of releases 1.1
and 1.2 (``make views`` and ``make check-views`` with release 1.3's folder,
as ``make signoff`` runs them), and check-views passed on the views of both
layouts in runs 029 and 030. Their sign-off gave +0.172 ns of setup and
+0.051 ns of hold slack at 115 MHz (release 1.1: +0.108 and +0.045 ns), and
+0.242 ns and +0.050 ns at the grade (release 1.2: +0.151 and +0.043 ns).
The LEF of each has release 1.1's outline and 174 pins; its antenna figures
are 93 gate and 78 diffusion figures at 115 MHz and 93 and 77 at the grade.
The run records give each view's MD5 checksum of those working builds; the
release runs will give the release's.

The layouts have no spare cells, so a later fix is again an ECO on all
layers or a new layout.

Open items
----------

Release 1.1 is signed off: run 015, a clean checkout of commit ac81ea8
through ``make release``, said SIGNOFF PASS in the whole sign-off run and in
``signoff run --release``, and every own check passed. What stays open or
was not checked:

- LVS and DRC treat the SRAMs as the kit's black boxes, and the density
  rules were not checked. Sign-off's clock-pin slew check does not count the
  SRAMs' clock pins (u_bank0_ram A_CLK read 0.229 ns at the slow corner
  before the ECO rounds; the ECO rounds hold the clock pins they read under
  0.185 ns at slow, worst 0.183 ns).
- Release 1.0's Liberty models gave one clock-to-output value per arc, from
  late timing without the block's derates. Against derated flat timing their
  early clock to output is late by up to 621.7 ps (res_valid, syn, slow
  corner), and their setup arcs are short by up to 338.4 ps (paddr[2]), so a
  chip that used them must move to the pairs of release 1.1. Release 1.0's
  LEF carries no antenna figures, which the views of release 1.1 carry.
- The models carry the block's 5% derate and no other on-chip variation.
  Both models of a pair take the load slope of clock to output from
  write_timing_model's table, which is that of the output buffer, and where
  the constraints false-path a check (scan_in[4] to scan_in[7] hold in syn)
  the arc keeps write_timing_model's value without derates. Shift has
  constraints only and no model.
- The LEF's antenna figures and their check read the kit's cell and SRAM
  LEFs the same way (a pin listed on several layers counts with its largest
  figure). Only the connections come from separate sources, the final
  database for the figures and the final netlist for the check.
- The select ``tag_swap`` fans out over the butterfly's operand field
  through buffer chains; its paths are met by the flow's repair (syn's
  worst setup path at the slow corner, +0.108 ns, is no longer one of
  them), not by a register structure.
- The flow's global-route estimate of setup does not correlate with the
  extracted figure (-0.83 ns against -0.60 ns before the ECO rounds).
- With the loop settings' reset values the alignment loop reconverges
  within 512 decimated samples only from half to four times the workload's
  phase deviation in the reference model (:doc:`specification`, Clock
  switching); a host whose level lies outside that range
  must program ALIGN_STEP. The model's test at a small fluctuation level is
  kept as an expected failure and listed as a miss.
