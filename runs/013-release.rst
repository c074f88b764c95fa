013 Release run: a clean checkout through make signoff, and leaves kept off the memories
========================================================================================

Run 013 is the release run. Commit 63efc9c was cloned into an empty folder, ``build/`` was linked to an empty
folder, and one command built everything from the committed files and signed it off:

.. code-block:: none

   make signoff NUM_CORES=8 SIGNOFF_JOBS=14

Every stage ran at 8 threads (NUM_CORES, pinned, as in run 012); the sign-off run took 14 jobs. Nothing was run
by hand between the stages, and no stage was restarted. A first clone, of 41f4809 with the pending row still in, was stopped in
synthesis after a minute, since a pending row with nothing under it fails its check; 63efc9c takes the row off.

.. image:: 013-routed.png

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason (run 012)
   * - the clock tree splits a leaf group whose centroid falls on a memory or its halo: the larger side keeps the
       leaf at its own centroid, the smaller side gets a buffer of its own (``clkbuf_*_far``) driven by the leaf
     - the three registers over the clock-pin slew limit (184.8 ps at typical) sat on leaf ``clk_engine_0_2_3_7``,
       whose group straddled ``u_bank0_ram``: the tree put the leaf at (1688.9, 555.8) um, inside the macro,
       legalization moved it to (1691.5, 665.3) above the macro, and its wires ran back across it to the
       read-data registers below (0.20 pF of wire)
   * - a memory's clock pins are placed by their pins, not by the macro's centre, when the sinks are grouped
     - the SRAMs' clock pins lie on the bottom edge, 68 um below the centre that the grouping used
   * - balancing counts a far buffer as part of its leaf's branch
     - the first trial of the split stopped in balancing, since the leaf then looked like a branch of its own
   * - sign-off's job count is its own variable (SIGNOFF_JOBS)
     - the stages stay at the thread count they repeat at, while sign-off takes the free cores
   * - the pending row for the clock-pin slew was taken off before the run
     - a row with nothing under it fails its check; the run decides whether it comes back

Stages
------

Wall times from the stages' log files (8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 2.2
   * - floorplan, grid
     - 0.8
   * - placement with scan stitching and repair
     - 10.8
   * - clock tree, balancing in syn and shift, repair after the tree
     - 4.4
   * - global route with repair and antenna diodes
     - 13.4
   * - detailed route
     - 29.0
   * - antenna repair (three rounds: 98, 48 and 2 diodes, each routed again)
     - 41.9
   * - ECO, one round (extraction 1, repair and routing 44)
     - 45.0
   * - final, GDS
     - 2.2
   * - sign-off and own checks beside it
     - 88 (sign-off run, DRC its longest check; the own checks ran beside it)

The placed database is the same file as run 012's (same checksum), since nothing before the tree changed.

Tree
----

