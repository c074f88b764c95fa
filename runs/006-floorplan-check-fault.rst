006 Floorplan check on a faulty placement
=========================================

``flow/scripts/check_floorplan.tcl`` holds the placed design and the flow settings to the floorplan and scan
targets. To see it fail, it was run on the placement of run 005 with ``tests/cases/floorplan_faults.tcl``
applied first (``CHECK_EDIT=tests/cases/floorplan_faults.tcl make check-floorplan``). That script turns bank1 to R0, moves a front-end register into the halo of the
segment buffer, disconnects the scan input of a register in the vectoring CORDIC and moves ``adc_a_data[0]`` to
the east edge.

.. code-block:: none

   FAIL  macros: u_bank1_ram R0, planned MX
   FAIL  macros: u_bank1_ram pins face south
   FAIL  macros: u_bank1_ram placement PLACED
   FAIL  keep-out: u_bank0_ram/u_macro and u_bank1_ram/u_macro are -20.68 um apart
   FAIL  keep-out: 2068 cells within 20 um of a macro
   FAIL  pins: 1 ports off their edge or layer {adc_a_data[0] (east)}
   FAIL  chains: chain 4: 311 registers ends at u_cordic_vector/stage\[20\].y_q\[25\] without reaching scan_out[4]
   FAIL  chains: lengths 1105 1104 1105 1104 311 1105 1104 1104
   FAIL  chains: 8042 of 8835 scan registers on chains
   FLOORPLAN CHECK FAIL: 9 items

Turning bank1 in place also moved its outline onto bank0 (odb keeps the origin, not the lower left corner), so
the overlap and the halo count include that move as well as the planted register. On the unchanged placement
the same command ends ``FLOORPLAN CHECK PASS``, with every item passing.
