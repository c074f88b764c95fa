011 First routed run and the whole sign-off
============================================

Run 010's last clock tree went through repair after the tree, global routing, detailed routing, antenna repair,
fill and stream-out, and then ``make signoff``: the whole ``signoff run`` and every own check on the final views.
The stages were run one at a time in the working copy with the committed scripts (8 threads), so the database
is what ``make final`` builds, but it was not rebuilt from a clean checkout in one go.

.. image:: 011-routed.png

Routing
-------

Global routing finished without overflow. Metal2 is the busiest layer:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          225320        126207           56.01%             0 /  0 /  0
   Metal3          437829        217282           49.63%             0 /  0 /  0
   Metal4          559736         82564           14.75%             0 /  0 /  0
   Metal5          741705         87187           11.75%             0 /  0 /  0

Repair at global route took the flow-mode setup from -0.62 to -0.19 ns and hold from -0.51 to +0.02 ns
(280 hold buffers), and placed 144 antenna diodes. Detailed routing on the kit's pin grid reached 0 violations
in its fifth iteration (16,745 after the first) in 24 minutes. The first attempt routed as cleanly but then
stopped in legalization (``DPL-0036``), because the 12 diodes for the 7 nets that still broke antenna rules had
no free site among the fill, and the database was lost. Routing now writes its database first, and antenna
repair is a stage of its own that takes the fill out, inserts the diodes, puts the fill back and routes again.
Two rounds (12 diodes, then 1) left no antenna violation and no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - wire length, Metal2 / Metal3 / Metal4 / Metal5
     - 3.81 m: 1.00 / 1.59 / 0.58 / 0.64 m
   * - vias
     - 565,941
   * - router violations, antenna violations
     - 0, 0
   * - design area with the tree, repair and diodes (fill excluded)
     - 1,973,979 um2
   * - utilization counted as the specification counts it
     - 53.10%

Sign-off
--------

Every check but drc finished within 27 minutes, and drc with its extra rules took 84 minutes. The figures
below are from its log; the pending list carries each miss. The run was made without ``--record``, so
runs/signoff.csv has no row yet and the check ``record`` stays open.

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, placement, macros, grid, routing, antenna, power, ir, parasitics, corners, electrical, sdc, constrained, exceptions
     - pass
   * - structure, crossings
     - failed for want of entries (paddr[1:0] unread, 501 unlisted crossings); with the [[allow]] and [[crossing]] entries now in the configuration, ``--only crossings,structure`` passes
   * - rtl
     - 23 registers of the RTL have no partner, bits of the vectoring CORDIC's angle accumulator that synthesis found constant, and 256 registers differ through them; listed under [[retimed]] after the run
   * - slack
     - setup -0.696 ns in syn at the slow corner (26 endpoints), hold -0.055 ns at 2 to 6 scan-shift endpoints
   * - clocks
     - clock-pin slew 192 ps at 8 pins, and the clk_ref reset synchronizer's first stage 1.82 ns from the mean of the port registers; with the [[timing.offset]] entry below, ``--only clocks`` leaves the slew alone
   * - lvs
     - pass, the SRAMs as the kit's black boxes
   * - drc
     - pass: 0 markers in the kit's main and extra rules (density not checked, the SRAMs as the kit's black boxes)

The setup miss is one fanout tree. ``u_split/split_valid`` selects the butterfly's operands through chains of
``sg13g2_buf_2`` that the routed wires load with up to 0.27 pF:

.. code-block:: none

   2  123.0130  0.3407  0.6285   3.5441 v u_spectrum_engine/u_split/split_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   8  265.7811  0.8447  0.8033   7.2764 ^ u_spectrum_engine/u_butterfly/fanout9191/X (sg13g2_buf_2)
   1   99.8024  0.6728  0.9447   8.2211 v u_spectrum_engine/u_butterfly/_10067_/Y (sg13g2_inv_1)
                                10.8453   data required time
                               -11.5413   data arrival time

Repair at global route saw these nets at the nominal extraction estimate, and sign-off reads them with the
maximum RC (1.12 times the capacitance). A repair round on the routed database with sign-off's parasitics is the
next step, together with the hold endpoints, which are scan hops between leaves of different branches.

The clk_ref reset synchronizer is clocked from the clk_ref pin through its test mux and reaches its first stage
at 0.70 ns, against a mean of 2.53 ns for the registers on port paths. Its only port is the asynchronous
rst_n, so it is listed under [[timing.offset]] with that reason.

Own checks
----------

``make signoff`` ran the own checks one after another beside the sign-off. The wire scan of check-utilization
on the routed database took over half an hour, so the loop was stopped after it had started and the
remaining checks were run side by side with the same make targets and views.

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - check-clock-tree
     - fails: insertion 2.943 ns (clk_syn) and 2.933 ns (clk_ref), skew 0.741 ns in every mode (extracted parasitics; 0.423 ns at the tree in run 010)
   * - check-scan
     - passes: 9,226 of 9,226 scan flops on the eight chains
   * - check-fourstate
     - passes
   * - check-switch-netlist
     - passes: shortest pulse 4.348 ns high and low, 5,506 pulses
   * - check-switch-timed
     - passes at both corners: the shortest pulse around any of the 11 switches equals the steady low phase of clk_syn (4.218 ns slow, 4.297 ns fast); STA duty distortion +0.135 ns (slow), gating checks at u_syn_and and u_ref_and met by 0.459 and 0.356 ns of hold
   * - check-power
     - passes: idle 7.234 mW against 84.095 mW, 8.6%, typical corner, 99.9% of pins annotated
   * - check-utilization
     - 53.10% counted (58.93% with the flow's buffers, ties and tree), and the outline, keep-out, placement, pin and grid lines pass; its scan of every routed wire for layers above Metal5 had not finished after 75 minutes, so the routing-layer and chain lines have no verdict (sign-off's routing check found no signal wire above Metal5)

The clock trunks from the pins are plain repeater chains, so the glitch-free mux's gates and its enable flops
take their clock from one buffer. On the stock builder's trial tree the same timed check found clk_ref runts of
0.561 ns (slow) and 0.271 ns (fast), because that builder had put twelve delay buffers ahead of ``u_ref_and``
and two ahead of the enable flops.

Not run or not finished
-----------------------

No repair round on the routed database was run, so the setup and hold misses above stand as routed. The
design was not rebuilt from a clean checkout in one ``make signoff``. check-utilization's wire scan had not
finished when it was stopped.
