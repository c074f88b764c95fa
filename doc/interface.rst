Interface
=========

This document specifies what is seen at the ports and registers of
Canakkale-PNS release 1.3. The arithmetic behind the data ports is in
:doc:`specification`. Releases 1.0 to 1.2 differ in the cases listed as
errata in :doc:`integration` (Release 1.3).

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
waits with PREADY low until the field crossing is idle, no send after a reset
is due and the acknowledge of the previous memory access has fallen, and then
for the core. If the core has not answered by the 64th access cycle, counted
over all these waits, the access ends there with PSLVERR. PSLVERR is given
with PREADY in the last cycle, and a write that ends in PSLVERR changes
nothing, except a memory write that times out (see `Memories and
crossings`_) and a write whose PREADY presetn cut (see `Resets`_).

At the specified clocks an isolated memory access has 6 wait states, and 5 or
6 on the 125 MHz grade's clk_syn. One that starts within two idle pclk cycles
of the end of the previous memory access has up to 9 (9 with no idle cycle, as in a table load), and one that directly
follows a core-bound write has up to 12, because it first waits until the
field crossing has delivered the write. A clk_ref edge close to a pclk edge
can add one wait state to each figure.

PSLVERR is returned for:

- an address outside the map below;
- a write to a read-only register or to the accumulators;
- a CONTROL or FLAGS write, or a memory access, while the core is in reset;
- a memory access while the engine is armed or busy;
- a memory access while the memory crossing is still busy from a timed-out
  access;
- a memory access or a wait for the field crossing that runs 64 pclk cycles
  without an answer from the core (the core clock is stopped).
  FLAGS.access_timeout is set.
- a transfer whose PREADY presetn cut, in its first access cycle after the
  reset.

Registers
---------

All registers are 32 bits wide. Unused bits read zero and ignore writes.
Reset values are those after presetn. Access ``rw`` reads back what was
written; ``w1s`` bits are strobes that read zero; ``w1c`` bits clear when
written with one.

STATUS, FLAGS and the counts are read from pclk copies of core state, and
presetn clears the copies. Their reset values are only seen until the copies
are refreshed (see `Resets`_). The reset value of STATUS.core_reset is the
one with rst_n high. The field reads 1 whenever the core is in reset as seen
from the bus, right after presetn as well.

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
     - source_select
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
     - the alignment loop has converged. While CONTROL.run is 0 the loop's
       clock is stopped, and the flag keeps its value from the stop until a
       restart clears it. The next rise of run, a CONTROL.restart and the
       end of a clock handover each restart the loop and open its clock for
       the restart.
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
     - 0
     - the core is in reset, as seen from the bus
   * -
     -
     - 6
     - tables_valid
     - r
     - 0
     - entry 255 of both tables written and a clear completed since rst_n,
       in any order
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
     - 4
     - k1 of the drift removal
   * -
     -
     - 12:8
     - freq_shift
     - rw
     - 10
     - k2 of the drift removal
   * - 0x034
     - ALIGN_STEP
     - 5:0
     - mu_shift
     - rw
     - 4
     - LMS step of the delay, as a right shift
   * -
     -
     - 13:8
     - gain_shift
     - rw
     - 8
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

Register description
--------------------

The register map is also kept in the XML node format of the XML2VHDL
register map document (Implementation section) as
``doc/canakkale_pns_registers.xml``. Each register is a node with one child
node for each field, whose mask gives its bits and hw_rst its reset value.
Each memory window is a node whose size is its length in 32-bit words. The
access codes of the register table translate as follows.

The logic-side access attribute is spelled hw_permissions here, as in the
XML2VHDL register map document (Implementation section, Top-level Component),
but the XML2VHDL generator reads hw_permission and takes a missing one as no.
A file for that generator must therefore rename the attribute, or every r and
r/w1c field loses its logic-side write port.

