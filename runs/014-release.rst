014 Release run: a clean checkout through make signoff with two ECO rounds
=========================================================================

Run 014 is the release run of release 1.0. Commit 6a0aa3d was cloned into an empty folder, ``build/`` was linked
to an empty folder, and one command built everything from the committed files and signed it off:

.. code-block:: none

   make signoff NUM_CORES=8 SIGNOFF_JOBS=14

Every stage ran at 8 threads (NUM_CORES, pinned, as in runs 012 and 013); the sign-off run took 14 jobs. Nothing
was run by hand between the stages, and no stage was restarted.

.. image:: 014-routed.png

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1

   * - change (since run 013's commit 63efc9c)
     - reason
   * - the ECO stage runs two rounds: the second repairs on the extraction of the first round's routed result
       (``flow/eco.mk``, commit 4c64668)
     - run 013 missed setup by 0.099 ns and hold by 0.003 ns after its one round, the cost of the round's own new
       wires, which repair judged from placement; a second round on run 013's database (run 013b, 6 threads)
       closed both
   * - documents and run records only (commits 43cc742 and 6a0aa3d)
     - run 013's record

Stages
------

Wall times from the stages' log files and databases (8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 3.2
   * - floorplan, grid
     - 1.6
   * - placement with scan stitching and repair
     - 15.2
   * - clock tree, balancing in syn and shift, repair after the tree
     - 5.7
   * - global route with repair and antenna diodes
     - 17.8
   * - detailed route
     - 37.0
   * - antenna repair (three rounds: 98, 48 and 2 diodes, each routed again)
     - 45.0
   * - ECO round 1 (extraction, repair, routing)
     - 46.5
   * - ECO round 2 (extraction, repair, routing)
     - 18.9
   * - final, GDS
     - 1.6
   * - views, sign-off and own checks beside it
     - 88 (sign-off run, DRC its longest check; the own checks ran beside it)

The stages to the GDS took 3 h 12 min (run 013: 2 h 30 min without the second round, which takes 19 minutes here).
The databases are the same files as run 013's (next paragraph), so the work was the same; the machine's load during
run 013 was not recorded, and the difference is not explained here.

Up to the first ECO round the databases are the same files as run 013's: the placed, clock-tree, global-routed
and detail-routed databases have the same checksums (``4_place.odb``, ``5_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_antenna.odb``). The second round is the only new step.

ECO rounds
----------

Round 1 gave run 013's lines (``5_7_eco_1.log``):

.. code-block:: none

   eco extracted: setup slow -0.602 (-7.580) hold slow -0.010 (-0.010) setup fast 2.841 (0.000) hold fast -0.021 (-0.021)
   eco clock pins: 18 over 0.185 ns at slow, worst 0.244098 ns
   eco clock pins: 4 leaf buffers upsized
   eco repair_setup: setup slow 0.167 (0.000) hold slow -0.010 (-0.010) setup fast 2.841 (0.000) hold fast -0.021 (-0.021)
   eco repair_hold: setup slow 0.167 (0.000) hold slow 0.122 (0.000) setup fast 2.841 (0.000) hold fast 0.051 (0.000)
   eco repair cells: 51 inserted, 28 resized, 1 removed
   eco wires: 179 nets changed, 128 routed wires removed
   eco routed: setup slow -0.099 (-0.295) hold slow 0.157 (0.000) setup fast 2.792 (0.000) hold fast -0.003 (-0.003)

Round 2 repairs on the extraction of round 1's routed result (``5_7_eco_2.log``):

.. code-block:: none

   eco extracted: setup slow -0.099 (-0.295) hold slow 0.157 (0.000) setup fast 2.792 (0.000) hold fast -0.003 (-0.003)
   eco repair_design: setup slow 0.108 (0.000) hold slow 0.157 (0.000) setup fast 2.792 (0.000) hold fast -0.003 (-0.003)
   eco repair_hold: setup slow 0.108 (0.000) hold slow 0.159 (0.000) setup fast 2.792 (0.000) hold fast 0.052 (0.000)
   eco repair cells: 20 inserted, 0 resized, 0 removed
   eco wires: 40 nets changed, 20 routed wires removed
   eco routed: setup slow 0.108 (0.000) hold slow 0.159 (0.000) setup fast 2.792 (0.000) hold fast 0.053 (0.000)
   eco clock pins: 0 over 0.185 ns at slow, worst 0.18332 ns

Repair in round 1 shortened the paths through ``u_address/tag_swap[2]``'s fanout buffers on placement estimates,
and their routed wires cost 0.27 ns; round 2 judged them by their routed wires (one ``sg13g2_buf_16``, one
``sg13g2_buf_8`` and one ``sg13g2_buf_2``) and met hold at the SRAM data input with 17 delay cells, whose routed
wires kept the estimate. The final database is the same file as run 013b's (``6_final.odb``, same checksum), so
round 2 at 8 threads here gave what it gave at 6 threads there.

Sign-off
--------

``make signoff`` took 4 h 41 min from the clone's first make step to its last line (16,839 s): 3 h 12 min of
stages to the GDS, then the views, the sign-off run with ``--record`` (14 jobs, 88 minutes, DRC the longest) and
the own checks beside it. Its verdict line:

.. code-block:: none

   SIGNOFF PASS canakkale_pns: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Record is not compared in the run that records: it wrote its 20 figures to runs/signoff.csv. A second run on the
clone's build compared them:

.. code-block:: none

   signoff run signoff/canakkale_pns.toml --only slack,power,record -j 14 --out build/signoff_record

   PASS  slack        60 of 60 items passed, 169 s
   PASS  power        6 of 6 items passed, 302 s
   PASS  record       5 of 5 items passed, 0 s
   figures: power_mw=54.312 period_ns=8.696 setup_slack_ns=0.1081 hold_slack_ns=0.044981
   SIGNOFF PARTIAL canakkale_pns (not signed off): 3 passed; not run: lock, design, ...

(PARTIAL because ``--only`` leaves checks out; the whole run's verdict is the PASS above.) runs/signoff.csv in this
commit is the file that run 014 wrote.

Worst paths from sign-off's slack check:

.. code-block:: none

   setup/syn/slow_1p08V_125C | 0.1081 ns, u_acc_re_ram/rdata[2]$_DFF_P_/Q to u_spectrum_engine/u_accumulate/acc_wdata_re[10]$_SDFFE_PP0P_/D
   setup/ref/slow_1p08V_125C | 1.3721 ns, same path
   setup/shift/slow_1p08V_125C | 6.4577 ns, u_clock_control/u_clock_mux/syn_enable$_DFF_NN0_/Q to u_clock_control/u_clock_mux/syn_meta_q$_DFF_NN0_/D
   hold/syn/fast_1p32V_m40C | 0.053102 ns, u_spectrum_engine/u_address/bank1_wr_data[27]$_DFFE_PP_/Q to u_bank1_ram/u_macro/B_DIN[27]
   hold/shift/fast_1p32V_m40C | 0.044981 ns, u_core_control/unit_status_q[2]$_DFF_PN0_/Q to u_apb_regfile/u_status_sync/meta_q[4]$_DFF_PN0_/D

The ``tag_swap`` paths that failed in run 013 are no longer the worst. Setup and hold from sign-off's figures:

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

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros,
       grid, routing, antenna, power, ir, lvs, corners, parasitics, electrical, sdc, constrained, exceptions, goals
     - pass: 12 of 12 bench runs; gatesim 24 of 24 on the synthesized and final netlists; mutants 30 of 30 and
       control 20 of 20; coverage 99.3% of lines and 98.3% of branches; rtl with 385 of 29,917 points on random
       runs (scan_en = 0); ir 0.043% on VDD and 0.042% on VSS from the 440 and 450 strap crossings; lvs with the
       SRAMs as the kit's black boxes; routing 0 violations, 0 opens, 0 shorts in 89,351 nets; goals die
       3,464,597 um2 and width over height 1.500
   * - clocks
     - pass: clock-pin slew 114.62 ps at the typical corner at the worst of 9,238 pins
       (``u_memory_access/mem_rdata[14]``), 0 over 150 ps; port registers against the mean arrival, worst 0.168 ns
       (limit 0.5)
   * - slack
     - pass, as above
   * - drc
     - pass: 862 KLayout rules of the kit's main and extra decks, 0 markers (density not checked, the SRAMs as the
       kit's black boxes)
   * - frozen, rebuilt, levels, faults
     - not applicable: the configuration freezes nothing, lists no rebuilt view, no hardened block and no fault
   * - record
     - not compared in the recording run; passed in the run that followed (above)

Own checks
----------

All passed in ``make signoff`` (``build/flow/logs/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - check-clock-tree
     - passes: insertion 2.403 ns (clk_syn), 2.395 ns (clk_ref), skew 0.408 ns in every mode; pclk tree 1.224 ns
       and 0.074 ns
   * - check-utilization
     - passes: 53.12% counted, 58.93% with the flow's buffers and ties; 8 chains of 1,153 and 1,154
   * - check-scan
     - passes: 9,229 of 9,229 scan flops, marker through every chain
   * - check-fourstate
     - passes: 0 unknown in 10,415 samples
   * - check-switch, check-switch-netlist
     - pass: shortest pulse 4.348 ns; reconvergence at most 243 (workload's loop settings) and 252 (reset values)
       decimated samples
   * - check-switch-timed
     - passes at both corners: no pulse around a switch shorter than clk_syn's steady low phase (4.239 ns slow,
       4.305 ns fast)
   * - check-power
     - passes: idle 7.048 mW against 83.458 mW, 8.4%
   * - check-views
     - passes: every model arc within 5% or 20 ps of flat timing (worst 12.9 ps, ``prdata[9]`` clock to output,
       slow); the LEF's outline and 174 pins (261 rectangles) equal the GDS, supply pins on TopMetal1, nothing on
       TopMetal2
   * - check-topmetal2
     - passes: no TopMetal2 shape

Hand-off views
--------------

``make views`` inside this run wrote ``build/views`` of the clone: ``canakkale_pns.gds``, ``canakkale_pns.lef``,
``canakkale_pns.v``, Liberty ``canakkale_pns_{syn,ref}_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``, SPEF
``canakkale_pns_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef`` and SDC ``canakkale_pns_{syn,ref,shift}.sdc``;
the register description is ``doc/canakkale_pns_registers.xml``. The views are build results and are not
committed; ``make views`` on a checkout of 6a0aa3d rebuilds them. Each was judged as the README's release section
lists.

Not run or still open
---------------------

Release 1.0 is made on this run (README, release section). Still open, none of them a miss of a limit:

- The select ``tag_swap`` fans out over the butterfly's operand field through buffer chains; its paths are met by
  the two ECO rounds' repair, not by structure.
- The global-route estimate of setup still does not correlate (-0.83 ns there, -0.60 ns extracted before the ECO).
- DRC reads the SRAMs as the kit's black boxes and does not check density; LVS reads them as black boxes too.
  Sign-off's clock-pin slew check does not count the SRAMs' clock pins; the ECO stage's own reading holds every
  clock pin it reads under 0.185 ns at the slow corner (worst 0.183 ns after round 2).
- The tree's split leaves cost 0.07 ns of skew against run 012 (0.408 against 0.336 ns), inside the limit.
- Views: one clock-to-output value per arc (early clock to output below the model's value by up to 478.5 ps at
  res_valid, syn, slow); no on-chip variation in the models; shift has constraints only; no antenna data in the LEF.
- ``signoff run --release`` was not run (README, release section).
- The own checks write scratch files to the fixed folder /var/cache/pns_checks, so two checkouts running them at
  once on one machine share it. In this run no other checkout ran them.
