015 Release run: release 1.1, a clean checkout through make release
===================================================================

Run 015 is the release run of release 1.1. Commit ac81ea8 was cloned into an empty folder, ``build/`` was linked to
an empty folder, and one command built everything from the committed files, signed it off, applied the release
bars and wrote the checksums:

.. code-block:: none

   make release NUM_CORES=8 SIGNOFF_JOBS=14

``make release`` runs ``make signoff`` (every stage at 8 threads, the views, ``signoff run --record`` at 14 jobs and
the own checks beside it), then ``signoff run --release`` on the same build (``--out build/signoff_release``), then
``flow/scripts/checksums.py`` on the final database, GDS, netlist and views. Nothing was run by hand between the
steps. The layout picture is run 014's (``014-routed.png``), since the final database is the same file.

Changes since release 1.0
-------------------------

Release 1.1 keeps the RTL, the constraints and every stage script up to the final database. It changes the views,
their check and the release run:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - timing models in pairs, ``_max.lib`` and ``_min.lib`` for each mode and corner, with the block's derates
       (``flow/scripts/views_mode.tcl``, ``views_figures.tcl``, ``views_pair.py``)
     - release 1.0's single models gave the late clock to output for both sides and no derates, so a chip's hold
       analysis with them passed what the layout fails
   * - check-views compares late arcs with late and early arcs with early flat timing, with the derates, and reads
       each pair in a chip-level session (``checks/views_models.py``, ``views_flat.tcl``, ``views_chip.tcl``)
     - the check must fail where a model is optimistic, and release 1.0's models are its bad input
   * - antenna figures on the LEF's signal pins and their check against the final netlist
       (``flow/scripts/views_lef.tcl``, ``checks/views_lef.py``)
     - the chip's router could not judge the wires it brings to the pins
   * - ``make release`` and ``flow/scripts/checksums.py``
     - ``signoff run --release`` is part of every release run, and each release record gives checksums
   * - the own checks' scratch files under ``build/checks`` (``checks/common.py``)
     - two checkouts shared the machine folder used before

Stages
------

Every database up to the final one is the same file as release 1.0's clean rebuild (MD5 checksums equal for
``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``5_1_cts_tree.odb``, ``5_cts.odb``, ``5_2_route.odb``,
``5_3_antenna.odb`` and ``6_final.odb``), with one exception: ``5_1_grt.odb`` differs in 603 bytes, each a value
8 database units apart in the records that the detailed router's pin access writes during global routing. The
routed database that follows is the same file again, so the difference never reaches the layout. The stages to
the GDS took 3 h 28 min (from 04:05: synthesis done 04:08, placement 04:24, clock tree 04:31, global route 04:47, detailed
route 05:23, antenna repair 06:11, ECO rounds 07:04 and 07:29, GDS 07:33), beside a CI rehearsal for 20 minutes
of it. The ECO rounds printed run 014's lines, for example round 1:

.. code-block:: none

   eco extracted: setup slow -0.602 (-7.580) hold slow -0.010 (-0.010) setup fast 2.841 (0.000) hold fast -0.021 (-0.021)
   eco repair_hold: setup slow 0.167 (0.000) hold slow 0.122 (0.000) setup fast 2.841 (0.000) hold fast 0.051 (0.000)
   eco repair cells: 51 inserted, 28 resized, 1 removed

Sign-off
--------

``signoff run --record`` (14 jobs) ran from 07:33 to 09:17, beside the own checks. DRC took 6,234 s, its extra
rules the longest. Its verdict line:

.. code-block:: none

   SIGNOFF PASS canakkale_pns: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures it wrote are those of run 014 (runs/signoff.csv is unchanged): setup slack 0.1081 ns, hold slack
0.044981 ns, power 54.312 mW, period 8.696 ns, die 3,464,600 um2 at an aspect of 1.5004.

``signoff run --release`` on the same build (``--out build/signoff_release``) followed:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS canakkale_pns: 30 passed; not applicable: frozen, rebuilt, levels, faults

It repeats every check of the recording run, compares the 22 figures with runs/signoff.csv (record, 22 of 22), and
by the tool's help leaves the kit's extra DRC rules out on a design of this size, which the recording run checked.
Pending rows: none, so nothing was open. Wall times from ``build/release/summary.txt``:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - ``make signoff``: stages to the GDS (3 h 28 min), then the views, ``signoff run --record`` and the own checks
     - 18,763 s (5 h 13 min)
   * - ``signoff run --release``
     - 1,810 s (30 min)
   * - ``make release``, whole
     - 20,573 s (5 h 43 min)

