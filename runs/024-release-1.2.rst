024 Release run: release 1.2, the 125 MHz grade from a clean checkout through make release
==========================================================================================

Run 024 is the release run of release 1.2, the 125 MHz speed grade canakkale_pns_125. Commit b00029e was cloned
into a folder beside the project's own checkout (so that sign-off's lock check compares the locked files),
``build/`` was linked to an empty folder, and one command built everything from the committed files, signed it
off, applied the release bars and wrote the checksums:

.. code-block:: none

   make GRADE=125 release NUM_CORES=8 SIGNOFF_JOBS=14

``make GRADE=125 release`` runs ``make GRADE=125 signoff`` (every stage of the grade at 8 threads, the 115 MHz
floorplan that the drop-in check compares with through ``make GRADE=125 drop-in-start``, the views, ``signoff run
signoff/canakkale_pns_125.toml --record`` at 14 jobs and the own checks beside it), then ``signoff run
signoff/canakkale_pns_125.toml --release`` on the same build (``--out build/signoff_release_125``), then
``flow/scripts/checksums.py`` on the final database, GDS, netlist and views. Nothing was run by hand between the
steps. The layout picture is run 022's (``022-routed.png``): the layout is the same (below).

Commit b00029e's design and stage scripts are those of commit 48a8382, the fix to the drop-in floorplan's rule
after run 023; the commits after it change only run records and documents. What the grade changes against
release 1.1 is recorded in runs 016 to 022 and in the specification's section on the grade.

Stages
------

The drop-in floorplan was release 1.1's: ``build/flow/2_floorplan.odb`` has the MD5 sum
5fcc0072f9b6c4276c64b75a10f550b0, that of release 1.1's build, and the rule's check-release-inputs passed.

The grade's databases from the floorplan to the clock tree (``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``,
``5_1_cts_tree.odb``, ``5_cts.odb``) are the same files as runs 022 and 023. From global routing on, the database
files differ from run 023's (``5_1_grt.odb`` in 1,582 bytes and ``5_2_route.odb`` in 1,557, each of equal length;
the later ones were compared by checksum only), while their layouts do not: the detailed routing log equals run
023's line for line apart from run times, the DEF written from ``5_3_antenna.odb`` is the same file as the one written from run 023's, the ECO rounds
printed run 023's figures to the picosecond, and the final DEF (``6_final.def``) and netlist (``6_final.v``) are
the same files as run 023's. Which records hold the differing bytes was not looked at; in release 1.1's run 015
such bytes were values in the records of the detailed router's pin access, which no written view carries. The
final database's checksum therefore differs from run 023's (below).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
   * - synthesis, floorplan and grid (from 02:56)
     - 03:01
     - 5 min
   * - placement with repair
     - 03:15
     - 14 min
   * - clock tree, balancing, repair
     - 03:21
     - 6 min
   * - global route with repair
     - 03:38
     - 17 min
   * - detailed route
     - 04:10
     - 32 min
   * - antenna repair
     - 04:39
     - 29 min
   * - ECO round 1 (size and pin swap for setup, then hold), kept
     - 05:15
     - 36 min with the extraction
   * - ECO round 2 (release 1.1's repair), kept
     - 05:32
     - 17 min
   * - final database and GDS
     - 05:33
     - 1 min

The stages to the GDS took 2 h 37 min, a CI rehearsal beside them for the first 21 minutes. The ECO rounds
printed the lines of runs 022 and 023:

.. code-block:: none

   eco extracted: setup slow -0.064 (-0.064) hold slow -0.045 (-0.045) setup fast 2.444 (0.000) hold fast -0.084 (-0.092)
   eco routed: setup slow 0.153 (0.000) hold slow 0.169 (0.000) setup fast 2.427 (0.000) hold fast 0.012 (0.000)
   eco keep: input 5_3_antenna worst -0.084 ns, negative sum -0.156 ns; output 5_4_eco_1 worst 0.012 ns, negative sum 0.000 ns; kept 5_4_eco_1 as 5_4_eco_1_kept
   eco extracted: setup slow 0.153 (0.000) hold slow 0.169 (0.000) setup fast 2.427 (0.000) hold fast 0.012 (0.000)
   eco routed: setup slow 0.151 (0.000) hold slow 0.177 (0.000) setup fast 2.427 (0.000) hold fast 0.047 (0.000)
   eco keep: input 5_4_eco_1_kept worst 0.012 ns, negative sum 0.000 ns; output 5_4_eco_2 worst 0.047 ns, negative sum 0.000 ns; kept 5_4_eco_2 as 5_4_eco

Sign-off
--------

``signoff run signoff/canakkale_pns_125.toml -j 14 --record`` ran from about 05:37 to 07:02, beside the own
checks, after the drop-in floorplan. DRC took 5,121 s, the longest. Lock compared the locked files (3 of 3) and
frozen compared the final database with release 1.1's floorplan (3 of 3: pins, pin order, outline, 0 changes).
Its verdict line:

.. code-block:: none

   SIGNOFF PASS canakkale_pns_125: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure equals run 022's: setup slack 0.151407 ns, hold slack 0.042805 ns, workload power 59.2777 mW, period
8.000 ns, die 3,464,600 um2 at an aspect of 1.50043, 76,617 cells at synthesis, 70,738 timed endpoints. The clone's
runs/signoff.csv was unchanged after the run, so the 21 figures written under canakkale_pns_125 are the rows
committed from run 022. Sign-off's report differs from run 023's in lock and frozen (both now pass), in the
placement item's counts against the drop-in floorplan, and in run times and folder names; nothing else.

``signoff run --release`` on the same build (``--out build/signoff_release_125``) followed, from 07:02 to 07:29:

.. code-block:: none

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 430 s
   PASS  lvs          14 of 14 items passed, 1498 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS canakkale_pns_125: 31 passed; not applicable: rebuilt, levels, faults

It repeats every check of the recording run and compares the figures with runs/signoff.csv (record, 23 of 23).
Pending rows: none (tb/pending is empty). Wall times from ``build/release_125/summary.txt`` (commit
b00029e488b3e62b6cd2a3d61d27f582d9a5a55d):

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - ``make GRADE=125 signoff``: stages to the GDS (2 h 37 min), the drop-in floorplan, the views, ``signoff run
       --record`` and the own checks
     - 14,793 s (4 h 07 min)
   * - ``signoff run --release``
     - 1,623 s (27 min)
   * - ``make GRADE=125 release``, whole, exit 0
     - 16,416 s (4 h 34 min)

Own checks
----------

All passed in ``make GRADE=125 signoff`` (``build/flow_125/logs/own_checks.log``), with run 022's figures:
insertion 2.564 ns (clk_syn) and 2.551 ns (clk_ref), skew 0.579 ns in syn, ref and over every tree in shift
(limit 0.6 ns); utilization 54.63% counted, 60.76% with the flow's buffers and ties; 9,999 of 9,999 scan flops on
eight chains; 0 unknown in 10,415 four-state samples; shortest mux-output pulse 4.000 ns on the RTL and the
zero-delay final netlist, reconvergence within 243 decimated samples with the workload's loop settings and 252
with their reset values (limit 512); no pulse around a switch shorter than clk_syn's steady low phase (3.891 ns
slow, 3.956 ns fast); idle power 7.481 against
93.977 mW (8.0%, limit 15%); no TopMetal2 shape. check-views: every arc of the 12 models (syn and ref, slow,
typical and fast, late and early) within 0.1 ps of derated flat timing and the chip-level session's arrivals
within 5% or 20 ps; the LEF's outline and 174 pins equal the GDS, and its 93 gate and 77 diffusion antenna figures
equal the final netlist's.

