002 First floorplan and placement
=================================

The netlist of run 001 went through the project's stages to a legal placement: ABC buffers removed (4,737),
9,160 registers scan-replaced before the grid (the four enable flops of the glitch-free mux left out), die sized
for 53%, nine macros, pins, grid, global placement, stitching, port buffers and electrical repair. No timing
repair ran.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after scan replacement
     - 1,214,815 um2
   * - die, core
     - 2,325.12 x 1,549.80 um, 2,294.40 x 1,519.56 um
   * - utilization at the floorplan
     - 53.01%
   * - placed design area
     - 1,953,340 um2 (56%)
   * - repair_design
     - 6,459 buffers on 1,005 nets
   * - setup WNS / TNS, flow constraints
     - -4.65 ns / -16,114 ns
   * - stage time (floorplan, grid, placement)
     - 72 s, 40 s, 6 min 49 s

Three faults of the scripts came out of this run, and each was fixed before run 003.

The floorplan check failed on macro spacing (``u_acc_aa_ram`` and ``u_acc_bb_ram`` 39.82 um apart against two
halos of 20 um) because ``place_macro`` snaps a macro by up to 1.2 um. Neighbours now keep two halos and 2 um.
The 2 um slivers of rows this left between the halos then stopped the grid (PDN-0179, unrepaired channels on
Metal1), so ``cut_rows`` drops row pieces shorter than 20 um.

The check traced only 3,150 of the 9,160 scan registers, because repair puts buffers between a register and the
next scan input. It now follows buffers and inverter pairs.

In flow mode with test_mode free, test_mode's input delay reached every clock pin through the test muxes as data
(WNS of -39 ns in the first timing session). The flow mode now holds test_mode low and leaves only scan_en free.
check_setup also reported every core register as clocked by two clocks in mode syn: it traces clk_ref past the
constant on the glitch-free mux, so the blocked side's AND is also disabled in each mode, and the functional
clocks at the test muxes in shift mode.

The worst paths were butterfly products into the bank write data (-4.2 ns), behind chains of sg13g2_buf_1 that
repair_design built on the reset and select nets.
