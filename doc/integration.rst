Integration notes
=================

Canakkale-PNS is delivered as one hard block, canakkale_pns, in IHP SG13G2.
The ADC neighbor connects to its west edge, the residual receiver and the APB
host to its east edge, and the clock sources and scan controller to its south
edge, where the clock pins sit at the middle. The ports and registers are
specified in :doc:`interface`, and the block's behaviour in
:doc:`specification`.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of canakkale_pns
   * - LEF
     - abstract with the signal pins, the supply pins on TopMetal1 and
       obstructions up to TopMetal1
   * - Liberty
     - timing models for the functional modes syn and ref, at the slow
       corner (1.08 V, 125 C) and the fast corner
   * - netlist
     - final Verilog netlist with the scan chains stitched
   * - SDC
     - constraints for the modes syn, ref and shift
   * - register description
     - ``doc/canakkale_pns_registers.xml`` in the XML node format of the
       XML2VHDL register map document (Implementation section)

The Makefile builds every view from a clean checkout of the repository.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - use
   * - clk_syn
     - front-end synthesizer
     - 115 MHz
     - core clock in mode syn
   * - clk_ref
     - instrument reference
     - 100 MHz
     - core clock in mode ref
   * - pclk
     - APB host
     - 50 MHz
     - register file
   * - scan_clk
     - scan controller
     - 25 MHz
     - every scanned flop in mode shift

The four clocks are asynchronous to each other. clk_ref must run whenever
either reset is released, because CLOCK.select resets to it and a mux left
on a stopped source restarts on it.

Clock select protocol
~~~~~~~~~~~~~~~~~~~~~

A glitch-free mux inside the block passes clk_syn or clk_ref to the core, as
CLOCK.select asks. The mux can only leave a source that is running, so the
host switches to clk_ref before the synthesizer stops:

1. To run on clk_syn, start the synthesizer and let it settle, write
   CLOCK.select = 1, and wait until STATUS.running_syn is 1 and
   STATUS.switching is 0.
2. To stop the synthesizer, write CLOCK.select = 0 and wait until
   STATUS.running_syn is 0 and STATUS.switching is 0. Only then stop
   clk_syn.
3. If clk_syn stops while it is selected, write CLOCK.select = 0 and pulse
   rst_n. The mux restarts on clk_ref, and the tables must then be loaded
   again (see `Resets`_). Register accesses keep working meanwhile, and
   accesses that need the core end with PSLVERR after 64 pclk cycles.

After a switch the spectra must be cleared and re-armed, because the run
ends at the switch.

The ADC neighbor and the residual receiver follow the running source, not
the register. adc_clock_select and res_clock_select are high while the core
runs on clk_syn and low on clk_ref. Both are launched on the core clock, so a
neighbor that steers its own clock mux with one of them must synchronize it
into that mux's clocks.

- The ADC launches adc_a_data, adc_a_ovr, adc_b_data and adc_b_ovr on the
  clock that adc_clock_select names. It must do so from the 20th rising
  edge of the new clock after the edge at which adc_clock_select changed,
  because the sample registered at the 21st is the first of the new stream.
  The samples in between are ignored.
- The residual receiver captures res_data and res_valid on the clock that
  res_clock_select names. res_valid is low through the handover and until
  the alignment loop has converged again, so the receiver must follow
  res_clock_select before res_valid next rises.

Boundary timing
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode syn
     - mode ref
   * - adc_a_data, adc_a_ovr, adc_b_data, adc_b_ovr (input delay)
     - running source
     - 3.9 ns
     - 4.5 ns
   * - res_data, res_valid, res_clock_select (output delay)
     - running source
     - 3.5 ns
     - 4.0 ns
   * - psel, penable, pwrite, paddr, pwdata (input delay); prdata, pready,
       pslverr (output delay)
     - pclk
     - 10 ns
     - 10 ns

Every other port is timed at half the period of its clock each way
(adc_clock_select on the running source, the scan ports on scan_clk in mode
shift). Every input is assumed to be driven by sg13g2_buf_4, and every
output to see a load of 20 fF.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum length
   * - rst_n
     - the core, the mux enables and both ends of every crossing
     - 4 cycles of the slowest running clock among clk_syn, clk_ref and
       pclk (80 ns at the specified rates)
   * - presetn
     - the register file
     - 2 pclk cycles (40 ns)

Both resets are asserted asynchronously and released through two-flop
synchronizers, and either can be applied alone. At power-up:

1. Hold rst_n and presetn low and start clk_ref and pclk. clk_syn may stay
   off.
2. Release rst_n and presetn, in either order, after their minimum lengths.
3. Write the window memory from entry 0 to entry 255 and the twiddle memory
   in the same order, then write CONTROL.clear and wait for
   STATUS.tables_valid.
4. Write the NCO words and loop settings, set CONTROL.run, and write
   CONTROL.arm.

rst_n alone leaves the SRAM contents undefined, so step 3 is repeated after
it. presetn alone returns every field to its reset value, CLOCK.select
included, so a core running on clk_syn hands over to clk_ref and the host
repeats step 4 (and the switch to clk_syn, if wanted). res_valid falls
asynchronously with rst_n, so the receiver must discard the word of the
cycle in which rst_n falls.

test_mode is static and low in functional operation. With test_mode high,
every reset synchronizer passes its raw input, so both resets are controlled
from the pins during scan.

Power and metal
---------------

The block's supply pins are its VDD and VSS straps on TopMetal1, which run
north to south. The chip feeds them from its own TopMetal2 straps running
east to west across the block, one VDD and one VSS strap every 150 um, each
10 um wide and 5 um from its neighbor, with a via array at every crossing
with a TopMetal1 strap of the same net. The straps are centered 67.5 um (VDD)
and 82.5 um (VSS) above the block's south edge and every 150 um above that.
The block's static IR-drop analysis places its sources at these crossings,
one at the center of each crossing (``make power-sources`` writes them into
the sign-off configuration from the grid). Its limit of 3% per rail
therefore covers the drop inside the block only, and the drop in the chip's
network down to the crossings adds to it.

TopMetal2 belongs to the chip. The block draws nothing on it, so the chip
can route straps and signals over the whole block. Signals inside the block
use Metal1 to Metal5, and the block's own grid uses Metal1 rails, Metal5
straps and TopMetal1 straps.

Scan
----

The block has eight scan chains of about equal length on scan_in[7:0] and
scan_out[7:0]. They shift on scan_clk with test_mode and scan_en high, and
in shift mode scan_clk also drives the register file's flops. The four flops
of the glitch-free mux are the only flops outside the chains.