.. list-table::
   :header-rows: 1

   * - access
     - permission
     - hw_permissions
     - logic side
   * - rw
     - rw
     - no
     - reads the field; core-bound fields reach the core through the field
       crossing
   * - r
     - r
     - w
     - drives the field continuously (ID is a constant, with no)
   * - w1s
     - w
     - no
     - takes the one-cycle write strobe, which reaches the core as a strobe
       of one core cycle
   * - r/w1c
     - rw
     - w
     - drives the sticky flag; a write sends the core a one-cycle clear
       strobe for each bit written with one

``tests/check_registers.py`` compares the XML with the register and memory
tables of this document.

Concurrent requests
-------------------

Where two requests can meet on one memory, register or piece of state, the
outcome is as below. Where the order is free, either outcome is correct.

As seen from the bus, the core is in reset (STATUS.core_reset) once rst_n
has passed the two pclk flops that bring it into pclk. The first transfer to
see this is one whose access phase starts at the third rising pclk edge after
rst_n falls. It reads STATUS.core_reset as 1, and a CONTROL or FLAGS write or
a memory access gets PSLVERR. A CONTROL or FLAGS write accepted before then
loses its strobes in the reset core, as strobes in flight do. The core stays
in reset until it has left reset itself and that state has crossed back
through two pclk flops. The core needs its clock for this, which the mux
starts again after rst_n, so at the specified clocks the first transfer to see
the core out of reset is one whose access phase starts at the fifth or sixth
rising pclk edge after rst_n rises. A change of rst_n close to a pclk edge can
add one edge. The register file is in reset while presetn is low and until the
second rising pclk edge after it rises.

Memories and crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB and the spectrum engine on the window, twiddle or accumulator
       memories
     - They never meet. A memory access while STATUS.armed or STATUS.busy is
       high ends with PSLVERR and leaves the memory untouched. The register
       file judges this from its copy of the two bits when the access
       starts, so an access that follows a CONTROL.stop before STATUS.armed
       has fallen (in practice within two idle pclk cycles) gets PSLVERR at
       once and changes nothing. After a stop the host waits until
       STATUS.armed and STATUS.busy read 0 before it reads the accumulators
       or writes a table. Memory accesses that are carried out and CONTROL
       strobes reach the core in APB order, because a memory access waits
       with PREADY low while the field crossing is in flight or a send after
       a reset is due. A memory access after an accepted arm therefore gets
       PSLVERR.
   * - segment writer and loader on u_segment_ram in one cycle
     - The write goes first and the read follows one cycle later. The pass
       loads the 512 words of the ready segment unchanged, because the
       writer overwrites only the oldest entries, which the loader has
       already read. A restart during the load does not move the writer's
       pointer, so this also holds across a restart.
   * - a memory access and a stop of the selected core clock
     - An access whose request is still in the memory crossing when the
       64-cycle time-out ends is cancelled and never carried out. An access
       that times out while it still waits for the field crossing is never
       carried out either, and it raises the cancel as well, so
       STATUS.access_busy is high and memory accesses get PSLVERR at once
       until the core clock returns. One that
       the engine has already taken is carried out when the core clock
       returns without rst_n, or was carried out before the clock stopped,
       so a memory write that ended with PSLVERR and FLAGS.access_timeout
       can still change its entry. A read changes nothing. rst_n discards
       such an access, and it leaves the memories undefined in any case.
       A source switch pauses the core clock for at most about 4 cycles of
       the new source (40 ns on clk_ref), far shorter than the time-out
       (1.28 us at 50 MHz), so this case needs the selected source to stop,
       which the host must not let happen (see :doc:`integration`,
       Switching sources). After a time-out the host writes the entry again
       or reads it back once the clock runs.
   * - a core-bound field write or a strobe while the field crossing is in
       flight, including a second write of the same field
     - The write waits with PREADY low until the crossing is idle, then is
       loaded and sent. The core applies the bundles in APB order and pulses
       each strobe once. If the wait reaches 64 pclk cycles, the write ends
       with PSLVERR, sets FLAGS.access_timeout and changes nothing. The
       bundle already in flight is delivered when the core clock returns.
   * - a core-bound field (DRIFT, ALIGN_STEP, ALIGN_CONV or SEGMENT) written
       while CONTROL.run is high
     - The order is free. Each unit takes the new value from the decimated
       sample that it is working on when the bundle arrives or from the next
       one, so the fields of one register, or the drift removal of channels
       A and B, can take one write a sample apart.
   * - a flag event and a FLAGS clear of the same flag in one core cycle
     - The flag stays set.
   * - a read of STATUS, FLAGS or a count soon after a write whose strobe
       changes it
     - The order is free until the strobe has reached the core and its
       effect has come back. While the core clock runs, STATUS and FLAGS
       show the effect within 16 pclk cycles of the end of the write, and
       SEGMENT_COUNT, OVR_COUNT and ALIGN_STATE within 32.

