023 Release attempt for release 1.2: the 125 MHz grade from a clean checkout; frozen fails on the drop-in floorplan
===================================================================================================================

Run 023 was to be the release run of release 1.2, the 125 MHz speed grade canakkale_pns_125. Commit 2a37480 was
cloned into an empty folder, ``build/`` was linked to an empty folder, and one command built everything from the
committed files, signed it off, applied the release bars and wrote the checksums:

.. code-block:: none

   make GRADE=125 release NUM_CORES=8 SIGNOFF_JOBS=14

``make GRADE=125 release`` runs ``make GRADE=125 signoff`` (the 115 MHz floorplan that the drop-in check compares
with, every stage of the grade at 8 threads, the views, ``signoff run signoff/canakkale_pns_125.toml --record`` at
14 jobs and the own checks beside it), then ``signoff run signoff/canakkale_pns_125.toml --release`` on the same
build (``--out build/signoff_release_125``), then ``flow/scripts/checksums.py`` on the final database, GDS,
netlist and views. Nothing was run by hand between the steps.

It is not a release. Sign-off's frozen check failed: the 115 MHz floorplan that it compares the grade with was
not release 1.1's. The grade's own layout was: every database is the same file as run 022's. The layout picture
is run 022's (``022-routed.png``).

The drop-in floorplan
---------------------

The frozen check's lines:

.. code-block:: none

   FAIL  frozen       1 of 3 items passed, 465 s
           fail pins: 172 changes: adc_a_data[0] (was Metal3 0.0 845.36 0.72 845.56, is Metal3 0.0 836.96 0.72 837.16), ...
           fail outline: 2 changes: core (was 15.36 15.12 2298.72 1527.12, is 15.36 15.12 2264.64 1504.44), die (was 0.0 0.0 2314.08 1542.24, is 0.0 0.0 2280.0 1519.56)

The "was" side is ``build/flow/2_floorplan.odb``, which the Makefile's rule for the drop-in floorplan built with
``$(MAKE) floorplan GRADE=115``. That sub-make inherited the environment of ``make GRADE=125``, and
flow/config_125.mk exports ``VERILOG_DEFINES = -D CANAKKALE_PNS_125``, which flow/config.mk does not set. The
115 MHz synthesis therefore read the grade's RTL: ``build/flow``'s ``1_2_yosys.v`` is the same file as
``build/flow_125``'s, and at the 115 MHz configuration's CORE_UTILIZATION of 0.53 it drew a die of
2,314.08 x 1,542.24 um. ``make check-release-inputs`` on that folder fails on the netlist:

.. code-block:: none

   FAIL  ../rel_build/flow/orfs/results/ihp-sg13g2/canakkale_pns/base/1_2_yosys.v 4331fc59b13e4a17a75172e493d7797f, release 1.1 06e7587722630d8bfafd18975a4d82d8
   40 files compared with checks/release_inputs.md5, 1 differ or are missing
   RELEASE_INPUTS FAIL

Run 022 did not show this, because its working build already held a 115 MHz floorplan built by a plain ``make
floorplan``, and CI built that floorplan the same plain way.

Commit 48a8382 changes the rule (``make GRADE=125 drop-in-start``): the sub-make runs under ``env -u`` for every
variable that flow/config_125.mk exports, the rule then runs check-release-inputs on the floorplan's netlist and
removes the floorplan if it fails, and the Makefile stops at parse time if it finds no exported VERILOG_DEFINES in
flow/config_125.mk. CI builds the drop-in floorplan through the same rule. Each was run once:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the rule in a clean clone with the fix (4 threads, 249 s)
     - die 2,280.00 x 1,519.56 um; ``2_floorplan.odb`` MD5 5fcc0072f9b6c4276c64b75a10f550b0, the same file as
       release 1.1's build and run 022's; RELEASE_INPUTS PASS (40 of 40)
   * - sign-off's frozen check on this run's final database against that floorplan (``signoff run
       signoff/canakkale_pns_125.toml --only frozen -D flow=<this run's build/flow_125> -D drop_in=<that
       floorplan>``)
     - ``PASS  frozen       3 of 3 items passed, 89 s``
   * - the rule on a copy of this run's ``build/flow`` without its floorplan, synthesis results made newer than
       the RTL so that they are kept (the leaked netlist as bad input)
     - RELEASE_INPUTS FAIL on ``1_2_yosys.v``; the rule fails and leaves no floorplan
   * - the Makefile with the export of VERILOG_DEFINES removed from flow/config_125.mk (``make -n GRADE=125
       drop-in-start``)
     - stops: ``flow/config_125.mk: no exported VERILOG_DEFINES found to keep out of the 115 MHz floorplan``
   * - CI rehearsal 7 (below)
     - the floorplan step builds release 1.1's die and RELEASE_INPUTS PASS

