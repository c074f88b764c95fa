007 Fanout repair without sg13g2_buf_1
======================================

In run 005 half of the delay on the worst core paths sat in fanout trees that repair_design had built from
sg13g2_buf_1 (0.3 to 0.4 ns a stage at the slow corner), on shift amounts, the restart net and the multiplier
operands. The placement of run 005 was repeated from its grid database with sg13g2_buf_1 added to the cells
that repair may not use (``RESIZE_DONT_USE`` in the flow settings, now the default). Nothing else changed.
Placement took 15 min 26 s, 5 minutes more than in run 005, for 357 rebuffer cells removed after the first
repair pass.

.. image:: 007-placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 007
   * - violating endpoints after electrical repair, flow mode
     - 9,387
     - 2,843
   * - setup WNS syn, whole design (ns)
     - -2.271
     - -2.286
   * - setup WNS syn, inside the core (ns)
     - -0.637
     - -0.438
   * - setup TNS syn (ns)
     - -49.5
     - -12.3
   * - setup WNS / TNS ref (ns)
     - -2.271 / -2.3
     - -2.286 / -2.3
   * - setup WNS / TNS shift (ns)
     - -4.055 / -8.0
     - -3.715 / -7.3
   * - hold WNS / TNS at fast, ideal clocks (ns)
     - -0.268 / -43.7
     - -0.268 / -44.9
   * - placed area (um2)
     - 1,848,316
     - 1,860,625
   * - utilization, counted / with buffers and ties
     - 52.92% / 56.03%
     - 52.92% / 56.40%
   * - trial global route
     - no overflow, 4.69 m
     - no overflow, 4.69 m (Metal2 49.3%, Metal3 48.5%)
   * - clock-tree trial, syn: insertion / skew (ns)
     - 4.466 / 1.070
     - 4.399 / 1.009
   * - clock-tree trial, ref: insertion / skew (ns)
     - 5.693 / 1.070
     - 5.629 / 1.009
   * - clock-tree trial, shift over all trees: insertion / skew (ns)
     - 4.099 / 2.785
     - 4.040 / 2.726

Failing endpoints in mode syn after this run:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - WNS (ns)
     - worst path
   * - APB ports
     - 1
     - -2.286
     - ``paddr[11]`` to ``pslverr`` through logic, with half the pclk period outside on each side
   * - spectrum_engine
     - 55
     - -0.438
     - ``u_butterfly/q_transform`` (the pass phase) through the operand selection and one 17 x 17 product
       into ``u_split/bin_im[30]``, 48 cells
   * - drift_remover (A)
     - 12
     - -0.190
     - not read yet
   * - align_loop
     - 2
     - -0.167
     - the LMS step shift, as in run 005

The core now misses the placed target of -0.43 ns by 8 ps, on the butterfly's product alone, and the restart and
CIC paths of run 005 pass. The floorplan check passes and ``signoff run --early`` on this database gives the
same verdict as in run 005.