The stages took 16 minutes longer than run 014's 3 h 12 min with the same work (the same databases), and the
sign-off run 16 minutes longer than run 014's 88, with a CI rehearsal and other work on the machine beside them.

Own checks
----------

All passed in ``make signoff`` (``build/flow/logs/own_checks.log``), with run 014's figures: insertion 2.403 ns
(clk_syn) and 2.395 ns (clk_ref), skew 0.408 ns in every mode; utilization 53.12%; 9,229 of 9,229 scan flops on
eight chains; 0 unknown in 10,415 four-state samples; shortest mux-output pulse 4.348 ns and reconvergence at most
243 and 252 decimated samples; no pulse around a switch shorter than clk_syn's steady low phase (4.239 ns slow,
4.305 ns fast); idle power 7.048 against 83.458 mW (8.4%); no TopMetal2 shape. check-views:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.0's views (run 014) under this check
     - run 015
   * - Liberty, late and early model of syn and ref at three corners
     - fails on 5,048 figures, read as both models of a pair (``make check-views
       VIEWS_MODEL_CASE=tests/cases/views_release_1_0_models``); worst the early clock to output at res_valid, 621.7
       ps late at the slow corner (365.7 typical, 239.4 fast), and setup at paddr[2], 338.4 ps short; the
       chip-level session's min arrival at res_valid 624.9 ps late
     - passes: every arc of both models within 0.1 ps of derated flat timing; the chip-level session's arrivals
       within 3.7 ps (res_data[15], slow, the chip's flop input load); with the chip's derate over the block too the
       late arrivals grow by 5.0%
   * - LEF
     - fails: 171 antenna figures missing (93 gate, 78 diffusion)
     - passes: outline and 174 pins equal the GDS; 93 ANTENNAGATEAREA and 78 ANTENNADIFFAREA figures equal the
       final netlist's, largest 7.6414 and 36.2772 um2 on test_mode
   * - SDC shift
     - read without an error
     - read without an error

Under the check of release 1.0, which compared the single models with flat timing without derates and late
output timing only, run 014's worst difference was 12.9 ps (prdata[9] clock to output, slow) and its early clock to
output lay up to 478.5 ps below the model at res_valid, which that check printed and did not judge. The release
1.0 models as bad input gave, for example:

.. code-block:: none

   FAIL: syn slow_1p08V_125C chip: min arrival at u_block/res_valid rise 3.251 ns, flat 2.626 ns, optimistic by 624.9 ps
   FAIL: syn slow_1p08V_125C min: output res_valid rise clk_syn rise model 3.248 ns, flat 2.626 ns, optimistic by 621.7 ps
   FAIL: 5048 model figures differ from flat timing by more than 5% or 20 ps, or lack a counterpart

and release 1.0's LEF ``FAIL: 171 differences between the LEF and the GDS or the netlist``. Both were run on the
views of release 1.0's clean rebuild, whose final database is this run's.

Checksums
---------

From ``build/release/checksums.txt`` (``flow/scripts/checksums.py``, MD5):

.. code-block:: none

   5610431bc8c2ce02e71049ed7a67221c  build/flow/6_final.odb
   a43d9fda8e25fe30b80b678e5bcc1773  build/flow/6_final.gds
   e612fa262f9989f541d46618216f583d  build/flow/6_final.gds (dates set to zero)
   dedf193e2c07e57d499ae47c1c493bb7  build/flow/6_final.v
   a43d9fda8e25fe30b80b678e5bcc1773  build/views/canakkale_pns.gds
   e612fa262f9989f541d46618216f583d  build/views/canakkale_pns.gds (dates set to zero)
   c11a44ff6f8b6983db44348ef6c5cf8a  build/views/canakkale_pns.lef
   dedf193e2c07e57d499ae47c1c493bb7  build/views/canakkale_pns.v
   611466dde90c53e88cc8bbf87711bf90  build/views/canakkale_pns_slow_1p08V_125C.spef
   fad273821cc6b6871aa08225339e0e52  build/views/canakkale_pns_typ_1p20V_25C.spef
   5b7f725cf533b46b1c2218534d457ae3  build/views/canakkale_pns_fast_1p32V_m40C.spef
   d41738399d2e1c789e0018834f2c2271  build/views/parasitics.txt
   c4c3a91c86205e3ed45904a515079fe4  build/views/canakkale_pns_syn_slow_1p08V_125C_max.lib
   0be098700d5d75e23d4f422d511d5540  build/views/canakkale_pns_syn_slow_1p08V_125C_min.lib
   4a049644b66fd3396bca86a4d7502135  build/views/canakkale_pns_syn_typ_1p20V_25C_max.lib
   cb46c61bf357955739cfc1910ab237c7  build/views/canakkale_pns_syn_typ_1p20V_25C_min.lib
   9c50215260b2b4af329008c2ac71af12  build/views/canakkale_pns_syn_fast_1p32V_m40C_max.lib
   116d6329bafe25545fb2ed3e8bbf5547  build/views/canakkale_pns_syn_fast_1p32V_m40C_min.lib
   582d6b98c04f2912327bac5847e99c63  build/views/canakkale_pns_ref_slow_1p08V_125C_max.lib
   1b7840fc102e13d14934a35f3afa2340  build/views/canakkale_pns_ref_slow_1p08V_125C_min.lib
   22d1ea66363fe67437122842d9e3c17b  build/views/canakkale_pns_ref_typ_1p20V_25C_max.lib
   e3956dabca7840e3ac9063c582a774aa  build/views/canakkale_pns_ref_typ_1p20V_25C_min.lib
   4b630f93007cf2b065dcefc18f9a3181  build/views/canakkale_pns_ref_fast_1p32V_m40C_max.lib
   a232a79400c04752dd318dee31b028bc  build/views/canakkale_pns_ref_fast_1p32V_m40C_min.lib
   427eda9dcaf1dae957e3fe40f0a37eb8  build/views/canakkale_pns_syn.sdc
   1a808c5e8ff9531697f28c59875ed13e  build/views/canakkale_pns_ref.sdc
   6af288415fecc5296dd15e30d025f040  build/views/canakkale_pns_shift.sdc

The final database and netlist are the same files as release 1.0's (5610431bc8c2ce02e71049ed7a67221c and
dedf193e2c07e57d499ae47c1c493bb7). A GDS stream carries its write time in its library and structure records, so its
own checksum changes with every write; with those dates set to zero it is e612fa262f9989f541d46618216f583d, the
same as for release 1.0's rebuild and for run 013b's GDS.

