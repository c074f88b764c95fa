020 The 125 MHz grade's first layout
====================================

The grade's flow was run with `make GRADE=125` at 8 threads from the RTL of commit 33046ac: the segment buffer's
two-cycle read, the accumulator's three sum stages, the butterfly's and split's first two rounds and the
alignment multiplier's pipeline. The second round of the alignment loop (run 017) and of the engine (run 021)
came later and are not in this layout. The stages ran in the working copy; ECO and the final stage ran on a copy
of the routed database in build/flow_run020, because make had begun the flow again from synthesis once the RTL
moved on.

.. image:: 020-routed.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - synthesis
     - 217
     -
   * - floorplan (utilization step, floorplan, outline check)
     - 173
     - die 2,280.00 x 1,519.56 um and core 2,249.28 x 1,489.32 um, release 1.1's; utilization 54.16%
   * - grid
     - 11
     -
   * - placement with repair
     - 851
     - syn +0.008 ns, ref +1.948 ns, shift +5.774 ns (estimates, ideal clocks); 54.18% counted, 58.42% with the
       flow's buffers and ties
   * - clock tree, balancing, repair
     - 356
     - syn -0.12 ns, TNS -0.33 ns (release 1.1 at the same point: -0.18 and -0.51 ns)
   * - global route with repair
     - 1,259
     - no overflow (Metal2 57.8%, Metal3 51.3%); estimate -1.46 ns before repair and -0.52 ns after (release 1.1:
       -0.92 and -0.83 ns)
   * - detailed route and antenna repair
     - 5,756
     - 0 router violations after 8 iterations; antenna repair took three rounds of rerouting
   * - ECO (two rounds) and final
     - 3,241
     - setup worse after each round, see below

The global-route estimate after repair (-0.52 ns) read 0.36 ns worse than the extraction of the routed database
below (-0.164 ns), and it does not correlate at single endpoints (run 012), so the grade is judged on the
extracted routed database.

Routed, before ECO
------------------

The ECO stage extracts the routed database as sign-off does before it repairs anything. In mode syn at the slow
corner, with the grade's constraints:

.. code-block:: none

   eco extracted: setup slow -0.164 (-0.832) hold slow 0.052 (0.000) setup fast 2.374 (0.000) hold fast -0.028 (-0.150)

Release 1.1 read -0.602 ns (TNS -7.580 ns) at 8.696 ns at the same point. ``flow/scripts/timing_session.tcl`` on
the same extraction finds 22 endpoints within 0.3 ns:

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints below +0.3 ns
     - worst (ns)
   * - accumulator read register into the low sum stage (``u_acc_im_ram/rdata[2]`` to ``low_sum[3][22]``)
     - 7
     - -0.164
   * - butterfly product into the split's bins (``product[0][0]`` to ``u_split/bin_bb[32]``)
     - 11
     - -0.130
   * - core control into the spectrum engine
     - 3
     - +0.137
   * - spectrum engine into the clock control
     - 1
     - +0.181

Every class of run 016 other than these two now has more than 0.3 ns. The product class is the one that run 021
re-balanced (+0.437 ns at its placement). The accumulator's low stage starts at the read register beside the
macro's pins, whose wire to the sum stage is the rest of the path.

ECO
---

The ECO stage's two rounds, each on the extraction of its input, in mode syn (setup at slow, hold at fast, worst
and total in ns):

.. list-table::
   :header-rows: 1

   * - step
     - setup
     - hold
   * - routed, before ECO
     - -0.164 (-0.832)
     - -0.028 (-0.150)
   * - round 1, after repair, on estimates for the new nets
     - +0.032 (0)
     - +0.050 (0)
   * - round 1, routed and extracted
     - -0.509 (-3.062)
     - +0.034 (0)
   * - round 2, after repair, on estimates
     - -0.687 (-6.136)
     - +0.050 (0)
   * - round 2, routed and extracted (5_4_eco.odb, and 6_final.odb after it)
     - -1.058 (-9.313)
     - +0.032 (0)

Round 1 met hold and mended the accumulator's low sum stage, but every endpoint left below +0.1 ns after it (8)
starts at one register, the sign bit of the butterfly's product (``product[0][35]``), and ends in the split's bins
(``u_split/bin_aa[9]``, ``bin_re[9]`` and the like). The sign bit is extended into the upper bits of all four bin
sums, so it drives a wide fanout across the split. Round 2's setup repair buffered that net again (87 sg13g2_buf_2
among 93 new cells), the stage warned that the step made setup worse (-0.509 to -0.687 ns), and the routed result
was -1.058 ns at 29 endpoints, all from the same bit. The ECO stage keeps a round's result even when it is worse,
so the best routed database of this run is the one before ECO.

