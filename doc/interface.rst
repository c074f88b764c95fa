Interface
=========

This document specifies what is seen at the ports and registers of
Canakkale-PNS. The arithmetic behind the data ports is in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - adc_a_data
     - in
     - 14
     - running source
     - west, north half
     - channel A sample, signed
   * - adc_a_ovr
     - in
     - 1
     - running source
     - west, north half
     - channel A overrange
   * - adc_b_data
     - in
     - 14
     - running source
     - west, south half
     - channel B sample, signed
   * - adc_b_ovr
     - in
     - 1
     - running source
     - west, south half
     - channel B overrange
   * - adc_clock_select
     - out
     - 1
     - running source
     - west
     - high while the core runs on clk_syn, low on clk_ref; the ADC launches
       on the clock it names
   * - res_data
     - out
     - 32
     - running source
     - east
     - residual word, signed
   * - res_valid
     - out
     - 1
     - running source
     - east
     - res_data holds a word in this cycle
   * - res_clock_select
     - out
     - 1
     - running source
     - east
     - as adc_clock_select, for the residual receiver
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - east
     - APB3 control
   * - paddr
     - in
     - 14
     - pclk
     - east
     - APB3 byte address; bits 1 and 0 are ignored
   * - pwdata
     - in
     - 32
     - pclk
     - east
     - APB3 write data
   * - prdata
     - out
     - 32
     - pclk
     - east
     - APB3 read data, zero outside a read's last cycle
   * - pready, pslverr
     - out
     - 1 each
     - pclk
     - east
     - APB3 response
   * - presetn
     - in
     - 1
     - async
     - east
     - register file reset, active low
   * - clk_syn, clk_ref, pclk, scan_clk
     - in
     - 1 each
     -
     - south
     - clocks
   * - rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - test_mode
     - in
     - 1
     - static
     - south
     - scan test mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan_clk
     - south
     - scan chains; scan_out is low until the chains are stitched

APB transfers
-------------

Every transfer has a setup cycle and at least one access cycle. Register
accesses complete in the first access cycle. A write to a core-bound field
waits with PREADY low while the field crossing is in flight. A memory access
waits for the core, at most 64 pclk cycles. PSLVERR is given with PREADY in
the last cycle, and a write that ends in PSLVERR changes nothing.

PSLVERR is returned for:

- an address outside the map below;
- a write to a read-only register or to the accumulators;
- a CONTROL or FLAGS write, or a memory access, while the core is in reset;
- a memory access while the engine is armed or busy;
- a memory access while the memory crossing is still busy from a timed-out
  access;
- a memory access or a wait for the field crossing that runs 64 pclk cycles
  without an answer from the core (the core clock is stopped). The access is
  never carried out later, and FLAGS.access_timeout is set.

Registers
---------

