027 Release attempt for release 1.3: both ECO configurations from clean checkouts; the own checks did not run
==============================================================================================================

Run 027 was to be the release run of release 1.3 at both grades. Commit b9cf583 was cloned twice into folders
beside the project's own checkout (so that sign-off's lock check compares the locked files), each clone's
``build/`` was linked to an empty folder, and one command in each built everything from the committed files,
signed it off with the release bars, and wrote the checksums. The two ran side by side from 19:30:

.. code-block:: none

   make release SIGNOFF_ONCE=1 NUM_CORES=8 SIGNOFF_JOBS=12
   make GRADE=125 release SIGNOFF_ONCE=1 NUM_CORES=8 SIGNOFF_JOBS=8     (at nice 5)

With ``SIGNOFF_ONCE=1``, ``make release`` runs ``make signoff-once``: the base flow at 8 threads, ``make
check-eco-start``, the ECO, its final database and GDS, then ``signoff run signoff/canakkale_pns_eco1.toml
--release`` (or ``canakkale_pns_125_eco1``) with the own checks beside it, then ``flow/scripts/checksums.py``.
runs/signoff.csv held the rows of the working builds (runs 025 and 026).

It is not a release. Both sign-off runs passed with the release bars, but no own check ran, so both commands
failed (exit 1). The own checks' loop in the Makefile's ``own_checks`` definition wrote ``$$$$check``; inside
``$(call ...)`` that reaches the shell as ``$$check``, the shell's process number followed by "check". Each of
the eleven "checks" was therefore a make target such as ``21383check``, which does not exist, and ``wait`` and
``exit`` failed on the same words. The definition came with release 1.3's first ECO commit (d69293c). The
working builds' own checks (runs 025 and 026) were run one by one and never went through it, and CI does not run
it. Commit 3a4c65d writes ``$$check``. The corrected loop, given the one name ``check-no-such-rule`` on this
run's 115 MHz build, prints ``== check-no-such-rule FAILED`` and exits 1.

The checksum step failed too: its list names the hand-off views, which check-views builds, and
``checksums.py`` stopped on the first missing view after the final database, GDS and netlist.

Stages
------

Times are the files' write times in ``build/`` of each clone. The two base flows shared the machine's 15 cores
at 8 threads each, and took about 3 h 30 min (115 MHz) and 3 h 20 min (grade), against about 3.7 h and 2.6 h
alone.