The cause is structural and sits in the class that run 021 re-balanced after this layout was started: the split's
bins now sum registered upper parts, so the next layout starts from a different fanout. The ECO stage was not
changed, because its scripts are release 1.1's and held unchanged for the 115 MHz design; a grade's own ECO
settings or a check that keeps the better of a round's input and output belong to the next layout.

Checks of the grade on the RTL of this session
----------------------------------------------

These ran on main after the second-round merges (commit adf2a1c and its RTL):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-release-inputs`` after the 115 MHz synthesis
     - 40 of 40 files equal, netlist MD5 06e7587722630d8bfafd18975a4d82d8
   * - ``make -j 6 test``
     - pass
   * - ``signoff run signoff/canakkale_pns_125.toml --only lock,design,bench``
     - lock, design 14 of 14, bench 18 of 18; bench_segment_cycles 16,384, bench_pass_cycles_bound 6,903
   * - ``signoff run signoff/canakkale_pns_125.toml --only coverage,mutants``
     - lines 99.17%, branches 98.25%, mutants 100%, control mutants 95% (one survivor, 107, caught by the proof
       and the engine bench, tests/cases/segment_read_issue_under_write.patch)
   * - ``signoff run signoff/canakkale_pns.toml --only lock,design,bench,coverage,mutants``
     - pass, bench_segment_cycles 16,384
   * - ``make GRADE=125 check-switch``
     - pass: shortest pulse 4.000 ns in both runs, reconvergence at most 243 (workload) and 252 (reset values)
       decimated samples
   * - ``make GRADE=125 check-fourstate``
     - pass, 0 unknown in 10,415 samples
   * - ``signoff run signoff/canakkale_pns_125.toml --early build/flow_125/4_place.odb``
     - lock, exceptions, constrained and sdc pass
   * - ``make GRADE=125 check-drop-in`` on the placed database
     - frozen pins, pin order and outline: 3 of 3 pass against the 115 MHz floorplan

Own checks on this layout's final database and netlist (after the ECO rounds), with ``make GRADE=125
FLOW_DIR=build/flow_run020``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-clock-tree
     - pass: insertion 2.391 ns (syn) and 2.392 ns (ref), limit 2.70 ns; skew 0.447 ns in syn and ref, 0.473 ns
       over every tree in shift, limit 0.60 ns
   * - check-scan
     - pass: 9,824 of 9,824 scan flops on the eight chains
   * - check-switch-netlist (zero delay)
     - pass: shortest pulse 4.000 ns, both runs
   * - check-switch-timed (slow and fast)
     - pass: no pulse around a switch shorter than the same source's steady pulses; steady clk_syn low phase
       3.890 ns at slow and 3.957 ns at fast, duty distortion +0.115 and +0.046 ns from STA

   * - check-power (typical corner, final netlist and SPEF)
     - pass: idle 7.482 mW against the workload's 92.319 mW, 8.1% (limit 15%)

check-views, check-topmetal2 and the whole sign-off were not run on this layout.

CI rehearsal
------------

A clean clone of commit c7e5fb6 ran ``.ci/run`` with an empty HOME while this layout's antenna stage and the
function checks above loaded the machine. It passed in 1,576 s:

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - 115 MHz synthesis, check-release-inputs, floorplan (background)
     - 337
   * - grade flow through placement (background: synthesis 271, floorplan 161, grid 11, placement 1,016)
     - 1,459
   * - ``make -j 6 test``
     - 303
   * - function checks of both configurations, side by side
     - 692
   * - grade timing, floorplan check, drop-in check, early sign-off, side by side
     - 36, 14, 65, 114
   * - total
     - 1,576

A second rehearsal on a clean clone of commit 15b0d7b, with only the own checks above beside it, passed in
1,331 s: the grade's flow through placement 1,193 s (synthesis 162, floorplan 100, grid 6, placement 925), the 115
MHz synthesis and floorplan 204 s, ``make -j 6 test`` 178 s, both function checks 487 s side by side, then the
grade's timing 30 s, floorplan check 13 s, drop-in 66 s and early sign-off 136 s.