Run control
~~~~~~~~~~~

The engine is stopped while STATUS.armed and STATUS.busy are both low.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - arm, stop and clear set in one write
     - Applied as stop alone when stop is set, else as clear alone. The
       others are ignored and set no flag. restart can be combined with any
       of them.
   * - arm while STATUS.tables_valid is low
     - Refused. arm_refused is set and STATUS.armed stays low.
   * - arm during a clear
     - Refused with arm_refused.
   * - arm while armed
     - No effect and no flag. A stop already given still ends the run.
   * - a segment that becomes ready in the core cycle in which arm takes
       effect
     - The order is free. The segment either starts a pass or is not used.
   * - stop during a pass
     - The pass completes and is counted. STATUS.armed falls at once and
       STATUS.busy when the pass ends. A segment that becomes ready before then is
       dropped with engine_overrun, as during any pass.
   * - stop while armed between passes
     - The run ends at once.
   * - stop while stopped
     - No effect.
   * - stop during a clear
     - No effect. The clear completes.
   * - clear during a pass, during a clear, or while armed
     - Refused. arm_refused is set, and the accumulators and SEGMENT_COUNT
       keep their values.
   * - loss of convergence, restart or a fall of CONTROL.run during a pass
     - The pass completes on the ready segment's words and is counted, and
       the run stays armed. The writer's count restarts, so the next
       segment needs 512 new consecutive converged samples.
   * - a fall of CONTROL.run and a later rise (also through presetn, whose
       send brings run low)
     - res_valid is low from the fall on. A sample judged in the core cycle
       in which the fall takes effect is not sent. The rise restarts the
       data path, and no word leaves until the loop judges a sample with
       the converged flag high again, which is the first word sent.

Clock switching
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a switch during a segment
     - The converged flag clears, the segment in progress is discarded and
       the writer's count restarts.
   * - a switch during a pass or a clear
     - The pass continues on the new clock and is counted, and no new pass
       starts. An armed run ends with run_ended_by_switch. A clear completes.
   * - arm during a handover, after the switch has ended the run
     - Accepted. The restart at the end of the handover restarts the
       writer's count, so passes start with the first segment after the loop
       has converged again. A segment completed by a sample that the loop
       judges during the handover, before that restart, can still start a
       pass.
   * - a CLOCK.source_select write during a handover
     - The mux follows the latest select. The handover lasts until 16 core
       cycles after the running source agrees with it and ends with one
       restart. A handover that returns to the source it started from still
       counts as a switch.
   * - a CLOCK.source_select write while the core is in reset or its clock is
       stopped
     - Completes in the first access cycle, since the select does not cross
       into the core. The mux starts on the selected source when rst_n is
       released.
   * - rst_n while CLOCK.source_select is 1
     - adc_clock_select and res_clock_select are low while the core is in
       reset. After it the core begins with a handover, since the running
       source reads clk_ref until syn_enable has been synchronized.

Resets
~~~~~~

Each reset alone, in each phase of a transfer:

.. list-table::
   :header-rows: 1

   * - reset and transfer
     - outcome
   * - rst_n, a register access other than a CONTROL or FLAGS write
     - Completes normally. A field write is kept in the register and reaches
       the core with the send that follows the reset.
   * - rst_n, a CONTROL or FLAGS write or a memory access whose access phase
       starts while the core is in reset
     - PSLVERR in the first access cycle. Nothing changes, CONTROL.run
       included.
   * - rst_n, a core-bound write or a memory access waiting for the field
       crossing
     - Ends once the core is seen in reset, by the fourth rising pclk edge
       after rst_n falls. A CONTROL or FLAGS write and a memory access end
       with PSLVERR and change nothing. A field write completes normally, and
       its value is kept in the register and sent after the reset.
   * - rst_n, a memory access waiting for the core (request crossing, access
       in the core, acknowledge returning)
     - Ends with PSLVERR by the fourth rising pclk edge after rst_n falls,
       with PRDATA zero. A write may or may not have reached the SRAM, whose
       contents are undefined after rst_n in any case.
   * - rst_n, the memory crossing held by a timed-out access
     - Both ends are cleared and STATUS.access_busy falls. The access is not
       carried out.
   * - rst_n, the field crossing in any phase
     - Both ends are cleared. The fields reach the core with the send after
       the reset. Strobes in flight are lost, and the send carries no strobe.
   * - rst_n, the snapshot crossing in any phase
     - Both ends are cleared. SEGMENT_COUNT, OVR_COUNT and ALIGN_STATE keep
       the last snapshot until the first one after the reset.
   * - rst_n, a residual word in its valid cycle
     - res_valid falls asynchronously with rst_n and stays low while the
       core is in reset.
   * - rst_n, ADC samples
     - Ignored. After the reset the data path waits for the resent
       CONTROL.run and starts with the restart that follows its rise.
   * - rst_n, the first access after it ends
     - Accesses that need the core get PSLVERR until the core leaves reset as
       seen from the bus. After that, core-bound writes and strobes go with
       the send after the reset or wait with PREADY low for it, and memory
       accesses wait with PREADY low until it has been acknowledged. arm is
       refused until STATUS.tables_valid is high.
   * - presetn, an APB transfer in any phase
     - No transfer is accepted while the register file is in reset. PREADY
       and PSLVERR are low and PRDATA is zero. A transfer whose setup cycle
       fell inside the reset and that is still in its access phase when the
       reset ends is then carried out against the reset register file. A
       transfer whose setup cycle came before presetn and whose PREADY the
       reset cut ends with PSLVERR in its first access cycle after the
       reset and is not carried out again. It has taken effect once or not
       at all, so the host reads back the register or entry, or writes it
       again.
   * - presetn, the field crossing in any phase
     - The core captures the whole bundle or nothing, because the bundle
       register has no reset, so a strobe in it takes effect once or not at
       all. The core keeps running on its copies until the send after the
       reset, which brings the reset values (CONTROL.run low, NCO words zero).
   * - presetn, a memory access in the core
     - Carried out in full or not at all. Its acknowledge cannot complete a
       later access, because the pclk end starts a new request only after
       the acknowledge of the last one has fallen.
   * - presetn, the clock select
     - CLOCK.source_select returns to clk_ref at once. If the core ran on
       clk_syn, a handover to clk_ref follows with the outcomes of a switch.
   * - presetn, status and counts
     - presetn clears the pclk copies of STATUS, FLAGS and the counts. Only
       the first transfer after presetn can see them cleared: STATUS reads 0
       except core_reset, which reads 1 only while rst_n is low as seen from
       the bus, and FLAGS reads 0. STATUS and FLAGS are current from the
       fourth rising pclk edge after presetn rises, and the counts within 32
       pclk cycles after the register file leaves reset while the core clock
       runs.
   * - rst_n and presetn together, in any phase
     - Both sets of outcomes apply. After both end, the core starts on
       clk_ref with the reset field values and STATUS.tables_valid low.