What release 1.2 is to be
-------------------------

The grade is built from release 1.1's RTL with the define CANAKKALE_PNS_125 (the top's SPEED_GRADE 125), the
grade's generated constraints (clk_syn at 8.000 ns), release 1.1's outline, pins and pin order, and the grade's
ECO stage (``flow/eco_125.mk``). The 115 MHz design (release 1.1) is unchanged: its netlist and stage files are
held to release 1.1's by ``make check-release-inputs`` in CI. What the grade changes against release 1.1 is
recorded in runs 016 to 022 and in the specification's section on the grade.

Stages
------

Every database of this run is the same file as run 022's working build (MD5 equal for ``2_floorplan.odb``,
``3_pdn.odb``, ``4_place.odb``, ``5_1_cts_tree.odb``, ``5_cts.odb``, ``5_2_route.odb``, ``5_3_antenna.odb``,
``5_4_eco.odb``, ``6_final.odb`` and ``6_final.v``), with one exception: ``5_1_grt.odb`` is 12 bytes longer, and
its log equals run 022's line for line apart from run times, as release 1.1's global-route database differed from
release 1.0's in the records of the detailed router's pin access. The routed database that follows is the same
file again.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
   * - synthesis, floorplan and grid
     - 21:43
     - about 5 min
   * - placement with repair
     - 22:01
     - 17 min
   * - clock tree, balancing, repair
     - 22:06
     - 5 min
   * - global route with repair
     - 22:21
     - 16 min
   * - detailed route
     - 23:00
     - 39 min
   * - antenna repair
     - 23:34
     - 34 min
   * - ECO round 1 (size and pin swap for setup, then hold), kept
     - 00:06
     - 32 min with the extraction
   * - ECO round 2 (release 1.1's repair), kept
     - 00:23
     - 17 min
   * - final database and GDS
     - 00:24
     - 1 min

The stages to the GDS took 2 h 46 min, a CI rehearsal beside them for 24 minutes of placement, clock tree and global route.
The ECO rounds printed run 022's lines:

.. code-block:: none

   eco extracted: setup slow -0.064 (-0.064) hold slow -0.045 (-0.045) setup fast 2.444 (0.000) hold fast -0.084 (-0.092)
   eco routed: setup slow 0.153 (0.000) hold slow 0.169 (0.000) setup fast 2.427 (0.000) hold fast 0.012 (0.000)
   eco keep: input 5_3_antenna worst -0.084 ns, negative sum -0.156 ns; output 5_4_eco_1 worst 0.012 ns, negative sum 0.000 ns; kept 5_4_eco_1 as 5_4_eco_1_kept
   eco routed: setup slow 0.151 (0.000) hold slow 0.177 (0.000) setup fast 2.427 (0.000) hold fast 0.047 (0.000)
   eco keep: input 5_4_eco_1_kept worst 0.012 ns, negative sum 0.000 ns; output 5_4_eco_2 worst 0.047 ns, negative sum 0.000 ns; kept 5_4_eco_2 as 5_4_eco

Sign-off
--------

``signoff run signoff/canakkale_pns_125.toml -j 14 --record`` ran from 00:28 to 01:59, beside the own checks.
DRC took 5,457 s, the longest. Its verdict line:

.. code-block:: none

   SIGNOFF FAIL canakkale_pns_125 (not signed off): 28 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults, record

Frozen failed as described above; every other check passed with run 022's figures: setup slack 0.15141 ns, hold
slack 0.042805 ns, workload power 59.278 mW, period 8.000 ns, die 3,464,600 um2 at an aspect of 1.5004, 76,617
cells at synthesis, 70,738 timed endpoints. The 21 figures written under canakkale_pns_125 equal run 022's rows:
the clone's runs/signoff.csv was unchanged after the run.

The lock check was not applicable, where run 022 passed it: in the folder this clone stood in, sign-off found no
locked files to compare with. A release run is to be made from a clone in which the lock check compares.

``signoff run --release`` on the same build (``--out build/signoff_release_125``) followed, from 01:59 to 02:30:

.. code-block:: none

   FAIL  frozen       1 of 3 items passed, 508 s
   PASS  lvs          14 of 14 items passed, 1765 s
   PASS  drc          3 of 3 items passed, 1880 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL canakkale_pns_125 (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults

Its frozen lines are those above. Record compared the run's figures with the rows in runs/signoff.csv and passed
23 of 23. Wall times from ``build/release_125/summary.txt`` (commit 2a374809f45b76d7b90572f174ddcaf3271c4302):

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - ``make GRADE=125 signoff``: the drop-in floorplan and stages to the GDS (2 h 46 min), then the views,
       ``signoff run --record`` and the own checks
     - 15,639 s (4 h 21 min)
   * - ``signoff run --release``
     - 1,894 s (32 min)
   * - ``make GRADE=125 release``, whole, ``exit 2``
     - 17,533 s (4 h 52 min)

Own checks
----------

All passed in ``make GRADE=125 signoff`` (``build/flow_125/logs/own_checks.log``), with run 022's figures:
insertion 2.564 ns (clk_syn) and 2.551 ns (clk_ref), skew 0.579 ns in every mode; utilization 54.63% counted,
60.76% with the flow's buffers and ties; 9,999 of 9,999 scan flops on eight chains; 0 unknown in 10,415
four-state samples; shortest mux-output pulse 4.000 ns on the RTL and the zero-delay final netlist; no pulse
around a switch shorter than clk_syn's steady low phase (3.891 ns slow, 3.956 ns fast); idle power 7.481 against
93.977 mW (8.0%); no TopMetal2 shape. check-views: every arc of the 12 models within 0.1 ps of derated flat timing,
the chip-level session's arrivals within 3.7 ps (pready); the LEF's outline and 174 pins equal the GDS, and its
93 gate and 77 diffusion antenna figures equal the final netlist's.

Checksums
---------

From ``build/release_125/checksums.txt`` (``flow/scripts/checksums.py``, MD5). They are the checksums of a failed
run, not of a release:

.. code-block:: none

   0f4cfff93806f64080cc15a3bf74bd34  build/flow_125/6_final.odb
   bcbaf49bc04e1f45d9efdb804070492d  build/flow_125/6_final.gds
   a539c955f9a64b6e76f7d72732c88579  build/flow_125/6_final.gds (dates set to zero)
   963a7532e726dd874dfd00f5fa24b7fe  build/flow_125/6_final.v
   bcbaf49bc04e1f45d9efdb804070492d  build/views_125/canakkale_pns.gds
   a539c955f9a64b6e76f7d72732c88579  build/views_125/canakkale_pns.gds (dates set to zero)
   587717ca12c36a0986dab6ce3656e5a9  build/views_125/canakkale_pns.lef
   963a7532e726dd874dfd00f5fa24b7fe  build/views_125/canakkale_pns.v
   8df1b733fbe7aab545c36d13b508d7ec  build/views_125/canakkale_pns_slow_1p08V_125C.spef
   ec114137c0725c8442e159724a66b981  build/views_125/canakkale_pns_typ_1p20V_25C.spef
   c49032bbb7521e427231eb0df65731bb  build/views_125/canakkale_pns_fast_1p32V_m40C.spef
   d41738399d2e1c789e0018834f2c2271  build/views_125/parasitics.txt
   e76d15c71f33234a18774309259be13a  build/views_125/canakkale_pns_syn_slow_1p08V_125C_max.lib
   1f0746fad950bb1db4550a96c6aa5c13  build/views_125/canakkale_pns_syn_slow_1p08V_125C_min.lib
   0193ec5ddd40326c0e9b29a6f5e3fe99  build/views_125/canakkale_pns_syn_typ_1p20V_25C_max.lib
   eab703e1beed210b28247212b1d23a3f  build/views_125/canakkale_pns_syn_typ_1p20V_25C_min.lib
   813f3917fd1dcf42fe876369a627786d  build/views_125/canakkale_pns_syn_fast_1p32V_m40C_max.lib
   90607b815321dde0399e2db0189f83e6  build/views_125/canakkale_pns_syn_fast_1p32V_m40C_min.lib
   64d97ca92767403a35973724d7d578f0  build/views_125/canakkale_pns_ref_slow_1p08V_125C_max.lib
   e927725e56372a18d8ad9996d3f13eda  build/views_125/canakkale_pns_ref_slow_1p08V_125C_min.lib
   64ac956d078783fa0dd55852827ed4ca  build/views_125/canakkale_pns_ref_typ_1p20V_25C_max.lib
   a86ce483a01e5549db99cece834090b6  build/views_125/canakkale_pns_ref_typ_1p20V_25C_min.lib
   2b466e4639b6add99bff6aee0d4a865e  build/views_125/canakkale_pns_ref_fast_1p32V_m40C_max.lib
   042848862e4ed54e84fcf882e6eb1a12  build/views_125/canakkale_pns_ref_fast_1p32V_m40C_min.lib
   374e077519733bd08957251c65d6161b  build/views_125/canakkale_pns_syn.sdc
   59b3f33342cb08d29aef86aa50100f50  build/views_125/canakkale_pns_ref.sdc
   0f0a40ca3e40e308a122e00b2c71b9b8  build/views_125/canakkale_pns_shift.sdc

The final database and netlist are run 022's files (the same MD5 sums), the GDS equals run 022's with its dates set
to zero, and every view but the three SPEF files is the same file as run 022's; those differ only in their
``*DATE`` header line. A release run from the fixed commit is expected to give these checksums for everything but
the GDS's own checksum and the SPEF files, which carry their write time.

CI
--

CI rehearsal 6: a clean clone of commit 2a37480 ran ``.ci/run`` with an empty HOME (``env -i PATH=... HOME=<empty
folder>``) beside this run's placement, clock tree and global route, and passed in 1,440 s (exit 0): 115 MHz
synthesis 253, check-release-inputs 0, floorplan 85 (background 338); grade flow through placement 1,337
(synthesis 252, floorplan 186, grid 10, placement 889); ``make -j 6 test`` 267; function checks of both
configurations side by side 557 and 551; then grade timing 30, floorplan check 16, drop-in 60 and early 100 side
by side.

CI rehearsal 7: a clean clone of commit 48a8382 (the fix) ran the same way beside this run's sign-off, and passed
in 1,433 s (exit 0). The 115 MHz floorplan is now one step through ``make GRADE=125 drop-in-start``, 301 s with
synthesis and check-release-inputs (RELEASE_INPUTS PASS, die 2,280.00 x 1,519.56 um); grade flow through placement
1,312 (synthesis 226, floorplan 149, grid 8, placement 929); ``make -j 6 test`` 229; function checks side by side
534 and 534; then grade timing 30, floorplan check 9, drop-in 62 and early 117 side by side.

The skew of the grade, read again
---------------------------------

Run 022 put the grade's skew of 0.579 ns (limit 0.6 ns) down to the ECO's clock-leaf upsizing, without looking.
``flow/scripts/clock_report.tcl`` in mode syn on run 022's databases, which equal this run's, with the ECO stage's
slow extraction of each, shows the opposite:

.. list-table::
   :header-rows: 1

   * - database and extraction
     - clk_syn insertion
     - skew
     - latest sink and its branch
   * - ``5_3_antenna`` (before the ECO)
     - 2.720 ns (over the 2.7 ns limit)
     - 0.714 ns
     - u_bank1_ram A_CLK: clkbuf_engine_0_1_4_5 (sg13g2_buf_8, input wire 0.108 ns) and its far buffer (input wire
       0.099 ns)
   * - ``5_4_eco_1_kept`` (after round 1)
     - 2.642 ns
     - 0.607 ns
     - the same
   * - ``5_4_eco`` (after round 2)
     - 2.633 ns
     - 0.598 ns
     - the same, clkbuf_engine_0_1_4_5 now sg13g2_buf_16 (input wire 0.139 ns, far buffer's 0.060 ns)
   * - ``6_final`` with ``6_final.spef`` (check-clock-tree)
     - 2.564 ns
     - 0.579 ns
     - the same

The earliest sinks (u_memory_access's write data registers, about 2.0 ns) do not move. The tree builder's branch
to u_bank1_ram is long, and the layout meets the insertion and skew limits only after the ECO's clock repair. Run
020's tree had 0.079 and 0.037 ns on the same branch (skew 0.447 ns).

Not run or still open
---------------------

- DRC and LVS read the SRAMs as the kit's black boxes, and density is not checked. Sign-off's clock-pin slew check
  does not count the SRAMs' clock pins; u_bank0_ram's read 0.244 ns at the slow corner after the ECO, above the
  ECO's own 0.185 ns, and their leaf has no larger size.
- Skew has 21 ps of margin and insertion 136 ps, both reached only through the ECO (above). Hold has +0.047 ns
  (syn, ref) and +0.043 ns (shift).
- The models carry the block's derate and no other on-chip variation; shift has constraints and no model (as in
  release 1.1).
- The grade's version of each changed process stands beside the released one in a generate block, and the ECO
  stage wraps OpenROAD's ``repair_timing`` by renaming it (README, known weaknesses of the grade).
- Control mutant 107 survives the locked top-level bench at the grade (caught by the proof and the engine bench);
  ``switch_timed_late_enable.pl`` no longer fails check-switch-timed and stays a listed miss.
