021 125 MHz grade: split sums and the loader start on the placement
===================================================================

The grade's first placement (``make GRADE=125 synth floorplan pdn place timing``, NUM_CORES=4) met setup in syn
at 8.000 ns by only +0.008 ns, with placement parasitics and ideal clocks. Two classes of the spectrum engine stood
at the front of the report:

- the split's bins, 42 endpoints within 0.6 ns, worst +0.008 ns. The butterfly handed the split the full 36-bit
  sum of each product pair, and the sum's last bit crossed the engine to ``bin_bb``, ``bin_im`` and ``bin_aa``
  through two ``buf_8`` repeaters and an inverter loaded with 0.342 pF.
- the pass start, 5 endpoints, worst +0.051 ns. ``res_clock_select`` in core_control feeds the source switch
  decode, the sequencer gates ``pass_start`` with it, and the net then runs about 1.5 ns of wire buffers to the
  loader, whose counters take it through six more gates.

.. code-block:: none

   6.060 ^ u_spectrum_engine/u_butterfly/_10379_/Y (sg13g2_xnor2_1)
   6.808 v u_spectrum_engine/u_split/_1518_/Y (sg13g2_inv_4)
   7.377 ^ u_spectrum_engine/u_split/bin_bb[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   0.008   slack (MET)

   4.053 v u_spectrum_engine/u_sequencer/_072_/Y (sg13g2_nand4_1)
   5.684 v u_spectrum_engine/u_loader/_157_/Y (sg13g2_nor2_2)
   7.344 ^ u_spectrum_engine/u_loader/sample[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   0.051   slack (MET)

Fixes
-----

The butterfly already registered the carry out of the low 16 bits of each pair in the product cycle. It now
registers the low 16 bits as well, so the split's bins take a 20-bit sum of the upper parts beside the registered
low bits, in the same cycle as before. The first try shared that adder with the clamp: the bins came to +0.745 ns,
but the wire to the split loaded the adder's last bit (0.075 pF, 0.84 ns in an ``xnor2_1``) and the butterfly's own
write data fell from +1.650 to +0.005 ns. The kept version gives the split a second adder whose carry comes from a
register of its own, and both carry registers carry keep so that synthesis cannot merge them. The negate of the
second product is decoded a cycle ahead from the stage tags and registered for the low addition, which took the
tag decode off that path (+0.232 ns in the first try).

In the engine the grade registers ``pass_start`` with the segment base (``loader_request``) and gives the loader
the registered pair, so the loader starts one cycle later with the base of the start cycle. The loader itself and
its proof are unchanged. Registers in the loader would have been simpler, but any new wire declared in
engine_loader changed the order of the cells in the 115 MHz netlist, while a single declaration in the engine did
not, so the register sits in the engine.

Results
-------

Worst slack in syn at the slow corner from the grade's ``4_place.odb`` (placement parasitics, ideal clocks), read
with ``find_timing_paths`` per class.

.. list-table::
   :header-rows: 1

   * - class
     - before (main at 02e361b)
     - shared adder
     - kept
   * - butterfly product to split bins
     - +0.008 (42 within 0.6)
     - +0.745 (0)
     - +0.437 (2)
   * - ``res_clock_select`` to the loader
     - +0.051 (5)
     - no path
     - no path
   * - ``res_clock_select`` to the engine (then ``u_address/write_count``)
     - +0.051
     - +1.797
     - +1.199
   * - butterfly to bank write data
     - +1.650
     - +0.005
     - +0.041 (30 within 0.3)
   * - inside the butterfly
     - +0.890
     - +0.232
     - +0.469
   * - align_loop (not changed)
     - +0.072
     - +0.001
     - +0.049
   * - design, syn
     - +0.008
     - +0.001
     - +0.041
   * - spectrum_engine at synthesis (logic cells, registers, um2)
     - 12,948, 1,848, 196,647
     - 12,576, 1,841, 194,818
     - 12,731, 1,843, 196,473

Both classes are off the front of the report. The design's margin grew only from +0.008 to +0.041 ns, because the
product registers now feed two adders, one of which the placer puts towards the split. The butterfly's write data
is the first class to fix next (a register stage between the butterfly and the split would give the wire its own
cycle and move read_request and bin_valid together by one cycle). The align_loop paths moved by placement alone.
Hold at fast is -0.270 ns before clock tree, as before (-0.274).

The 115 MHz netlist keeps MD5 06e7587722630d8bfafd18975a4d82d8. The butterfly, engine and accumulator unit
benches pass in both grades, the segment read proof passes, and the locked bench passes 18 of 18 on the grade
(segment_cycles 16,384). Nothing was routed, so the routed loss of 0.1 to 0.3 ns is not yet known for these paths.