CI
--

CI runs the flow through placement in the background beside ``make test`` and the function checks. A rehearsal
on a clean clone of this release's successor commit (the same CI script), with an empty HOME and this run loading
the machine, passed in 1,210 s, against 1,906 s with the steps one after another:

.. list-table::
   :header-rows: 1

   * - step
     - before, one after another (s)
     - after (s)
   * - make test
     - 345
     - 367, beside the flow
   * - lock, design, bench, coverage, mutants
     - 354
     - 322, beside the flow
   * - synthesis, floorplan, grid
     - 269
     - 272, in the background
   * - placement (no repair)
     - 787
     - 822, in the background
   * - make timing, check-floorplan, ``signoff run --early``
     - 149
     - 32, 11 and 112, side by side
   * - total
     - 1,906
     - 1,210

The flow is now the critical path (1,094 s), and within it placement's ``repair_design`` (about 445 s, one thread)
and scan stitching (about 140 s). A version of the stitching script that looks each clock net's driver up once
took the stitch to 5 s with the same chains. It is not part of release 1.1, which keeps every stage script of
release 1.0.

Not run or still open
---------------------

- DRC and LVS read the SRAMs as the kit's black boxes, and density is not checked. Sign-off's clock-pin slew check
  does not count the SRAMs' clock pins; the ECO stage holds every clock pin it reads under 0.185 ns at the slow
  corner (worst 0.183 ns).
- The models carry the block's derate and no other on-chip variation. Both models of a pair take the load slope
  of clock to output from write_timing_model's table, and the hold arcs that the constraints false-path keep
  write_timing_model's value without derates. Shift has constraints and no model.
- The views' generator and check-views take their port figures through the same procedure
  (``flow/scripts/views_figures.tcl``), the generator on the final database in OpenROAD and the check on the
  written netlist, SPEF and SDC in OpenSTA. The antenna figures and their check read the cell LEFs the same way.
- The select ``tag_swap`` is met by repair, not by structure; the global-route setup estimate does not correlate
  with the extracted figure.