All registers are 32 bits wide. Unused bits read zero and ignore writes.
Reset values are those after presetn. Access ``rw`` reads back what was
written; ``w1s`` bits are strobes that read zero; ``w1c`` bits clear when
written with one.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - field
     - access
     - reset
     - description
   * - 0x000
     - ID
     - 31:0
     - id
     - r
     - 0x504E5301
     - block identifier
   * - 0x004
     - CONTROL
     - 0
     - run
     - rw
     - 0
     - enables the front ends, phase path, alignment and residual stream
   * -
     -
     - 1
     - arm
     - w1s
     - 0
     - starts a spectrum run
   * -
     -
     - 2
     - stop
     - w1s
     - 0
     - ends the run after the pass in progress
   * -
     -
     - 3
     - clear
     - w1s
     - 0
     - zeroes the accumulators and SEGMENT_COUNT (engine stopped)
   * -
     -
     - 4
     - restart
     - w1s
     - 0
     - restarts NCOs, filters, drift removal, alignment and segment writer
   * - 0x008
     - CLOCK
     - 0
     - select
     - rw
     - 0
     - 1 selects clk_syn, 0 clk_ref
   * - 0x00C
     - STATUS
     - 0
     - running_syn
     - r
     - 0
     - the mux runs on clk_syn
   * -
     -
     - 1
     - switching
     - r
     - 0
     - a clock handover is in progress
   * -
     -
     - 2
     - converged
     - r
     - 0
     - the alignment loop has converged
   * -
     -
     - 3
     - armed
     - r
     - 0
     - a spectrum run is active
   * -
     -
     - 4
     - busy
     - r
     - 0
     - a pass or a clear is in progress
   * -
     -
     - 5
     - core_reset
     - r
     - 1
     - the core is in reset
   * -
     -
     - 6
     - tables_valid
     - r
     - 0
     - window and twiddle memories loaded since rst_n
   * -
     -
     - 7
     - access_busy
     - r
     - 0
     - the memory crossing is held by a timed-out access
   * - 0x010
     - FLAGS
     - 0
     - overrange_a
     - r/w1c
     - 0
     - adc_a_ovr was seen
   * -
     -
     - 1
     - overrange_b
     - r/w1c
     - 0
     - adc_b_ovr was seen
   * -
     -
     - 2
     - segment_saturation
     - r/w1c
     - 0
     - a segment word clamped
   * -
     -
     - 3
     - butterfly_saturation
     - r/w1c
     - 0
     - a butterfly output clamped
   * -
     -
     - 4 to 7
     - acc_saturation_aa, _bb, _re, _im
     - r/w1c
     - 0
     - an accumulator entry clamped, one bit per memory
   * -
     -
     - 8
     - engine_overrun
     - r/w1c
     - 0
     - a segment was dropped because a pass was running
   * -
     -
     - 9
     - run_ended_by_switch
     - r/w1c
     - 0
     - a source switch ended the run
   * -
     -
     - 10
     - arm_refused
     - r/w1c
     - 0
     - arm or clear was refused
   * -
     -
     - 11
     - access_timeout
     - r/w1c
     - 0
     - an APB access timed out
   * - 0x014
     - SEGMENT_COUNT
     - 31:0
     - count
     - r
     - 0
     - passes accumulated since the last clear
   * - 0x018
     - OVR_COUNT
     - 15:0, 31:16
     - count_a, count_b
     - r
     - 0
     - overrange cycles, saturating
   * - 0x01C
     - ALIGN_STATE
     - 15:0, 31:16
     - mu, gain
     - r
     - 0
     - current delay (Q0.16) and gain (Q2.14)
   * - 0x020
     - NCO_A_SYN
     - 31:0
     - word
     - rw
     - 0
     - channel A phase step on clk_syn
   * - 0x024
     - NCO_B_SYN
     - 31:0
     - word
     - rw
     - 0
     - channel B phase step on clk_syn
   * - 0x028
     - NCO_A_REF
     - 31:0
     - word
     - rw
     - 0
     - channel A phase step on clk_ref
   * - 0x02C
     - NCO_B_REF
     - 31:0
     - word
     - rw
     - 0
     - channel B phase step on clk_ref
   * - 0x030
     - DRIFT
     - 3:0
     - phase_shift
     - rw
     - 6
     - k1 of the drift removal
   * -
     -
     - 12:8
     - freq_shift
     - rw
     - 14
     - k2 of the drift removal
   * - 0x034
     - ALIGN_STEP
     - 5:0
     - mu_shift
     - rw
     - 20
     - LMS step of the delay, as a right shift
   * -
     -
     - 13:8
     - gain_shift
     - rw
     - 24
     - LMS step of the gain, as a right shift
   * - 0x038
     - ALIGN_CONV
     - 4:0
     - enter_shift
     - rw
     - 4
     - converged when residual level times 2^enter is at most A's level
   * -
     -
     - 12:8
     - exit_shift
     - rw
     - 2
     - lost when residual level times 2^exit exceeds A's level
   * -
     -
     - 23:16
     - hold_count
     - rw
     - 32
     - consecutive good samples before converged rises
   * - 0x03C
     - ALIGN_INIT
     - 15:0
     - mu
     - rw
     - 0x8000
     - delay after a restart
   * -
     -
     - 31:16
     - gain
     - rw
     - 0x4000
     - gain after a restart
   * - 0x040
     - SEGMENT
     - 4:0
     - shift
     - rw
     - 0
     - right shift from phase to segment word

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - range
     - memory
     - access
     - word
   * - 0x0400 to 0x07FF
     - window, 256 entries at 4 bytes
     - rw while stopped
     - bits 15 to 0, unsigned Q0.16
   * - 0x0800 to 0x0BFF
     - twiddle, 256 entries at 4 bytes
     - rw while stopped
     - real part in bits 31 to 16, imaginary in 15 to 0, signed Q1.15
   * - 0x2000 to 0x27FF
     - accumulator AA, 256 entries at 8 bytes
     - r while stopped
     - low word at +0, bits 47 to 32 sign-extended at +4
   * - 0x2800 to 0x2FFF
     - accumulator BB
     - r while stopped
     - as AA
   * - 0x3000 to 0x37FF
     - accumulator RE
     - r while stopped
     - as AA
   * - 0x3800 to 0x3FFF
     - accumulator IM
     - r while stopped
     - as AA

Each read of an accumulator word reads its entry afresh.