125 MHz grade
-------------

The 125 MHz grade (configuration canakkale_pns_125, built with the define
CANAKKALE_PNS_125) has the ports, pins, registers, memory windows, resets and
transfer rules given above, with clk_syn at 8.000 ns. Two things are seen to
differ at the ports, and neither changes a value.

.. list-table::
   :header-rows: 1

   * - what
     - 115 MHz design
     - 125 MHz grade
   * - res_data and res_valid after the ADC sample that completes a
       decimated sample
     - the word's cycle in its 64-cycle slot
     - 15 core cycles later in the same slot, because the alignment loop is
       pipelined (specification, Alignment loop)
   * - spectrum pass with 2 multipliers, from segment ready to the last
       accumulator write (STATUS busy high)
     - about 6,250 core cycles (load 519)
     - about 6,760 core cycles (load 1,031), because the segment buffer is
       read every other cycle (specification, Spectrum engine)

A segment still completes every 16,384 core cycles, so the spectrum count
advances at the same rate, and every register read returns the same value
in both configurations once the pass has ended.

Test coverage
-------------

The tables below name the tests that exercise each register, each port
behaviour and each case of `Concurrent requests`_, or say that none does.
Bench runs are the runs of the top-level testbench tb/canakkale_pns_tb.sv,
named by their +test argument. The sign-off bench check runs all of them, the
reset runs (reset_core, reset_apb, reset_both) with seeds 1 and 2 and each
reset at its minimum length, and its gatesim check repeats them on the
synthesized and final netlists. Unit benches are those of tests/unit, which
``make test`` runs, and the checks are the project's own make targets. The
data runs are workload, design_review, switch and the three reset runs.

