Runs
====

Each run that decided something has a record beside this file. Setup figures are mode syn at the slow corner
with OCV and uncertainty, hold is at the fast corner, both from placement parasitics and ideal clocks unless the
stage says otherwise. Area is the placed standard-cell and macro area. The DRC count is the detailed router's.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - route overflow
     - DRC
     - area (um2)
   * - :doc:`001 <001-first-synthesis>`
     - synthesis, 79,636 logic cells
     -
     -
     -
     -
     -
     - 1,134,885 cells
   * - :doc:`002 <002-first-placement>`
     - placement, no timing repair
     - -4.65 (flow mode)
     - -16,114
     -
     -
     -
     - 1,953,340
   * - :doc:`003 <003-placement-repair>`
     - placement with setup repair
     - -2.054
     - -95.4
     - -0.267
     - 0
     -
     - 1,957,403
   * - :doc:`004 <004-clock-tree-trial>`
     - clock-tree trials on run 003
     - insertion 4.03 to 5.65, skew 0.89 to 2.83
     -
     -
     -
     -
     -
   * - :doc:`005 <005-placement>`
     - placement, trial route, clock-tree trial, TRANSFORM_MULTIPLIERS = 2
     - -2.271 (ports), -0.637 (core)
     - -49.5
     - -0.268
     - 0
     -
     - 1,848,316
   * - :doc:`006 <006-floorplan-check-fault>`
     - floorplan check on a faulty placement
     -
     -
     -
     -
     -
     -
   * - :doc:`007 <007-fanout-buffers>`
     - placement without sg13g2_buf_1 in repair, trial route, clock-tree trial
     - -2.286 (ports), -0.438 (core)
     - -12.3
     - -0.268
     - 0
     -
     - 1,860,625
   * - :doc:`008 <008-placement-registered-apb>`
     - placement with registered APB answers, clock-tree trial
     - -0.035
     - -0.1
     - -0.264
     - not run
     -
     - 1,861,906
   * - :doc:`009 <009-placement-datapath-timing>`
     - placement with the datapath timing changes, clock-tree trial
     - -0.300
     - -2.9
     - -0.267
     - not run
     -
     - 1,895,456
   * - :doc:`010 <010-clock-tree>`
     - placement with repair margins, scripted clock tree (four variants), repair after the tree
     - +0.045 placed, +0.12 after the tree (flow mode)
     - 0
     - +0.02 after the tree
     - 0 (global route)
     -
     - 1,973,909 at global route
   * - :doc:`011 <011-routed>`
     - routed, antenna repair, fill, GDS, whole sign-off and own checks
     - -0.696 (syn, sign-off)
     - -9.0
     - -0.055
     - 0
     - 0
     - 1,973,979
   * - :doc:`012 <012-closure>`
     - routed, ECO round on extracted parasitics, GDS, whole sign-off with record and own checks
     - +0.091 (syn, sign-off)
     - 0
     - +0.009
     - 0
     - 0
     - 1,975,277
   * - :doc:`013 <013-release>`
     - clean checkout through ``make signoff`` (one ECO round), GDS, whole sign-off with record and own checks
     - -0.099 (syn, sign-off)
     - -0.295
     - -0.003
     - 0
     - 0
     - 1,973,700
   * - :doc:`013b <013-release>`
     - second ECO round on run 013's database, GDS, whole sign-off and the own checks on the layout
     - +0.108 (syn, sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 1,974,056
   * - :doc:`014 <014-release>`
     - release 1.0: clean checkout of 6a0aa3d through ``make signoff`` (two ECO rounds), GDS, views, whole sign-off with record and own checks
     - +0.108 (syn, sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 1,974,056
   * - :doc:`015 <015-release>`
     - release 1.1: clean checkout of ac81ea8 through ``make release``, the final database of run 014 again, views in
       late and early pairs, whole sign-off with record, ``signoff run --release``, own checks, checksums
     - +0.108 (syn, sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 1,974,056
   * - :doc:`016 <016-grade-timing-session>`
     - timing session of release 1.1's final database and extraction with the 125 MHz grade's constraints
     - -0.568 (syn, 8.000 ns)
     - -17.66
     -
     -
     -
     - 1,974,056
   * - :doc:`017 <017-grade-alignment-multiplier>`
     - 125 MHz grade: the alignment loop's multiplier pipelined, timed at 8.000 ns after synthesis, then its
       difference, Farrow and update registers, timed after placement
     - +3.782 (operand select, no wires); placement -0.108 (u_split), loop +0.670
     - -0.236
     - -0.268
     -
     -
     - 1,975,443
   * - :doc:`018 <018-grade-accumulator>`
     - 125 MHz grade, synthesis only: accumulator read-to-write stages, three layouts timed at 8.000 ns
     - +4.54 (accumulator stages, no wires)
     -
     -
     -
     -
     - 1,076,210 cells
   * - :doc:`019 <019-grade-flow-on-release-netlist>`
     - 125 MHz grade on release 1.1's netlist and outline: placement, clock tree, global route
     - -0.100
     - -0.3
     - -0.269
     - 0
     -
     - 1,917,720
   * - :doc:`020 <020-grade-first-layout>`
     - 125 MHz grade, first layout (RTL of 33046ac): placement to detailed route, antennas and two ECO rounds;
       extracted before ECO -0.164 / -0.832 ns, after ECO (shown) worse, from the product's sign bit
     - -1.058 (syn, extracted)
     - -9.313
     - +0.032 (extracted)
     - 0
     - 0
     - 2,020,773
   * - :doc:`021 <021-grade-engine-placement>`
     - 125 MHz grade, placement: split sums with their own adder, loader start registered in the engine
     - +0.041
     - 0.0
     - -0.270
     -
     -
     - 1,954,692
   * - :doc:`022 <022-grade-layout>`
     - 125 MHz grade, layout from the final RTL, grade ECO stage, whole sign-off: SIGNOFF PASS (30 passed) on the
       working build; routed before ECO -0.064 ns (sign-off's extraction)
     - +0.151 (sign-off)
     - 0.0
     - +0.047 (sign-off)
     - 0
     - 0
     - 2,035,555
   * - :doc:`023 <023-release-attempt>`
     - 125 MHz grade, release attempt from a clean checkout of 2a37480: every database the same file as run 022's;
       sign-off's frozen check failed on the drop-in floorplan, which held the grade's netlist (fixed in 48a8382)
     - +0.151 (sign-off)
     - 0.0
     - +0.047 (sign-off)
     - 0
     - 0
     - 2,035,555
   * - :doc:`024 <024-release-1.2>`
     - 125 MHz grade, release 1.2: clean checkout of b00029e through ``make GRADE=125 release``, SIGNOFF PASS (30
       passed; ``--release`` 31 passed, record 23 of 23), 16,416 s; final DEF and netlist run 022's
     - +0.151 (sign-off)
     - 0.0
     - +0.047 (sign-off)
     - 0
     - 0
     - 2,035,555
   * - :doc:`025 <025-eco-115>`
     - release 1.3's functional ECO on release 1.1's final database (32 cells added, 30 removed, 131 nets routed
       again); first drc failed NW.b at removed cells' open places, fill corrected; then sign-off 30 passed
       (faults 4 of 4) and drc 3 of 3 in a run of its own, every own check passed
     - +0.108 (sign-off)
     - 0.0
     - +0.045 (sign-off)
     - 0
     - 0
     - 1,974,128
   * - :doc:`026 <026-eco-125>`
     - release 1.3's functional ECO on release 1.2's final database (33 cells added, 30 removed, 153 nets routed
       again), fifth run, with the shared inverter's copy and the corrected fill; sign-off 30 passed (faults 4 of 4) and drc 3 of 3
       in a run of its own, every own check passed
     - +0.154 (sign-off)
     - 0.0
     - +0.043 (sign-off)
     - 0
     - 0
     - 2,035,660
   * - :doc:`027 <027-release-1.3-attempt>`
     - release 1.3 attempt at both grades: clean checkouts of b9cf583 through ``make release SIGNOFF_ONCE=1`` and
       ``make GRADE=125 release SIGNOFF_ONCE=1``; rebuilt starts the released layouts, ECOs' final databases the
       files of runs 025 and 026, SIGNOFF PASS with the release bars at both (32 passed); no own check ran (the
       loop's names were the shell's process number, corrected in 3a4c65d), so not a release
     - +0.108 / +0.154 (sign-off)
     - 0.0
     - +0.045 / +0.043 (sign-off)
     - 0
     - 0
     - 1,974,128 / 2,035,660
   * - :doc:`028 <028-rtl-pr7-pr9>`
     - RTL of PR-7 to PR-9, no layout: the cancel's crossings item fails on release 1.3's RTL and passes on the
       fixed synthesis, the new unit and testbench cases fail before the fixes and pass after them, function
       checks of both ECO configurations pass (survivors 90 and 96)
     -
     -
     -
     -
     -
     -
   * - :doc:`029 <029-release-1.3-layout-115>`
     - release 1.3 at 115 MHz laid out anew from the patched RTL on release 1.1's outline; first sign-off stopped
       (shift hold -0.028 ns, own skew 0.608 ns); skew and shift closing rounds; whole sign-off SIGNOFF PASS (31 passed) and every own check passed
     - +0.172 (sign-off)
     - 0.0
     - +0.051 (sign-off)
     - 0
     - 0
     - 1,973,119
   * - :doc:`030 <030-release-1.3-layout-125>`
     - release 1.3 of the grade laid out anew from the patched RTL; first sign-off stopped (own skew 0.613 ns);
       skew and shift closing rounds; whole sign-off SIGNOFF PASS (31 passed) and every own check passed
     - +0.242 (sign-off)
     - 0.0
     - +0.050 (sign-off)
     - 0
     - 0
     - 2,037,940

Own checks
----------

``make signoff`` runs these beside the sign-off, on the final views, and fails if any fails. Since release 1.3 it
signs off release 1.3's configuration, with the checks on its folder (``build/flow_r13``, or ``build/flow_r13_125`` at
the grade), and ``make signoff-base`` signs off the released layout of the frozen RTL. Each one fails on the
bad input named in checks/checks.mk or flow/views.mk, and check-clock-tree fails on run 011's own database. The
older timed case tests/cases/switch_timed_late_enable.pl no longer makes check-switch-timed fail on release 1.1's
layout at either grade and stays listed there as a miss. tests/cases/switch_timed_enable_high_phase.pl makes it
fail at both grades.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - check-clock-tree
     - insertion from clk_syn and clk_ref to every register and memory clock pin (slow corner, late derate,
       extracted parasitics) and skew in syn, ref and shift
   * - check-utilization
     - utilization as the specification counts it, keep-outs, pin sides, macro orientation, scan chains, the
       flow's routing-layer settings (routed layers, the outline and the grid's top layer are sign-off's); at the
       125 MHz grade and in release 1.3 at both grades, utilization on the fixed outline and its setting are
       reported and every other item is held
   * - check-scan
     - a shift through every chain of the final netlist
   * - check-fourstate
     - no unknown control output after reset (Icarus, four-state), on the RTL with the configuration's defines
   * - check-switch, check-switch-netlist
     - item 9 on the RTL with the configuration's defines and on the zero-delay final netlist: no mux-output pulse
       shorter than half the clk_syn period (4.348 ns, 4.000 ns at the grade), reconvergence within 512 decimated
       samples with the workload's loop settings and with those left at reset
   * - check-switch-timed
     - item 9 on the final netlist with delays at the slow and fast corners, against the same source's steady
       pulses, with the steady duty distortion at the mux output from STA
   * - check-power
     - idle against workload standard-cell power from the two runs' activity on the final netlist, typical corner
   * - check-views
     - both models of each mode and corner against derated flat timing of the final netlist, SPEF and SDC, late
       arcs against late timing and early arcs against early timing (5% or 20 ps), each pair read in a chip-level
       session, the LEF's outline and pins against the GDS, and its antenna figures against the final netlist
   * - check-topmetal2
     - the kit's TM2.bR spacing on the final GDS (the block draws nothing on TopMetal2)
   * - check-release-inputs
     - after synthesis of the 115 MHz configuration (and inside ``make GRADE=125 drop-in-start``), its synthesized netlist and its stage files (flow/config.mk, the SDC, eco.mk,
       views.mk and every script of flow/scripts/ at release 1.1 except the hand-run power_sources.tcl) against
       the MD5 sums of release 1.1 in checks/release_inputs.md5, which checks/release_inputs.py wrote from commit
       ac81ea8 and its build's netlist
   * - check-review-netlists, check-review-released
     - release 1.3's sign-off runs the first: the testbench's cases stop_in_commit (PR-1) and restart_in_pass (PR-2)
       on release 1.3's final netlist, where each must pass; the second runs them on the released final netlist
       (the base flow's, in RELEASED_DIR), where each must fail with its own message (zero-delay models from the
       kit's Liberty)
   * - check-review-cases, check-released-start, check-eco-patch, check-released-sources
     - the review's unit and testbench cases fail on the released RTL and pass on the patched copy; the base flow's
       final database is the released one (MD5 of the database, of the final DEF for the grade); the patch applies
       to the frozen files without offsets; the frozen RTL, testbench and vectors are release 1.2's files
   * - final_r13.tcl
     - not a target: it stops unless flow/scripts/final.tcl reads 5_4_eco.odb exactly once, the line it replaces;
       given a copy of final.tcl that reads 5_3_antenna.odb (``PROJECT_ROOT`` at the copy), it stopped with
       ``final_r13: flow/scripts/final.tcl does not read 5_4_eco.odb exactly once`` (run 029). The skew round's
       guards (a core tree without clk_syn arrivals, a moved group without a clock buffer) have not been seen to
       fail
   * - the ECO's fill stage (``eco/release_1_3_fill.tcl``, at commit ec0e09e)
     - not a target: the stage stops unless the rows' cells, fill among them, take the same total width as in the
       start database; its bad input is ``ECO_REMOVED_LIST=tests/cases/eco_removed_short.txt``

The checks follow FLOW_DIR and the configuration. The checks that simulate or time a clock take the periods
CLK_SYN_PERIOD and CLK_REF_PERIOD (8.696 and 10.0 ns by default) and refuse to run when SDC_FILE constrains
another period, so that one grade's clock is never checked against the other grade's design. The RTL checks
pass the configuration's VERILOG_DEFINES to the simulator. The 125 MHz configuration (flow/config_125.mk) sets
clk_syn to 8.000 ns, the scratch folder ``build/checks_125``, the views folder ``build/views_125`` and
UTILIZATION_HELD to no. Without it the scratch folder is ``build/checks``.

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - rtl/
     - SystemVerilog, one module per file; the top is canakkale_pns
   * - tb/
     - the top-level testbench
   * - model/
     - the bit-exact reference model and its tests
   * - tests/
     - unit benches, the register check, vector generator, vectors and the checks' bad inputs in tests/cases/
   * - checks/
     - the project's own checks
   * - flow/
     - constraints, the flow's Tcl stages and the views
   * - eco/
     - release 1.3's patch of the frozen RTL and testbench, the released databases' checksums, and the ECO of
       PR-1 to PR-4 on them, which runs at commit ec0e09e and is not part of the build
   * - signoff/
     - the sign-off configuration, the locked limits and the pending list
   * - doc/
     - specification, interface, integration notes, design review, register description
   * - runs/
     - run table and records, layout pictures

``build/`` is a link into /var/cache in a working copy and is never committed. ``make synth``, ``make floorplan``,
``make pdn``, ``make place``, ``make cts``, ``make grt``, ``make route``, ``make eco``, ``make final``, ``make views``,
``make signoff`` and ``make release`` rebuild each stage from the committed files, each from the database of the
stage before. ``make timing``, ``make cts-trial``, ``make picture`` and ``make power-sources`` report on a stage or
regenerate the IR-drop sources in signoff/canakkale_pns.toml, and ``make checksums`` gives the checksums of the
final database, GDS, netlist and views.

The 125 MHz grade is built by the same targets with ``GRADE=125``, from flow/config_125.mk into ``build/flow_125``,
and signed off with signoff/canakkale_pns_125.toml. Its constraints are generated from the 115 MHz constraints by
``make sdc-125``, and ``make check-sdc-125`` fails when the committed file is stale. Its floorplan keeps release
1.1's die, core and rows, and ``make GRADE=125 check-floorplan`` reports its utilization instead of holding it to 53%.
``make GRADE=125 check-drop-in`` compares the placed database's pins, pin order and outline with the 115 MHz
floorplan through sign-off's frozen check. ``make GRADE=125 signoff`` and ``check-drop-in`` build that floorplan
first, when it is missing, through ``make GRADE=125 drop-in-start``: a plain 115 MHz ``make floorplan`` with the
variables that flow/config_125.mk exports taken out of its environment, followed by check-release-inputs on its
netlist. Run 023 showed why: without that, VERILOG_DEFINES reached the 115 MHz synthesis, and the floorplan was
the grade's netlist on a larger die.

Release 1.3 is built by ``make r13-final`` (``GRADE=125`` for the grade): the same stages on the patched copy in
``build/flow_r13`` (``build/flow_r13_125``), its floorplan on release 1.1's outline at both grades, and two closing
rounds after the ECO stage (flow/functional_eco.mk). ``make signoff`` and ``make release`` sign it off with
signoff/canakkale_pns_r13.toml (signoff/canakkale_pns_125_r13.toml), whose frozen check compares the final layout's
pins, pin order and outline with the 115 MHz floorplan of release 1.1; ``make signoff-base`` signs off the released
layout of the frozen RTL. ``make r13-picture`` draws the final layout.
