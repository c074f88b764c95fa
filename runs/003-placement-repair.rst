003 Setup repair at placement
=============================

Run 002 placed again with ``repair_timing -setup`` after the electrical repair (20% of the failing endpoints
worked, last gasp skipped). The repair took 7 minutes and brought WNS from -4.665 to -0.770 ns in its own
report, yet the placed design read -2.05 ns in mode syn. The worst path showed why:

.. code-block:: none

   u_spectrum_engine/u_butterfly/split_result_valid$_DFF_PN0_/Q    0.407
   u_spectrum_engine/u_butterfly/_16778_/X (sg13g2_xor2_1)         1.408
   u_spectrum_engine/u_butterfly/rebuffer14442 ... rebuffer14392   7.714   51 buffers in a row
   u_spectrum_engine/u_butterfly/_18431_/Y (sg13g2_xnor2_1)        8.704
   u_spectrum_engine/u_split/bin_im[1]$_DFFE_PP_/D                 10.106  slack -2.054

The repair strings buffers along a side branch and then fails on it. The placement stage now removes every
rebuffer cell fed by another (281 on the next run) and repairs once more by sizing alone. The first version
passed the list to ``remove_buffers`` as one argument, which matched nothing, so it stripped every buffer and
left scan_en unbuffered (WNS -124.9 ns); the names are now expanded.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS at fast, ideal clocks (ns)
   * - syn
     - -2.054
     - -95.4
     - -0.267
   * - ref
     - -0.790
     - -1.5
     - -0.267
   * - shift
     - 6.733
     - 0.0
     - -0.267

The trial global route of this placement ended with no overflow after eight extra iterations (Metal2 50.3%,
Metal3 49.1%, Metal4 11.9%, Metal5 16.0% of capacity, 5.20 m of wire). The clock-tree trials of run 004 used this
placement.