Registers and memory windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register, field or window
     - exercised by
   * - reset value of every register, unused bits reading zero
     - registers, unit apb_regfile
   * - ID
     - registers, check-fourstate
   * - CONTROL.run
     - every data run, unit apb_regfile (read back)
   * - CONTROL.arm
     - workload, switch, registers, memories, unit spectrum_engine
   * - CONTROL.stop
     - workload, registers, memories, unit spectrum_engine
   * - CONTROL.clear
     - every data run before its arm, registers, memories (entries read zero
       after it), unit spectrum_engine
   * - CONTROL.restart
     - registers and memories (ALIGN_INIT reaches ALIGN_STATE), units
       apb_regfile and restart_anchor (four restart cycles), the front and
       phase unit benches (unit state after a restart), design_review (case
       restart_in_pass, a restart early in a pass, spectra against the model
       of the ready segment)
   * - CLOCK
     - switch, registers, reset_apb and reset_both (reset value), reset_core
       (kept through rst_n), units apb_regfile and clock_mux, check-switch
   * - STATUS.running_syn, STATUS.switching
     - switch, registers (switching seen during a handover)
   * - STATUS.converged
     - design_review (falls and rises again in the loss case)
   * - STATUS.armed, STATUS.busy
     - workload, switch, registers, memories
   * - STATUS.core_reset
     - registers, memories, reset_core, reset_both
   * - STATUS.tables_valid
     - registers, memories, reset_core, reset_both, unit spectrum_engine
   * - STATUS.access_busy
     - memories (set by a time-out), switch (cleared by rst_n)
   * - FLAGS, clear by writing one, keep by writing zero
     - registers
   * - FLAGS.overrange_a, FLAGS.overrange_b
     - registers (forced pulses, each flag cleared alone), design_review
       (saturation case, against the model)
   * - FLAGS.segment_saturation
     - design_review (loss case, against the model), unit segment_writer
   * - FLAGS.butterfly_saturation
     - design_review (saturation case, against the model), unit
       spectrum_engine
   * - FLAGS.acc_saturation_aa to _im
     - unit spectrum_engine (the engine's pulses). Through FLAGS at the top
       level: none.
   * - FLAGS.engine_overrun
     - unit spectrum_engine (the engine's pulse), unit apb_regfile (the flag
       from a stand-in pulse). At the top level: none.
   * - FLAGS.run_ended_by_switch
     - switch, reset_apb, reset_both
   * - FLAGS.arm_refused
     - registers, reset_core, reset_both
   * - FLAGS.access_timeout
     - memories, unit apb_regfile
   * - SEGMENT_COUNT
     - workload, design_review, switch, registers (zero after a clear), unit
       apb_regfile
   * - OVR_COUNT
     - registers (5 and 3 cycles, kept when the flag is cleared),
       design_review (saturation case, against the model). Saturation at
       65,535: none.
   * - ALIGN_STATE
     - registers (moves while running, equals ALIGN_INIT after a restart),
       memories, reset_core, reset_apb, reset_both (at every sweep point)
   * - NCO_A_SYN, NCO_B_SYN
     - workload, design_review, switch (residual against the model on
       clk_syn), registers (read back)
   * - NCO_A_REF, NCO_B_REF
     - switch (residual against the model on clk_ref), registers (read back)
   * - DRIFT
     - workload and switch (0x0A04), design_review (saturation case, 6 and
       14), each against the model, registers (read back)
   * - ALIGN_STEP
     - workload and switch (0x0905, against the model), reset_apb (steps of
       63 and 0 cut by presetn), registers (read back and reset value). The
       second run of the switch check leaves it at reset (0x0804).
   * - ALIGN_CONV
     - every data run at its reset value, against the model. Other values:
       design_review (case restart_in_pass, 0x00010204), unit align_loop
       shifts (enter below exit, and an enter shift that wraps the compare,
       against the model), registers (read back)
   * - ALIGN_INIT
     - registers, memories and every sweep point of the reset runs (through a
       restart into ALIGN_STATE). As the loop's start, at its reset value in
       every data run.
   * - SEGMENT
     - workload (shift 5), design_review (loss case, shift 3, words clamped
       at both ends), each against the model
   * - window and twiddle memories
     - memories (pattern read back, window bits 31 to 16 read zero), every
       data run (tables loaded, results against the model), unit
       spectrum_engine
   * - accumulator memories
     - workload, design_review, switch (entries against the model, high word
       sign-extended), memories (zero after a clear), unit spectrum_engine
   * - a fresh read of an accumulator entry on every read
     - none
   * - register description against the register and memory tables
     - ``make check-registers``

Ports and transfers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - behaviour
     - exercised by
   * - ADC samples launched on the named clock, the sample registered at
       E0 + 21 the first of the new stream
     - every data run (residual against the model from each handover), unit
       restart_anchor (sample and NCO phase at each edge), check-switch
   * - adc_clock_select and res_clock_select equal, high on clk_syn, low on
       clk_ref and in reset
     - every bench run (monitor), unit restart_anchor, check-fourstate (known
       after reset)
   * - res_data and res_valid, one word for each converged decimated sample
     - every data run (monitor: the model's word in its decimated slot, at
       most one word in 64 cycles)
   * - no word after a rise of CONTROL.run until the flag is judged high
       again, also when the fall met a commit cycle
     - design_review (case stop_in_commit)
   * - res_valid low through a handover
     - switch (no word within 21 cycles of E0), unit clock_mux (a receiver on
       res_clock_select takes each word once)
   * - res_valid low while rst_n is low
     - reset_core, reset_both, switch (monitor)
   * - ADC traffic with CONTROL.run low, no residual word and no overrange
       counted
     - idle, check-power (the idle activity)
   * - register access completed in the first access cycle
     - every bench run (register reads), registers (CLOCK writes), unit
       apb_regfile (reads and writes)
   * - core-bound write waiting with PREADY low while the field crossing is
       in flight
     - unit apb_regfile (back-to-back writes), memories (a waiting write that
       times out)
   * - memory access waiting for the field crossing, a send after a reset
       and the core, at most 64 pclk cycles
     - memories (time-out after 64 cycles), units apb_regfile and
       apb_access_order (no access start while the field crossing is busy or
       a send is due)
   * - PSLVERR with PREADY in the last cycle, PRDATA zero with it
     - every refused access of the bench runs, unit apb_regfile
   * - a write that ends in PSLVERR changes nothing
     - registers (read-only registers, CONTROL in core reset), memories
       (twiddle write while armed, window write that timed out), reset_core
       and reset_both (memory writes in a long rst_n)
   * - PRDATA zero outside a read's last cycle
     - every bench run (monitor), unit apb_regfile
   * - PSLVERR for an address outside the map
     - registers, memories, units apb_regfile and spectrum_engine
   * - PSLVERR for a write to a read-only register or the accumulators
     - registers, memories, unit apb_regfile
   * - PSLVERR for a CONTROL or FLAGS write or a memory access while the core
       is in reset
     - registers, memories, reset_core, reset_both, unit apb_regfile
   * - PSLVERR for a memory access while armed or busy
     - memories, units apb_regfile and spectrum_engine
   * - PSLVERR while the memory crossing is held by a timed-out access
     - memories
   * - time-out with the core clock stopped, an access still in the memory
       crossing never carried out
     - memories, switch, unit apb_regfile (request stopped in either
       synchronizer flop)
   * - time-out with the request taken by the engine, carried out when the
       clock returns
     - none
   * - no transfer answered while the register file is in reset
     - reset_apb, reset_both (transfers held through the reset), unit
       apb_regfile
   * - glitch-free switch between clk_syn and clk_ref
     - check-switch, check-switch-netlist, check-switch-timed, unit clock_mux
   * - power-up with clk_syn never toggling
     - reset_both, unit clock_mux
   * - clk_syn stopping while selected
     - switch, units apb_regfile and clock_mux
   * - test_mode high, resets from the pins, register file on scan_clk
     - registers
   * - scan_en, scan_in and scan_out, a shift through every chain
     - check-scan (final netlist)
   * - a capture with test_mode high and scan_en low
     - none
   * - scan_out low until the chains are stitched
     - none (check-fourstate sees it known only)

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - exercised by
   * - core in reset as seen from the bus, from a transfer whose access phase
       starts at the third rising pclk edge after rst_n falls until the
       core's own reset has ended and crossed back
     - STATUS.core_reset set and cleared in registers, memories and the reset
       runs. The edge counts: none.
   * - APB and the spectrum engine on the window, twiddle or accumulator
       memories
     - memories (PSLVERR while armed, while busy, and right after an arm),
       unit spectrum_engine. An access right after a stop: none.
   * - segment writer and loader on u_segment_ram in one cycle
     - unit spectrum_engine (writer racing the loader, results against the
       model), workload (four passes against the model), design_review
       (case restart_in_pass, a restart during a load with base 1)
   * - a memory access and a stop of the selected core clock
     - memories (an access stopped in the crossing). An access taken by the
       engine before the clock stops, and one that times out while it waits
       for the field crossing: none.
   * - a core-bound field write or a strobe while the field crossing is in
       flight
     - unit apb_regfile (back-to-back writes, every strobe in one write),
       memories (a write that times out, the bundle in flight delivered when
       the clock returns)
   * - a core-bound field written while CONTROL.run is high
     - none against the model (reset_apb writes ALIGN_STEP while running)
   * - a flag event and a FLAGS clear of the same flag in one core cycle
     - none
   * - a read of STATUS, FLAGS or a count soon after a write whose strobe
       changes it
     - every bench run (effects awaited within 16 and 32 pclk cycles)
   * - arm, stop and clear set in one write
     - registers (all three as stop, arm with clear as clear), unit
       apb_regfile (restart with the others)
   * - arm while STATUS.tables_valid is low
     - registers, reset_core, reset_both, unit spectrum_engine
   * - arm during a clear
     - registers
   * - arm while armed
     - registers (no effect, no flag). A stop already given still ending the
       run: none.
   * - a segment that becomes ready in the core cycle in which arm takes
       effect
     - none (the order is free)
   * - stop during a pass
     - workload (the stop lands in the last pass, which is counted).
       STATUS.armed falling at once and a segment dropped after the stop:
       none.
   * - stop while armed between passes
     - registers, memories, unit spectrum_engine
   * - stop while stopped
     - registers
   * - stop during a clear
     - none
   * - clear during a clear or while armed
     - registers, unit spectrum_engine
   * - clear during a pass
     - none
   * - loss of convergence, restart or a fall of CONTROL.run during a pass
     - workload (CONTROL.run falls in its last pass, after the stop),
       design_review (case restart_in_pass, a restart during a pass, the pass
       against the ready segment). Loss of convergence during a pass, and a
       run that stays armed through a loss or a restart: none.
   * - a fall of CONTROL.run and a later rise
     - design_review (case stop_in_commit, the fall in a commit cycle while
       converged). Through presetn: none.
   * - a switch during a segment
     - switch (the clk_ref stream against the model from its sample 0)
   * - a switch during a pass
     - switch (pass counted, run ended, no pass until re-armed), unit
       spectrum_engine
   * - a switch during a clear
     - none
   * - arm during a handover, after the switch has ended the run
     - none
   * - a CLOCK write during a handover
     - unit clock_mux (reversals before the mux moves), unit restart_anchor
       (one restart for each handover), check-switch (a reversal 40 ns after
       the select)
   * - a CLOCK write while the core is in reset or its clock is stopped
     - registers (in reset), switch (clock stopped)
   * - rst_n while CLOCK is 1
     - reset_core, reset_both (select outputs low in reset). The handover
       after the reset, on its own: none.
   * - rst_n, a register access other than a CONTROL or FLAGS write
     - reset_core, reset_both (field sweep), unit apb_regfile
   * - rst_n, a CONTROL or FLAGS write or a memory access starting in reset
     - registers, memories, reset_core, reset_both, unit apb_regfile
   * - rst_n, a core-bound write or a memory access waiting for the field
       crossing
     - none
   * - rst_n, a memory access waiting for the core
     - reset_core, reset_both (memory sweep, the access ends by the fourth
       pclk edge with PRDATA zero), unit apb_regfile
   * - rst_n, the memory crossing held by a timed-out access
     - switch, unit apb_regfile
   * - rst_n, the field crossing in any phase
     - reset_core, reset_both (core copy against the register at 40 points),
       unit apb_regfile. Strobes in flight being lost: none.
   * - rst_n, the snapshot crossing in any phase
     - reset_core, reset_both (counts zero after the reset). The last
       snapshot kept until the first after the reset: none.
   * - rst_n, a residual word in its valid cycle
     - reset_core, reset_both (res_valid low throughout rst_n). A fall placed
       in a valid cycle: none, other than by chance.
   * - rst_n, ADC samples
     - reset_core, reset_both (residual against the model after the reset)
   * - rst_n, the first access after it ends
     - reset_core, reset_both (an access in the first cycle after each reset
       point), units apb_regfile and apb_access_order (no memory access
       before the send after the reset has been acknowledged)
   * - presetn, an APB transfer in any phase
     - reset_apb, reset_both, unit apb_regfile
   * - presetn, the field crossing in any phase
     - reset_apb (ALIGN_STEP write cut by a long presetn, field sweep), unit
       apb_regfile
   * - presetn, a memory access in the core
     - reset_apb (memory sweep, old or new value, neighbour unchanged), unit
       apb_regfile
   * - presetn, the clock select
     - reset_apb, reset_both
   * - presetn, status and counts
     - reset_apb (values after the refresh). The cleared values in the first
       transfer after presetn, and the refresh bounds: none.
   * - rst_n and presetn together, in any phase
     - reset_both, unit apb_regfile, check-fourstate
