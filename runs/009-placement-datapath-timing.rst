009 Placement with the datapath timing changes
==============================================

Commit 9f20da6, with the clock gate placement fix of commits f5694a3 and 3d6fe1a, went through every stage
with the settings of run 008. Against run 008 the RTL registers the alignment loop's shift selects and
operands a step ahead, splits each butterfly product over two stages with the rounding folded in, registers
the drift removal's operands, and registers the NCO words of the running source. The first attempt stopped in
legalization (DPL-0033): the script had put ``u_gate_phase`` on ``u_gate_front_a``, because both gates' sinks
lie to the west of the root and a firm cell is never moved. The script now steps a gate to the next row until
it is free.

.. image:: 009-placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 009
   * - logic cells at synthesis
     - 70,090
     - 71,317
   * - die (um)
     - 2,262.72 x 1,508.22
     - 2,280.00 x 1,519.56
   * - utilization, counted / with buffers and ties
     - 52.94% / 56.44%
     - 53.08% / 56.58%
   * - setup WNS / TNS syn (ns)
     - -0.035 / -0.1
     - -0.300 / -2.9
   * - setup WNS / TNS ref (ns)
     - +1.229 / 0
     - +0.964 / 0
   * - setup WNS / TNS shift (ns)
     - +6.678 / 0
     - +6.661 / 0
   * - hold WNS / TNS at fast, ideal clocks (ns)
     - -0.264 / -45.4
     - -0.267 / -47.0
   * - placed area (um2)
     - 1,861,906
     - 1,895,456
   * - floorplan check
     - pass
     - pass
   * - clock-tree trial, syn: insertion / skew (ns)
     - 4.088 / 0.837
     - 4.305 / 0.890
   * - clock-tree trial, ref: insertion / skew (ns)
     - 5.203 / 0.837
     - 5.512 / 0.890
   * - clock-tree trial, shift over all trees: skew (ns)
     - 2.564
     - 2.701

The paths of run 008 are gone, and setup in mode syn stays inside the trial target of -0.43 ns. The new worst
paths run from the second product stage of the butterfly into the split's bin sums, where two products and
the previous sum meet in one cycle, and through the alignment loop's multiplier:

.. code-block:: none

   unit                         endpoints    wns_ns      tns_ns
   u_spectrum_engine                   19    -0.300      -2.160
   u_align_loop                         6    -0.240      -0.753

   Startpoint: u_spectrum_engine/u_butterfly/product[0][0]$_DFF_P_
   Endpoint: u_spectrum_engine/u_split/bin_im[33]$_DFFE_PP_

The extra registers cost 1,227 logic cells and 27,000 um2 of cells, and the die grew by 17 x 11 um to keep 53%.
The split's bin sum can take one more stage, since a bin has four cycles with two multipliers. That is left
for the next RTL change, together with the scripted clock tree.
