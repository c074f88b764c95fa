010 Placement repair and the scripted clock tree
=================================================

The RTL of run 009 (frozen from this run) went through a new floorplan and placement, and then through four
clock-tree variants, each judged at the slow corner with the 5% late derate and placement parasitics by
``flow/scripts/clock_report.tcl``. The routed run that followed is run 011.

Placement
---------

Run 009's worst paths were not logic. A ``sg13g2_nand2_1`` drove 0.158 pF with a 1.47 ns slew into the
split's bin registers, and an ``xnor2_1`` drove 0.146 pF with 1.89 ns in the alignment loop:

.. code-block:: none

   2    0.158    1.469    1.142    5.957 v u_spectrum_engine/u_butterfly/_09843_/Y (sg13g2_nand2_1)
   4    0.199    1.413    1.893    7.851 ^ u_spectrum_engine/u_split/_1430_/Y (sg13g2_inv_1)
   3    0.146    1.887    1.432    7.710 ^ u_align_loop/_07123_/Y (sg13g2_xnor2_1)

Liberty allows 2.5 ns and 0.3 pF, so electrical repair left these wires alone, and the removal of rebuffer chains
took away the buffers that setup repair had put there. Repair now holds nets to 40% of both limits
(REPAIR_SLEW_MARGIN and REPAIR_CAP_MARGIN of 60) and runs again after the chains are removed. The floorplan
also got routing tracks on the cells' pin grid (0.48 um across, 0.42 um up, Metal1 to Metal5), and the
glitch-free mux and the source test muxes are fixed just south of the clock root. Run 009 had left the mux
150 um away beside its own flops, which cost 0.56 ns between the mux and the root.

.. list-table::
   :header-rows: 1

   * - figure (placement, ideal clocks)
     - run 009
     - run 010
   * - setup WNS syn / ref / shift (ns)
     - -0.300 / +0.964 / +6.661
     - +0.045 / +1.309 / +6.431
   * - setup TNS syn (ns)
     - -2.9
     - 0
   * - hold WNS, fast corner (ns)
     - -0.267
     - -0.269
   * - utilization, counted
     - 53.08%
     - 53.09%

Clock tree
----------

The stock builder's trees of runs 004 and 009 (4.31 ns insertion from clk_syn, 5.51 ns from clk_ref, 0.89 ns
skew) are replaced by a tree built in ``flow/scripts/clock_tree.tcl``. The root drives the five architectural
gates and one buffer for the always-on registers and memories. Each branch starts with buffers beside its gate
and is split top down into compact groups by recursive bisection, fanout 8 at every level, with leaf buffers of
eight sinks. Four layouts of that tree were tried on run 010's placement.

.. list-table::
   :header-rows: 1

   * - variant
     - insertion syn / ref (ns)
     - skew (ns)
   * - groups placed at their centroid, stock builder for the trunks from the pins
     - 3.50 / not measured
     - branches unbalanced
   * - buffers placed where their region is nearest the parent, stock builder for the trunks
     - 2.89 / 3.63
     - 0.748
   * - the same with repeater chains as trunks
     - 2.85 / 2.84
     - 0.738
   * - the same, balanced at the buffers that drive leaf buffers
     - 2.93 / 2.91
     - 0.423
   * - limit
     - 2.70 / 2.70
     - 0.60

Centroid placement put a group's buffer in the middle of a spread region, so paths turned back on themselves.
One front-end sink 500 um from its gate ran through 2,350 um of tree and arrived at 3.50 ns. Placing each
buffer at the point of its region nearest the parent keeps every path close to its Manhattan length.

The stock builder, which still built the trunks from the clock pins, balanced the clk_ref trunk against the mux
flops' inverter and put eight delay buffers on the way to ``u_ref_and``:

.. code-block:: none

   delaybuf_7_15076/A (sg13g2_buf_16 @1164,671) 1.031
   clkbuf_0_clk_ref/A (sg13g2_buf_16 @1154,747) 1.14
   u_clock_control/u_clock_mux/u_ref_and/A (sg13g2_and2_2 @1147,754) 1.347

The trunks are now plain chains of ``sg13g2_buf_16`` every 250 um. Balancing adds delay cells ahead of early
branches. It was first done ahead of the branch buffers' children, which left the spread inside each subtree
(0.74 ns), and is now done ahead of every buffer that drives leaf buffers. The tree then holds 1,410 buffers and
310 delay cells, trunks and shift balancing included. In
shift mode the register file and reset synchronizer trees get their delay on the scan_clk input of their test
muxes alone. The last variant goes on to routing.

The latest path of the last variant, syn mode:

.. code-block:: none

   clk_syn pin to u_syn_and           0.548   trunk of 4 buffers over 762 um
   glitch-free mux and test mux       0.594
   clock gate (slgcp_1)               0.374   u_gate_phase, two branch buffers
   branch buffer to latest leaf       1.41    four levels, up to 1,700 um from the root

Insertion misses its limit by 0.23 ns. Three different trees have now missed it (the stock builder, the
scripted gate level over the stock builder of run 004, and this one), so the miss stands in the pending list
with this figure and cause. The trunk and the muxes take 1.14 ns before the first gate, and the far corners of
the die are 1,700 um of tree from the centre.