.. list-table::
   :header-rows: 1

   * - stage
     - 115 MHz, ended
     - grade, ended
   * - synthesis, floorplan and grid (from 19:30)
     - 19:34
     - 19:35
   * - placement with repair
     - 19:50
     - 19:51
   * - clock tree, balancing, repair
     - 19:56
     - 19:57
   * - global route with repair
     - 20:14
     - 20:19
   * - detailed route
     - 20:55
     - 21:05
   * - antenna repair
     - 21:44
     - 21:43
   * - base ECO rounds, final database
     - 23:01
     - 22:49
   * - ``make check-eco-start``
     - ``6_final.odb: OK`` (release 1.1's MD5 5610431bc8c2ce02e71049ed7a67221c)
     - ``6_final.def: OK`` (run 024's final DEF)
   * - release 1.3's ECO: edit (``7_1_edit.odb``)
     - 23:07
     - 22:56
   * - ECO route with antenna round (``7_2_route.odb``)
     - 23:39
     - 23:33
   * - ECO fill, final database, GDS
     - 23:41
     - 23:35
   * - ``signoff run --release`` (the own checks' loop beside it)
     - 00:20
     - 00:20

The grade's base ECO rounds printed run 024's lines to the picosecond (for example ``eco routed: setup slow 0.151
(0.000) hold slow 0.177 (0.000) setup fast 2.427 (0.000) hold fast 0.047 (0.000)``).

The ECO's results are the working builds' files: ``6_final.odb``, ``6_final.def`` and ``6_final.v`` of each
clone's ECO folder have the MD5 sums of runs 025's and 026's, and the GDS with its stream dates set to zero is the
same as theirs. The grade's antenna round printed 1,509, 23, 3 and 0 router violations, as in run 026, so the ECO's
figures (cells, nets, diodes, slack) are those of runs 025 and 026.

Sign-off
--------

``build/release/summary.txt`` (115 MHz) and ``build/release_125/summary.txt`` (grade):

.. code-block:: none

   commit b9cf5838d0bc2fb36363e4f6f887fe0eb312a064
   make signoff: 17381 s
   SIGNOFF PASS canakkale_pns_eco1: 32 passed; not applicable: rebuilt, levels
   signoff run --release: 0 s
   SIGNOFF PASS canakkale_pns_eco1: 32 passed; not applicable: rebuilt, levels
   wall time: 17381 s

   commit b9cf5838d0bc2fb36363e4f6f887fe0eb312a064
   make signoff: 17368 s
   SIGNOFF PASS canakkale_pns_125_eco1: 32 passed; not applicable: rebuilt, levels
   signoff run --release: 0 s
   SIGNOFF PASS canakkale_pns_125_eco1: 32 passed; not applicable: rebuilt, levels
   wall time: 17368 s

(the summaries also list the eleven failed loop entries). Each ``--release`` run passed lock, design, size,
bench (18 of 18), placement, structure, antenna, grid, equiv (6 of 6), crossings, parasitics, electrical, slack
(60 of 60), corners, coverage, frozen (6 of 6), exceptions, constrained, clocks (21 of 21), sdc, macros, gatesim
(24 of 24), mutants, power, routing, ir, rtl (7 of 7), lvs (14 of 14), drc (3 of 3), goals (11 of 11), faults (4
of 4) and record (22 of 22 at 115 MHz, 23 of 23 at the grade). drc took 2,123 s and 2,491 s in these runs. The
figures:

.. code-block:: none

   canakkale_pns_eco1:     setup_slack_ns=0.1081  hold_slack_ns=0.044905 power_mw=54.297 period_ns=8.696 synth_cells=75568
   canakkale_pns_125_eco1: setup_slack_ns=0.15439 hold_slack_ns=0.043166 power_mw=59.276 period_ns=8     synth_cells=76614

Own checks on the release builds
--------------------------------

After the fix, the corrected loop ran on both release builds, outside ``make release``: the loop's shell line as
``make -n signoff-once`` prints it for each clone, without the sign-off beside it. Every own check passed at both
grades (``build/eco1/logs/own_checks.log`` and ``build/eco1_125/logs/own_checks.log``), with the figures of runs
025 and 026:

.. list-table::
   :header-rows: 1

   * - check
     - 115 MHz
     - grade
   * - check-clock-tree: insertion syn / ref, skew (limits 2.7 and 0.6 ns)
     - 2.403 / 2.395 ns, 0.403 ns in each mode
     - 2.572 / 2.559 ns, 0.587 ns in each mode
   * - check-utilization
     - 53.12% counted, 58.93% with buffers and ties
     - 54.63% counted, 60.77% with buffers and ties (reported)
   * - check-scan
     - 9,229 of 9,229 flops, eight chains, pattern intact
     - 9,999 of 9,999 flops, eight chains, pattern intact
   * - check-fourstate
     - 0 unknown in 10,415 samples
     - 0 unknown in 10,415 samples
   * - check-switch, -netlist, -timed
     - shortest pulse 4.348 ns; reconvergence at most 243 and 252 samples (limit 512); timed pass
     - shortest pulse 4.000 ns; reconvergence at most 243 and 252 samples; timed pass
   * - check-power (idle against workload, limit 15%)
     - 7.048 against 83.465 mW, 8.4%
     - 7.481 against 93.983 mW, 8.0%
   * - check-views
     - pass: 12 models within 0.1 ps, chip-level arrivals within 3.7 ps; LEF equal to GDS and netlist
     - pass, likewise
   * - check-topmetal2
     - no TopMetal2 shape
     - no TopMetal2 shape
   * - check-review-netlists
     - stop_in_commit and restart_in_pass fail on release 1.1's netlist (rebuilt here), pass on the ECO's
     - the same on release 1.2's netlist and the ECO's

The views that check-views built (LEF, netlist, twelve Liberty models, three SDC files, parasitics.txt) are the
same files as the working builds', at both grades.

The first hand run at the grade left out ``GRADE=125``, which a loop started by ``make GRADE=125`` inherits from
make's command line and a loop run from a shell does not. It checked the grade's layout with the 115 MHz
configuration's settings (check-utilization failed on the held utilization, and check-switch-timed used the
8.696 ns period). It was stopped and run again with ``GRADE=125``. Its log is kept as
``own_checks_without_grade.log``, and no figure above comes from it.

Checksums
---------

``checksums.txt`` of each clone holds the four lines written before the step stopped (MD5):

.. code-block:: none

   b9d2bbab429c93388b99b13d92a4531e  build/eco1/6_final.odb
   394630e300acd45b46718aabd9460959  build/eco1/6_final.gds
   00f79557b2b15079563545e53f50c92e  build/eco1/6_final.gds (dates set to zero)
   ad12b0b0e37d5b057e98f52d289d3a3b  build/eco1/6_final.v

   952230af9d0e4fbcbd51567b9c957945  build/eco1_125/6_final.odb
   50dc6fafbe3bb78e74d7c5bf11a343d8  build/eco1_125/6_final.gds
   5583d3c29d378900db01311f99c5740b  build/eco1_125/6_final.gds (dates set to zero)
   ad0f8c88b15827bba429b8241136ed5e  build/eco1_125/6_final.v

Next
----

Release 1.3 needs both release runs again on a commit with the corrected loop. Side by side they took about
4 h 50 min here, drc included.
