008 Placement with registered APB answers and per-group restart copies
======================================================================

Commit 9fad7a7 went through synthesis, floorplan, grid, placement with repair, the per-mode timing, the
clock-tree trial and the floorplan check, with the settings of run 007. Against run 007 the RTL answers APB
from flops and gives each unit group its own copy of the restart register (commit 0b57905). The datapath
changes of commit 6e3b86f and the registered NCO words of commit 9f20da6 are not in this run.

.. image:: 008-placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - logic cells at synthesis
     - 69,933
     - 70,090
   * - setup WNS / TNS syn (ns)
     - -2.286 / -12.3
     - -0.035 / -0.1
   * - setup WNS / TNS ref (ns)
     - -2.286 / -2.3
     - +1.229 / 0
   * - setup WNS / TNS shift (ns)
     - -3.715 / -7.3
     - +6.678 / 0
   * - hold WNS / TNS at fast, ideal clocks (ns)
     - -0.268 / -44.9
     - -0.264 / -45.4
   * - placed area (um2)
     - 1,860,625
     - 1,861,906
   * - utilization, counted / with buffers and ties
     - 52.92% / 56.40%
     - 52.94% / 56.44%
   * - floorplan check
     - pass
     - pass
   * - clock-tree trial, syn: insertion / skew (ns)
     - 4.399 / 1.009
     - 4.088 / 0.837
   * - clock-tree trial, ref: insertion / skew (ns)
     - 5.629 / 1.009
     - 5.203 / 0.837
   * - clock-tree trial, shift over all trees: skew (ns)
     - 2.726
     - 2.564

The APB port path is gone, and placed timing in mode syn is inside the trial target of -0.43 ns. Four
endpoints fail, all in the spectrum engine, from the pass-phase register ``u_butterfly/q_transform`` through the
operand selection and one product into the bank write data (-0.035 ns), and one in the alignment loop
(-0.001 ns). Commit 6e3b86f registers those operands, so the next run should clear them.

.. code-block:: none

   unit                         endpoints    wns_ns      tns_ns
   u_spectrum_engine                    4    -0.035      -0.086
   u_align_loop                         1    -0.001      -0.001

Hold fails at the fast corner by 0.264 ns on the accumulator write data into the SRAM inputs with ideal clocks.
This is left to hold repair after the tree, which is not built in the flow yet.

The clock tree still misses its budget by about 1.4 ns (syn) and 2.5 ns (ref), and the skew by 0.24 ns. The
tree builder puts the five gates several levels under the root and builds eight to eleven levels below each
gate where the budget allows four, so the next step is a scripted tree of three levels under each gate.