The tree split 11 leaf groups at a memory (3 under the accumulate gate, 8 under the engine gate) and added 11
buffers. Leaves standing on a macro at the tree, before legalization: 8 in run 012, 1 now (a far buffer of two
loads, ``clkbuf_engine_0_2_6_2_far``, on a macro's halo line). ``clkbuf_engine_0_2_3_7`` now stands below
``u_bank0_ram`` at (1669.2, 464.2) um beside the read-data registers, and the three registers above the macro hang
on its far buffer.

The split costs skew. Within a split leaf the far side arrives one buffer later, and the near side earlier than
before, since its leaf now stands beside it: the spread under ``clkbuf_engine_0_2_3`` grew from 0.108 to
0.257 ns at the tree. ``make check-clock-tree`` on the final database (slow, late derate, extracted):

.. code-block:: none

   mode syn: clk_syn through u_clock_control/u_test_mux_core/u_cell, 8568 sinks, insertion 2.413 ns (limit 2.70), skew 0.418 ns (limit 0.60), late max to early min 0.614 ns, pass
   mode ref: clk_ref through u_clock_control/u_test_mux_core/u_cell, 8568 sinks, insertion 2.405 ns (limit 2.70), skew 0.418 ns (limit 0.60), late max to early min 0.612 ns, pass
   mode shift: scan_clk over every tree, skew 0.418 ns (limit 0.60), pass

Run 012 had 2.340 / 2.326 ns and 0.336 ns. Both stay inside the specification's limits.

Routing
-------

Global routing had no overflow (Metal2 56.51%, Metal3 51.46%, Metal4 16.53%, Metal5 11.65%). Its estimate after
repair read -0.83 ns of setup (run 012: -0.49); run 012's record shows that this estimate does not correlate.
Detailed routing ended with 0 violations: 3.85 m of wire (Metal2 to Metal5: 1.01, 1.59, 0.61, 0.65 m), 565,883
vias. Antenna repair took three rounds and ended with no violation.

ECO round
---------

.. code-block:: none

   eco extracted: setup slow -0.602 (-7.580) hold slow -0.010 (-0.010) setup fast 2.841 (0.000) hold fast -0.021 (-0.021)
   eco clock pins: 18 over 0.185 ns at slow, worst 0.244098 ns
   eco clock pins: 4 leaf buffers upsized
   eco repair_setup: setup slow 0.167 (0.000) hold slow -0.010 (-0.010) setup fast 2.841 (0.000) hold fast -0.021 (-0.021)
   eco repair_hold: setup slow 0.167 (0.000) hold slow 0.122 (0.000) setup fast 2.841 (0.000) hold fast 0.051 (0.000)
   eco wires: 179 nets changed, 128 routed wires removed
   eco routed: setup slow -0.099 (-0.295) hold slow 0.157 (0.000) setup fast 2.792 (0.000) hold fast -0.003 (-0.003)
   eco clock pins: 0 over 0.185 ns at slow, worst 0.183321 ns

Repair judged the nets it made or changed by their placement estimate, and their routed wires cost 0.27 ns: the
worst path after routing runs from ``u_address/tag_swap[2]`` through a chain of fanout buffers
(``fanout10102`` 0.59 ns, ``fanout10096`` 0.61 ns at slow) into the split's bin sums (``split_br[16]``). The
select ``tag_swap`` fans out over the butterfly's whole operand field, the same structure that run 011 had on
``split_valid``. The extraction after the round gave the figures that sign-off then gave, to the picosecond.

Sign-off
--------

``make signoff`` took 3 h 57 min from the clone's first make step to its last line (14,247 s): 2 h 30 min of
stages to the GDS, then the views, the sign-off run with ``--record`` (14 jobs) and the own checks beside it. The
sign-off run's DRC took 88 minutes; a second sign-off run (013b, below) shared the machine for its last hour.
Its verdict line:

.. code-block:: none

   SIGNOFF FAIL canakkale_pns (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: none

   FAIL  slack        56 of 60 items passed, 277 s
         fail setup/syn/slow_1p08V_125C: -0.099156 ns (at least 0), u_spectrum_engine/u_address/tag_swap[2]$_DFF_PN0_/Q to u_spectrum_engine/u_split/split_br[16]$_DFFE_PP_/D; 4 of 18920 endpoints miss, by 0.2946 ns in all
         fail hold/syn/fast_1p32V_m40C: -0.003119 ns (at least 0), u_spectrum_engine/u_address/bank1_wr_data[2]$_DFFE_PP_/Q to u_bank1_ram/u_macro/B_DIN[2]; 1 of 18879 endpoints miss, by 0.003119 ns in all

The hold miss is the same endpoint in ref and shift (-0.003 ns). The ECO stage's extraction after its round gave
both figures before sign-off did, to the picosecond. Setup and hold from sign-off's endpoint tables:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - syn
     - -0.099 / +2.138 / +2.792
     - +0.157 / +0.093 / -0.003
   * - ref
     - +1.165 / +2.746 / +3.402
     - +0.157 / +0.093 / -0.003
   * - shift
     - +6.458 / +6.875 / +7.104
     - +0.157 / +0.093 / -0.003

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, electrical, sdc, constrained, exceptions
     - pass (ir 0.043% on VDD and 0.042% on VSS; lvs with the SRAMs as the kit's black boxes; rtl with 385 of 29,917 points on random runs; mutants 30 of 30 and control 20 of 20; coverage 99.3% of lines and 98.3% of branches)
   * - clocks
     - pass: clock-pin slew 114.62 ps at the typical corner at the worst of 9,238 pins (``u_memory_access/mem_rdata[14]``), 0 over 150 ps (run 012: 184.8 ps at 3 pins); port registers against the mean arrival pass
   * - slack
     - fail, as above
   * - drc
     - pass: the kit's main and extra rules (88 minutes; density not checked, the SRAMs as the kit's black boxes)
   * - goals
     - pass: die 3,464,597 um2 (at most 3,470,000), width over height 1.500
   * - record
     - not compared: with ``--record`` the run wrote its 20 figures to runs/signoff.csv. Run again on the clone's
       build with ``--only slack,power,record`` (its own output folder), record passed, 5 of 5 figures within 2%
       (slack failed there as above)

Own checks
----------

All passed in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - check-clock-tree
     - passes: insertion 2.413 ns (clk_syn), 2.405 ns (clk_ref), skew 0.418 ns in every mode; pclk tree 1.224 ns and 0.074 ns
   * - check-utilization
     - passes: 53.12% counted, 58.92% with the flow's buffers and ties
   * - check-scan
     - passes: 9,229 of 9,229 scan flops, marker through every chain; chains of 1,153 and 1,154
   * - check-fourstate
     - passes: 0 unknown in 10,415 samples
   * - check-switch, check-switch-netlist
     - pass: shortest pulse 4.348 ns; reconvergence at most 243 (workload's loop settings) and 252 (reset values) decimated samples
   * - check-switch-timed
     - passes at both corners: no pulse around a switch shorter than clk_syn's steady low phase (4.239 ns slow, 4.305 ns fast)
   * - check-power
     - passes: idle 7.048 mW against 83.453 mW, 8.4%
   * - check-views
     - passes: every model arc within 5% or 20 ps of flat timing (worst 12.9 ps, ``prdata[9]`` clock to output, slow); the LEF's outline and 174 pins equal the GDS
   * - check-topmetal2
     - passes: no TopMetal2 shape

Second ECO round on this database (013b)
----------------------------------------

Run 013's setup miss is the cost of the round's own new wires, which repair judged from placement. A second round
on the extraction of the first round's result (the flow's ECO script with ``ECO_IN=5_4_eco``, as
``flow/eco.mk`` described) was run on a copy of this run's database at 6 threads, followed by the final stage and
GDS, the whole sign-off (``signoff run -D flow=...``, its own output folder, without ``--record``) and the own
checks that read the layout (clock tree, utilization, scan, switch on the netlist with and without delays,
power, views, TopMetal2; check-fourstate and check-switch read only the RTL and were not run again):

.. code-block:: none

   eco extracted: setup slow -0.099 (-0.295) hold slow 0.157 (0.000) setup fast 2.792 (0.000) hold fast -0.003 (-0.003)
   eco repair_design: setup slow 0.108 (0.000) hold slow 0.157 (0.000) setup fast 2.792 (0.000) hold fast -0.003 (-0.003)
   eco repair_hold: setup slow 0.108 (0.000) hold slow 0.159 (0.000) setup fast 2.792 (0.000) hold fast 0.052 (0.000)
   eco repair cells: 20 inserted, 0 resized, 0 removed
   eco wires: 40 nets changed, 20 routed wires removed
   eco routed: setup slow 0.108 (0.000) hold slow 0.159 (0.000) setup fast 2.792 (0.000) hold fast 0.053 (0.000)
   eco clock pins: 0 over 0.185 ns at slow, worst 0.18332 ns

The round's three buffers and 17 delay cells kept their estimate once routed. Sign-off on the result:

.. code-block:: none

   SIGNOFF FAIL canakkale_pns (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       21 of 22 items passed, 0 s
         fail setup_slack_ns: 0.1081, recorded as -0.099156 (within 0.174)

Every check of the design passed, DRC (the kit's main and extra rules, 0 markers), LVS, IR (0.043% and 0.042%),
slack and clocks (114.62 ps) among them. Record failed only because runs/signoff.csv holds run 013's figures, which
this run did not renew. Setup and hold from sign-off's endpoint tables:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - syn
     - +0.108 / +2.138 / +2.792
     - +0.159 / +0.093 / +0.053
   * - ref
     - +1.372 / +2.746 / +3.402
     - +0.159 / +0.093 / +0.053
   * - shift
     - +6.458 / +6.875 / +7.104
     - +0.159 / +0.093 / +0.045

Own checks on the result: check-clock-tree 2.403 / 2.395 ns insertion and 0.408 ns skew in every mode;
check-utilization 53.12% (58.93% with buffers and ties); check-scan, check-switch-netlist and check-switch-timed
pass (4.348 ns; 4.239 ns slow and 4.305 ns fast); check-power 8.4% (7.048 against 83.458 mW); check-views within
12.9 ps and the LEF equal to the GDS; check-topmetal2 no shape.

``flow/eco.mk`` now runs two rounds, so that ``make`` builds such a database from committed files. 013b ran the
second round at 6 threads; at the flow's 8 the router's result can differ in detail. No clean checkout has yet run
through ``make signoff`` with two rounds.

Not run or still open
---------------------

Release 1.0 is not made: the clean-checkout run (this one) failed on slack, and the clean-checkout run with the two
rounds has not been made. The tree's split leaves cost 0.08 ns of skew (0.418 against 0.336 ns) and 0.07 ns of
insertion; both stay inside the specification's limits. The select ``tag_swap`` fans out over the butterfly's
operand field through buffer chains, as ``split_valid`` did before run 012; it is closed by repair here, not by
structure. The global-route estimate still does not correlate (-0.83 ns there, -0.60 ns extracted before the ECO).
DRC reads the SRAMs as the kit's black boxes and does not check density. One far buffer
(``clkbuf_engine_0_2_6_2_far``, two loads) was placed at the tree on a macro's halo line and legalized beside it.