Checksums
---------

From ``build/release_125/checksums.txt`` (``flow/scripts/checksums.py``, MD5):

.. code-block:: none

   01169c138e9683f76c5dc5a326ab1ae7  build/flow_125/6_final.odb
   215571b02806b063df28efa3bf965f1e  build/flow_125/6_final.gds
   a539c955f9a64b6e76f7d72732c88579  build/flow_125/6_final.gds (dates set to zero)
   963a7532e726dd874dfd00f5fa24b7fe  build/flow_125/6_final.v
   215571b02806b063df28efa3bf965f1e  build/views_125/canakkale_pns.gds
   a539c955f9a64b6e76f7d72732c88579  build/views_125/canakkale_pns.gds (dates set to zero)
   587717ca12c36a0986dab6ce3656e5a9  build/views_125/canakkale_pns.lef
   963a7532e726dd874dfd00f5fa24b7fe  build/views_125/canakkale_pns.v
   7b9ad0ad9550119610905d521ce07873  build/views_125/canakkale_pns_slow_1p08V_125C.spef
   7cab5448e44bfe972046021f48885bb8  build/views_125/canakkale_pns_typ_1p20V_25C.spef
   ba96ec59c9b62200e55c8af76df32568  build/views_125/canakkale_pns_fast_1p32V_m40C.spef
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

The netlist (963a7532e726dd874dfd00f5fa24b7fe) and the GDS with its stream dates set to zero
(a539c955f9a64b6e76f7d72732c88579) are the same as runs 022 and 023, and so are the LEF, the twelve Liberty
models, the three SDC files and parasitics.txt. The final database's checksum (01169c138e9683f76c5dc5a326ab1ae7)
differs from run 023's (0f4cfff93806f64080cc15a3bf74bd34) in the way described under Stages; the final DEF
written from it is run 023's file. The GDS's own checksum and the three SPEF files carry their write time.

CI
--

CI rehearsal 8: a clean clone of commit b00029e ran ``.ci/run`` with an empty HOME (``env -i PATH=...
HOME=<empty folder>``) beside this run's synthesis, placement and clock tree, and passed in 1,264 s (exit 0). Its
split, in seconds: ``make -j 6 test`` 193; function checks of both configurations side by side 487 (115 MHz) and
496 (grade); the 115 MHz drop-in floorplan through ``make GRADE=125 drop-in-start`` 242, with synthesis and
check-release-inputs; the grade's flow through placement 1,156 (synthesis 172, floorplan 155, grid 9, placement
820), beside the former; then grade timing 26, floorplan check 9, drop-in 56 and ``signoff run --early`` 106, side
by side.

Not run or still open
---------------------

- DRC and LVS read the SRAMs as the kit's black boxes, and density is not checked. Sign-off's clock-pin slew check
  does not count the SRAMs' clock pins; u_bank0_ram's read 0.244 ns at the slow corner after the ECO, above the
  ECO's own 0.185 ns, and their leaf has no larger size.
- Skew has 21 ps of margin and insertion 136 ps, both reached only through the ECO's upsizing of the clock branch
  to u_bank1_ram (run 023's record). Hold has +0.047 ns (syn, ref) and +0.043 ns (shift).
- The models carry the block's derate and no other on-chip variation; shift has constraints and no model (as in
  release 1.1).
- The grade's version of each changed process stands beside the released one in a generate block, and the ECO
  stage wraps OpenROAD's ``repair_timing`` by renaming it (README, known weaknesses of the grade).
- Control mutant 107 survives the locked top-level bench at the grade (caught by the proof and the engine bench);
  ``switch_timed_late_enable.pl`` no longer fails check-switch-timed and stays a listed miss.
- The segment read register also samples DOUT on the first edge after a read, a value that is never used; no
  timed gate-level simulation has looked at it.
