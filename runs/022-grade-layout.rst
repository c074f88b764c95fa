022 The 125 MHz grade's layout from the final RTL, its ECO stage and whole sign-off
===================================================================================

The grade's flow ran with ``make GRADE=125 NUM_CORES=8`` in the working copy from the RTL of commit adf2a1c (the
alignment loop's and the engine's second rounds, runs 017 and 021), which main still carries, and the ECO stage of
commit 1fb9d71 (``flow/eco_125.mk``). Synthesis, floorplan and grid had been built from the same RTL and scripts
before this run; every later stage ran here. The whole sign-off followed on the same build with
``make GRADE=125 NUM_CORES=8 SIGNOFF_JOBS=14 signoff``.

.. image:: 022-routed.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - placement with repair
     - 856
     - syn +0.01 ns (estimates, ideal clocks)
   * - clock tree, balancing, repair
     - 346
     - syn -0.33 ns before repair, +0.03 ns after (run 020: -0.12 ns after)
   * - global route with repair
     - 904
     - no overflow (Metal2 57.6%, Metal3 51.9%); estimate -1.43 ns before repair, -0.27 ns after (run 020: -1.46
       and -0.52 ns)
   * - detailed route
     - 2,134
     - 0 router violations
   * - antenna repair
     - 1,524
     - 28 nets, then 11, then 0
   * - ECO (two rounds, see below)
     - about 3,300
     - setup +0.151 ns, hold +0.047 ns, routed and extracted
   * - final and GDS
     - about 100
     - design area 2,035,555 um2

The time of the ECO stage counts from 17:55, when it was started by hand after ``make route`` had ended; the
stage itself ran from the routed database without any other step between.

Routed, before ECO
------------------

The ECO stage's extraction of the routed database, as sign-off extracts, in mode syn:

.. code-block:: none

   eco extracted: setup slow -0.064 (-0.064) hold slow -0.045 (-0.045) setup fast 2.444 (0.000) hold fast -0.084 (-0.092)

``flow/scripts/timing_session.tcl`` on the same extraction (slow corner, mode syn, grade SDC) finds two endpoints
below +0.3 ns, both from the accumulator's write_valid register into clock-gate enables:

.. code-block:: none

   -0.0645  u_spectrum_engine/u_accumulate/write_valid$_DFF_PN0_/Q  u_clock_control/u_gate_engine/u_cell/GATE
   +0.0280  u_spectrum_engine/u_accumulate/write_valid$_DFF_PN0_/Q  u_clock_control/u_gate_accumulate/u_cell/GATE

Every class of run 016 now has more than 0.3 ns at this point, the accumulator's low sum stage (-0.164 ns in run
020) and the product into the split's bins (-0.130 ns in run 020) included.

