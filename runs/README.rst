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
