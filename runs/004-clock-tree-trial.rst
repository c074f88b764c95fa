004 Clock-tree trial on the first placement
===========================================

The tree was built with ``clock_tree_synthesis`` on the placed database of run 003 (TRANSFORM_MULTIPLIERS = 4,
flow-mode constraints) and measured by ``flow/scripts/clock_report.tcl`` in each mode. Insertion is the latest
arrival of a rising edge at any register or memory clock pin of the core tree, from the clock's pin, at the slow
corner with the 5% late derate and placement parasitics. Skew is the spread of those late arrivals.

.. list-table::
   :header-rows: 1

   * - variant
     - clk_syn insertion (ns)
     - clk_ref insertion (ns)
     - skew (ns)
     - pclk tree insertion / skew (ns)
   * - buffer distance 100 um, cluster diameter 60 um, balanced levels
     - 4.665
     - 5.652
     - 0.909
     - 2.110 / 0.226
   * - the same without insertion-delay balancing
     - 5.154
     - 5.132
     - 2.830
     - 2.110 / 0.226
   * - buffer distance 250 um, cluster diameter 100 um, balanced levels
     - 4.123
     - 5.110
     - 0.886
     - not run
   * - buffer distance 250 um, cluster diameter 100 um, without balancing
     - 4.560
     - 4.539
     - 2.264
     - not run
   * - scripted gate level, trees only below the gates (``-clk_nets``), 250 um, 100 um, balanced
     - 4.032
     - 4.625
     - 1.204
     - 1.868 / 0.207
   * - limit
     - 2.70
     - 2.70
     - 0.60
     - 2.70 / 0.60

No variant meets the budget. In shift mode scan_clk reached the core tree in 5.77 ns and spread by 3.35 ns over
all four trees (core, register file and the two source reset synchronizers).

The expanded clock path of the latest core register (first variant, syn mode) shows where the time goes:

.. code-block:: none

   clk_syn (in)                         0.214
   clkbuf_0_clk_syn, clkbuf_1_0__f     +0.298   trunk from the south pin
   u_syn_and, u_output_or              +0.262   glitch-free mux
   u_test_mux_core                     +0.361   test mux, 0.112 pF
   clkbuf_0_clk_core ... leaf_74       +1.174   seven levels to the gate
   u_gate_front_a (slgcp_1)            +0.401
   clkbuf_0_clk_front_a ... leaf_184   +1.954   eleven levels, 1,427 sinks

Two things break the budget. The tree builder treats the five architectural gates as macro sinks of clk_core
and balances them against the 448 always-on registers on the same net, so the gates sit seven levels below the
root instead of one. Below each gate, the H-tree adds repeater levels every buffer distance, eleven levels where
the budget allows four. With balancing on, a chain of 37 delay buffers also appeared on the clk_syn trunk, and clk_ref
came out up to 1 ns later than clk_syn (its path was not traced).

The last variant builds the gate level by script: one buffer takes the 448 always-on registers off the root net,
so the test mux drives the five gates and that buffer, and the tree builder gets only the nets below the gates.
The gates then sit one level below the root, and the latest path reads:

.. code-block:: none

   clk_syn (in) to u_test_mux_core      1.198   trunk 0.51, mux 0.26, test mux 0.44 (0.147 pF)
   u_gate_engine (slgcp_1)             +0.731   0.126 pF on a drive-1 gate
   clkbuf_regs_1_ ... leaf_53          +1.712   eight levels, 1,279 sinks
   total, with the late derate          4.032

Against the budget of 2.54 ns this is 0.22 ns over on the trunk and mux, 0.27 ns on the gate and 0.61 ns
under it. The tree builder skipped the always-on net because the inserted buffer already drives it, so those
448 registers hang on one buf_8 and set the 1.2 ns skew. What is left is a tree of our own below each gate (a
buffer beside every gate, three levels at fanout 8 on Metal4 and Metal5, the leaf clusters of 8 from the
placement), or a review of the insertion budget for a core of 2.2 x 1.5 mm, whose gated domains reach 1 mm from
their gate.