.. list-table:: classes of run 016, worst slack in syn at slow with the grade's constraints
   :header-rows: 1

   * - path class
     - release 1.1's final database (run 016)
     - run 020, routed before ECO
     - this run, routed before ECO
   * - accumulator read, add and saturate
     - -0.568 (41 endpoints)
     - -0.164 (7)
     - above +0.3
   * - segment buffer DOUT into its read register
     - -0.508 (2)
     - above +0.3
     - above +0.3
   * - split select into the butterfly output
     - -0.471 (10)
     - above +0.3
     - above +0.3
   * - tag_swap into the split operands
     - -0.433 (14)
     - above +0.3
     - above +0.3
   * - butterfly operand read
     - -0.299 (3)
     - above +0.3
     - above +0.3
   * - alignment multiplier operand
     - -0.251 (4)
     - above +0.3
     - above +0.3
   * - butterfly product, round and saturate (run 020: into the split's bins)
     - -0.201 (3)
     - -0.130 (11)
     - above +0.3

ECO
---

``flow/eco_125.mk`` runs release 1.1's ``flow/scripts/eco.tcl`` twice, through ``flow/scripts/eco_125.tcl``, which
adds options to its setup repair, and keeps after each round the better of the round's input and output
(``flow/scripts/eco_keep.py``: the lower of setup at slow and hold at fast, then the negative sum). Round 1 repairs
setup by cell size and pin swap only; round 2 repairs as release 1.1's rounds do.

.. code-block:: none

   round 1 (-skip_buffering -skip_gate_cloning -skip_buffer_removal)
   eco extracted: setup slow -0.064 (-0.064) hold slow -0.045 (-0.045) setup fast 2.444 (0.000) hold fast -0.084 (-0.092)
   eco repair_setup: setup slow 0.259 (0.000) hold slow -0.045 (-0.045) setup fast 2.444 (0.000) hold fast -0.084 (-0.092)
   eco repair_hold: setup slow 0.259 (0.000) hold slow 0.182 (0.000) setup fast 2.444 (0.000) hold fast 0.050 (0.000)
   eco total cells: 95 inserted, 31 resized, 0 removed
   eco routed: setup slow 0.153 (0.000) hold slow 0.169 (0.000) setup fast 2.427 (0.000) hold fast 0.012 (0.000)
   eco keep: input 5_3_antenna worst -0.084 ns, negative sum -0.156 ns; output 5_4_eco_1 worst 0.012 ns, negative sum 0.000 ns; kept 5_4_eco_1 as 5_4_eco_1_kept

   round 2 (release 1.1's repair)
   eco repair_hold: setup slow 0.153 (0.000) hold slow 0.177 (0.000) setup fast 2.427 (0.000) hold fast 0.052 (0.000)
   eco total cells: 10 inserted, 0 resized, 0 removed
   eco routed: setup slow 0.151 (0.000) hold slow 0.177 (0.000) setup fast 2.427 (0.000) hold fast 0.047 (0.000)
   eco keep: input 5_4_eco_1_kept worst 0.012 ns, negative sum 0.000 ns; output 5_4_eco_2 worst 0.047 ns, negative sum 0.000 ns; kept 5_4_eco_2 as 5_4_eco

Round 2's setup repair changed nothing (every endpoint above the ECO's setup margin of 0.1 ns); its hold repair
added 10 delay cells. The router reported 0 violations after each round, and antenna checks found none.

After the clock-leaf step of round 1, two clock pins stayed above the ECO's 0.185 ns at slow, both on one macro:
``u_bank0_ram/u_macro/A_CLK`` and ``B_CLK`` (0.217 ns before the round, 0.244 ns on the round's extraction). Their
leaf has no larger size. Sign-off's clock-pin slew check does not count the SRAMs' clock pins (an open item of
release 1.1), so this figure is not judged there.

The rule on run 020's routed database
-------------------------------------

Before this layout reached its ECO stage, round 1's setting was tried on a copy of run 020's routed database and
its extraction (6 threads, ``/var/cache`` scratch folder, not a flow stage):

.. code-block:: none

   eco extracted: setup slow -0.164 (-0.832) hold slow 0.052 (0.000) setup fast 2.374 (0.000) hold fast -0.028 (-0.150)
   eco repair_setup: setup slow -0.144 (-0.222) hold slow -0.229 (-0.865) setup fast 2.374 (0.000) hold fast -0.129 (-0.719)
   eco repair_hold: setup slow -0.144 (-0.222) hold slow 0.167 (0.000) setup fast 2.374 (0.000) hold fast 0.050 (0.000)
   eco routed: setup slow 0.071 (0.000) hold slow 0.163 (0.000) setup fast 2.376 (0.000) hold fast 0.038 (0.000)

Release 1.1's round on the same input had reached +0.032 ns on estimates and -0.509 ns routed (run 020). The
size-only round read 0.215 ns pessimistic on its estimates and met setup and hold once routed, so it became round
1. ``eco_keep.py`` on that round's log keeps the output; on run 020's own first round (tests/cases) it keeps the
input, and it stops on a log without routed figures or without hold at fast (``make test-eco-keep``).

Sign-off
--------

``make GRADE=125 NUM_CORES=8 SIGNOFF_JOBS=14 signoff`` on this build ran ``signoff run
signoff/canakkale_pns_125.toml -j 14 --record`` from 18:56 to 20:24 (DRC 4,937 s, the longest), with the own
checks beside it:

.. code-block:: none

   SIGNOFF PASS canakkale_pns_125: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off item
     - figure
   * - slack (setup at slow, hold at fast)
     - setup +0.151 ns (syn, write_valid into u_gate_engine's enable), +1.394 ns (ref), +5.745 ns (shift); hold
       +0.047 ns (syn, ref), +0.043 ns (shift)
   * - clocks
     - clock-pin slew 136.7 ps at typical (limit 150, 0 of 10,008 pins over); port-register skew 0.128 ns on
       clk_syn and clk_ref (0.5), 0.032 ns on pclk (0.6), 0.126 ns on scan_clk (1.2), at slow
   * - ir
     - VSS 0.050%, VDD 0.043% (limit 3%)
   * - drc, lvs, antenna, routing
     - 862 rules clean; 220,472 instances, 91,460 nets and 174 ports matched, 0 opens, 0 shorts; 0 antenna nets;
       0 routing violations, nothing above Metal5
   * - frozen (against the 115 MHz floorplan)
     - pins, pin order and outline: 0 changes
   * - goals
     - segment 16,384 cycles; die 3,464,600 um2, aspect 1.5004
   * - bench, gatesim, coverage, mutants
     - 12 of 12 runs; gatesim 24 of 24 items; lines 99.17%, branches 98.25%; mutants 100%, control 95%
   * - power (workload, typical)
     - 59.28 mW
   * - record
     - 21 figures written to runs/signoff.csv under canakkale_pns_125

Own checks, from build/flow_125/logs/own_checks.log:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-clock-tree
     - pass: insertion 2.564 ns (syn), 2.551 ns (ref), limit 2.70 ns; skew 0.579 ns in syn, ref and over every
       tree in shift, limit 0.60 ns
   * - check-utilization
     - pass, 57 items; 54.63% counted, 60.76% with the flow's buffers and ties (the stage's report line gave
       CORE_UTILIZATION = 0.53, config.mk's value, not the grade's derived 0.546; the target now reads the flow
       folder's value, and ``make GRADE=125 check-utilization`` run again reports 0.546057502 with the same
       utilization)
   * - check-scan
     - pass: 9,999 of 9,999 scan flops on the eight chains, each flushed
   * - check-fourstate
     - pass, 0 unknown in 10,415 samples
   * - check-switch
     - pass: 4.000 ns in both runs; reconvergence at most 243 (workload) and 252 (reset values) decimated samples
   * - check-switch-netlist
     - pass: 4.000 ns
   * - check-switch-timed
     - pass: steady clk_syn low phase 3.891 ns slow, 3.956 ns fast; duty distortion +0.115 and +0.046 ns
   * - check-power
     - pass: idle 7.481 mW against 93.977 mW, 8.0% (limit 15%)
   * - check-views
     - pass: every arc of the 12 models within 0.1 ps of derated flat timing; chip-level arrivals within 3.7 ps;
       LEF outline and 174 pins equal the GDS; 93 gate and 77 diffusion antenna figures equal the netlist's
   * - check-topmetal2
     - pass: no TopMetal2 shape

This is a working build: synthesis, floorplan and grid came from an earlier invocation with the same inputs, and
the ECO stage was started by hand after ``make route``. It is not release 1.2, which needs one ``make GRADE=125
release`` from a clean checkout.

Release bars on this build
--------------------------

``signoff run signoff/canakkale_pns_125.toml -j 6 --release --out build/signoff_release_125_trial`` on the same
build, from 20:30 to 21:12, beside CI rehearsal 5:

.. code-block:: none

   PASS  lvs          14 of 14 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 1851 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS canakkale_pns_125: 31 passed; not applicable: rebuilt, levels, faults

The record item compared the run's figures with the rows that the sign-off run above wrote to runs/signoff.csv.
This is a trial on a working build, not release 1.2.

CI rehearsal 4
--------------

A clean clone of commit 1fb9d71 ran ``.ci/run`` with an empty HOME while this run's detailed routing and the
scratch ECO round above loaded the machine. It passed in 1,398 s: 115 MHz synthesis 218, check-release-inputs 0,
floorplan 87 (background 305); grade flow through placement 1,287 (synthesis 215, floorplan 205, grid 11,
placement 856); ``make -j 6 test`` 257; function checks of both configurations side by side 596 and 600; then
grade timing 30, floorplan check 16, drop-in 55 and early 108 side by side.

CI rehearsal 5
--------------

A clean clone of commit 9e924cf ran ``.ci/run`` with an empty HOME beside ``signoff run --release`` on this build
(``-j 6``, below). It passed in 1,435 s (exit 0): 115 MHz synthesis 182, check-release-inputs 0, floorplan 56
(background 238); grade flow through placement 1,278 (synthesis 179, floorplan 133, grid 10, placement 956);
``make -j 6 test`` 202; function checks of both configurations side by side 525 and 528; then grade timing 34,
floorplan check 15, drop-in 76 and early 155 side by side.
