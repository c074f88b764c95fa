Design review
=============

The plan was reviewed twice against the requirements by readers who had no
part in it. The first review covered the plan as first written (DR-1 to
DR-12), the second the plan after those fixes (DR-13 to DR-17). Every finding
was shown with a concrete failing case, and the plan was changed before design
work went on. A row stays open until the test or run that covers it exists
and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - DR-1
     - The core runs on clk_syn and the synthesizer stops before the host
       switches. A select that has to cross into the core clock never
       arrives, the write ends in PSLVERR and no rst_n can move the mux. With
       clk_syn as reset value, a power-up with the synthesizer off never
       gets a core clock.
     - high
     - CLOCK.source_select is a level that goes straight into the
       source-side enable synchronizers of the mux, and presetn resets it to
       clk_ref. The core reads the running source from the mux. rst_n
       clears both enables, so a mux left on a stopped source restarts on the
       selected one.
     - testbench run test=switch (clk_syn stopped before the switch, select
       written, rst_n pulsed, core clock and APB checked); testbench run
       test=reset_both with clk_syn never toggling
     - passes (bench, commit 9f20da6)
   * - DR-2
     - presetn falls while an NCO word crosses, and the core captures a reset
       or partly reset word and pulses a strobe that nobody wrote. rst_n
       alone resets the core copies while the register file keeps its
       values, so the NCO runs on the wrong word although readback is right.
     - high
     - Crossing data sits in a register without reset that is loaded only
       while its crossing is idle. After either reset the register file sends
       every core-bound field again before it accepts a strobe.
     - testbench runs test=reset_apb, test=reset_core and test=reset_both,
       each reset in each cycle of a field crossing, with the NCO frequency
       in the output compared against the registers
     - passes (bench, commit 9f20da6)
   * - DR-3
     - rst_n is held longer than the APB timeout. A window write times out
       but stays pending, the core performs it when rst_n is released, and
       its late acknowledge can complete a later access.
     - high
     - rst_n is synchronized into pclk and clears the pclk end of every
       crossing. Accesses that need the core get PSLVERR at once while the
       core is in reset. A timed-out access is cancelled as in DR-16. The
       original check (old entry read back after rst_n) no longer applies,
       because rst_n leaves the SRAM contents undefined (DR-17).
     - testbench run test=reset_core (memory access during a long rst_n, an
       access in the first cycle after rst_n ends); testbench run
       test=memories (window write with the core clock stopped, entry
       unchanged when the clock returns)
     - passes (bench, commit 9f20da6)
   * - DR-4
     - A full-scale tone at a bin centre adds 2^28 to the cross-spectrum
       entry every segment, so the signed 48-bit word wraps without any sign
       after 2^19 segments (about 75 s at 115 MHz).
     - medium
     - Every 48-bit accumulation saturates and sets the sticky flag of its
       memory (FLAGS.acc_saturation_aa to _im).
     - unit test of the saturating accumulation and a model test, because
       the worst case needs 2^13 segments and no testbench run reaches that
     - passes (engine unit bench and model test)
   * - DR-5
     - A 50% clk_syn has phases of exactly 4.348 ns. Cells with unequal rise
       and fall times trim one phase by about 40 ps a stage, so a pulse probe
       on the timed netlist fails in every cycle, with or without a switch.
     - medium
     - The 4.348 ns minimum holds in the RTL and the zero-delay netlist. In
       the netlist with delays at the slow and fast corners, no pulse around
       a switch may be shorter than the same source's steady pulses at that
       point, and the steady duty-cycle distortion is reported from STA.
     - item 9 switch simulation (testbench run test=switch) on the RTL, the
       zero-delay netlist and the netlist with delays at both corners; STA
       minimum pulse width at the mux output in syn and ref
     - passes: RTL and zero-delay final netlist at 4.348 ns; with delays, no pulse around a switch shorter than the steady 4.239 ns (slow) and 4.305 ns (fast) of clk_syn's low phase, STA duty distortion +0.115 ns (slow), clock gating checks at both mux gates met (run 012; the same figures in run 014, release 1.0)
   * - DR-6
     - After a switch the loop converges again and accumulation continues
       into the same sums, adding bins spaced 3,509 Hz (115 MHz) to bins
       spaced 3,052 Hz (100 MHz).
     - medium
     - A switch ends the run and sets run_ended_by_switch. The residual
       resumes after reconvergence, and the host clears and re-arms the
       spectra.
     - testbench run test=switch (flag set, SEGMENT_COUNT stops at the
       switch, no segment added before the next arm)
     - passes (bench, commit 9f20da6)
   * - DR-7
     - A rectangular window, which can be loaded over APB, with a = b =
       24,000 and a swing at bin 1 gives 33,941 after the twiddle multiply
       of the first stage (W^64). That wraps in 16 bits.
     - medium
     - The butterfly saturates and sets butterfly_saturation.
     - testbench run test=design_review (rectangular window and a large
       low-frequency swing against the model, flag read back)
     - passes (bench and engine unit bench)
   * - DR-8
     - With the twiddle memory beside bank1, the bank rows take 1,200 um and
       leave 73 um of a 1,910 um core for the phase path, register file and
       residual output.
     - high
     - The twiddle and window memories stand on the south edge beside the
       segment buffer, facing north. The twiddle read is issued a cycle ahead
       and registered at its pins, and the write-back bound of 8 cycles is
       unchanged.
     - floorplan check script in CI (macro orientation and pin sides) from
       the first placement on, with its congestion map
     - passes (floorplan check, run 009)
   * - DR-9
     - The insertion budget summed to exactly 2.70 ns before the 5% late
       derate (2.835 ns after it), had no root buffer (0.16 ns) and gave the
       mux 0.45 ns instead of 0.63 ns. Corrected, it came to 3.04 ns, or
       3.19 ns derated.
     - high
     - The budget is 2.57 ns before derate. It includes the root buffer and
       the measured mux delay and allows three buffer levels under each
       architectural gate, 2.54 ns in all. A gate domain of more than 4,096
       sinks is split over two gates.
     - clock-tree trial at the first placement; insertion and skew script
       on every routed run, syn and ref at the slow corner with the derate
     - passes: insertion 2.403 ns (clk_syn) and 2.395 ns (clk_ref), skew 0.408 ns in every mode, routed and extracted (run 014, release 1.0; run 013 2.413, 2.405 and 0.418 ns, whose leaves split at the memories cost 0.08 ns of skew against run 012's 0.336 ns; run 011 failed at 2.943 ns and 0.741 ns)
   * - DR-10
     - The ceiling of 63,000 cells lets synthesis reach 94,500 cells before
       the size check trips, three times the planned 31,500.
     - low
     - None. The ceiling is twice the estimate on purpose, because synthesis
       settings alone move the count by half. The trial synthesis sets
       TRANSFORM_MULTIPLIERS to bring the count nearest 31,500, and the
       specification records the count and its run.
     - trial synthesis cell-count table in runs/, logic cells against 31,500
     - done: 71,317 logic cells at TRANSFORM_MULTIPLIERS = 2 (run 009)
   * - DR-11
     - The core was sized from cell area before scan. Scan replacement adds
       16.3 um2 a flop (about 100,000 um2 for 6,000 flops), so the placed
       design sits near 56.5% and fails the utilization check at once.
     - medium
     - Starting utilization counts standard-cell area after scan replacement
       plus the macros. The first estimate of the core becomes about 1,975 x
       1,315 um.
     - floorplan check script in CI (utilization of the placed design)
     - passes: 53.12% on the routed database (runs 012 and 013)
   * - DR-12
     - In shift mode scan_clk reaches the core tree and the pclk tree through
       separate test muxes, and nothing balances the two (not shown to fail).
     - note
     - Both trees are fed from one trunk and balanced to the same 0.6 ns
       skew limit. A chain that passes from one tree to the other does so
       through a lockup latch.
     - insertion and skew script in shift mode on routed runs; scan shift
       simulation through every chain on the final netlist, hold met at the
       fast corner
     - passes: shift-mode skew 0.408 ns over every tree and scan flush through all eight chains of the final netlist, hold at the fast corner in shift +0.045 ns (run 014, release 1.0); run 013 had missed that hold by 0.003 ns at one SRAM data input (the same endpoint in every mode) before the second ECO round
   * - DR-13
     - Nothing at the boundary tells the ADC or the residual receiver which
       clock is selected. After presetn alone the select returns to clk_ref
       and the mux moves, while the ADC still launches on clk_syn, so all 30
       ADC inputs are captured asynchronously from then on.
     - high
     - The outputs adc_clock_select and res_clock_select name the running
       source. ADC capture holds zero and res_valid stays low through a
       handover, and the data path restarts at its end (specification,
       Clock switching).
     - testbench run test=switch; testbench run test=reset_apb (presetn
       alone while the core runs on clk_syn)
     - passes (bench, commit 9f20da6)
   * - DR-14
     - The converged flag falls and rises again without a switch. The
       segment writer keeps counting, so unaligned samples enter a segment.
     - medium
     - The writer's count of consecutive converged samples restarts when the
       flag falls, and a segment needs 512 new converged samples. A pass
       already begun completes and is counted (specification, Segment
       writer).
     - testbench run test=design_review (loss of convergence in mid-segment)
     - passes (bench, commit 9f20da6)
   * - DR-15
     - rst_n asynchronously clears pclk flops that the running register file
       reads, so an APB access under way can hang the bus.
     - high
     - rst_n is synchronized into pclk in both directions and clears the
       pclk end of every crossing synchronously. The minimum length of rst_n
       counts that synchronizer (specification, Resets).
     - testbench run test=reset_core (rst_n falling in each pclk cycle of an
       APB access)
     - passes (bench, commit 9f20da6)
   * - DR-16
     - An APB request that timed out while the core clock was stopped is
       still carried out when the clock returns.
     - high
     - The timeout raises a cancel that clears the core-side request
       synchronizer asynchronously and is released through the core clock.
       The crossing answers PSLVERR at once until the core confirms the
       cancel (specification, Register file and crossings). A request that
       the engine has already taken still runs when the clock returns
       (PR-6).
     - testbench run test=memories (core clock stopped under a window write,
       entry checked after the clock returns)
     - passes (bench and register file unit bench)
   * - DR-17
     - rst_n can cut a clock pulse at the SRAMs and corrupt the loaded
       tables, while the RTL memory model keeps its contents, so no
       simulation shows the fault.
     - high
     - rst_n leaves the SRAM contents undefined. STATUS.tables_valid falls,
       and arm is refused until window entry 255 and twiddle entry 255 have
       been written again and the accumulators cleared (specification,
       Resets).
     - testbench runs test=reset_core and test=memories (arm refused until
       both tables are reloaded and a clear has run)
     - passes (bench, commit 9f20da6)

125 MHz speed grade
-------------------

The plan of the 125 MHz grade (specification, 125 MHz speed grade) was reviewed once against its budgets and
limits in each mode and corner, with the released layout's run records, the constraints, the units on the worst
paths and the kit's slow Liberty.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - GR-1
     - The segment buffer's DOUT into its read register had +0.137 ns at
       115 MHz (run 012), so about -0.54 ns at 8.000 ns. Clocking the SRAM
       earlier wins at most about 0.5 ns by spending the whole skew budget,
       and costs setup at the SRAM's own inputs (up to 0.97 ns at slow).
     - high
     - The loader reads every other cycle and the read register takes DOUT
       over two cycles, with the port idle in the cycle after each read.
       The two-cycle path has a proof or a testbench assertion. Every SRAM
       class gets its budget from the timing session on the released
       layout.
     - timing session on release 1.1's layout (run 016); the two-cycle
       path's proof or assertion; the grade's sign-off slack in syn at slow
     - fixed in the RTL: proof passes (make test-segment-read) and fails on three bad inputs; the locked testbench passes on the grade (runs 020 and 022); on the routed and extracted layouts of runs 020 and 022 the segment read has more than +0.3 ns before ECO; sign-off slack in syn at slow +0.151 ns on run 022's final database (SIGNOFF PASS)
   * - GR-2
     - One more register in the accumulate add moves the write onto the
       next bin's read slot of the single-port accumulator at two
       multipliers. The write has priority, so that bin's read is lost and
       the spectra are wrong. At four multipliers any odd added latency
       collides the same way.
     - high
     - The read-to-write distance is taken from a slot table in the
       specification, never one that puts a write on a read slot.
     - unit-bench assertion that no write meets a read, at two and four
       multipliers; the locked testbench's spectrum runs on the grade
     - fixed in the RTL: the unit bench's assertion holds at 2, 3 and 4 multipliers and fails on its bad input (make test-accumulate); the locked testbench passes on the grade (runs 020 and 022); the accumulator's class has more than +0.3 ns on run 022's routed layout before ECO
   * - GR-3
     - The grade's added registers push utilization past the 53.0 +/- 0.5%
       check on the fixed core, and the floorplan script sizes the die from
       cell area, so the outline grows, the die-area goal fails and the
       drop-in is lost. Nothing compares the grade's outline and pins with
       release 1.1's.
     - medium
     - The grade's outline is release 1.1's, fixed by script, and its
       utilization is reported instead of held to 53%. Routability is
       judged at global route. The drop-in is checked against release
       1.1's layout (pins, pin order, outline).
     - floorplan check of the grade; sign-off goals (die area, aspect); the
       pin and outline comparison, seen to fail once on a moved pin
     - fixed: the outline check stops the floorplan unless die, core and rows are release 1.1's; sign-off's frozen check (pins, pin order, outline) passes on the grade's placed database and fails on tests/cases/drop_in_moved_pin.tcl (make GRADE=125 check-drop-in, run 020), and passes in the whole sign-off on run 022's final database; in run 023, a clean release run, it failed because the 115 MHz floorplan it compares with was synthesized with the grade's VERILOG_DEFINES (the reference was wrong, not the layout); the rule that builds that floorplan now drops the grade's exported variables and holds its netlist to release 1.1's, and the frozen check on run 023's final database against the floorplan it builds passes; in run 024, the release run of release 1.2, the rule built release 1.1's floorplan and frozen passed (3 of 3) in the whole sign-off and in signoff run --release; goals die area 3,464,600 um2 and aspect 1.5004 pass; utilization 54.63% on the final database of runs 022 and 024; no global-route overflow
   * - GR-4
     - The plan left out the butterfly (its output at +0.091 ns at 115 MHz,
       about -0.59 ns at 8.000 ns) and the alignment loop's multiplier
       (near-critical in runs 008 to 011).
     - medium
     - A butterfly stage map within the bound of 8 cycles from operand read
       to write-back, and the alignment multiplier pipelined within its
       64-cycle sample period.
     - timing session classes (run 016); the grade's sign-off slack; the
       locked testbench's workload and switch runs on the grade
     - fixed in the RTL: butterfly write-back 8 cycles at 2 and 4 multipliers, its assertion fails on its bad input (make test-butterfly); alignment loop pipelined within the sample period (runs 017 and 021); the locked testbench's workload and switch runs pass on the grade (runs 020 and 022); run 020's worst routed class, the butterfly product into the split's bins (-0.130 ns before ECO), was re-balanced by run 021 and has more than +0.3 ns on run 022's routed layout before ECO; sign-off slack +0.151 ns in syn at slow (run 022, SIGNOFF PASS)
   * - GR-5
     - A 4.000 ns bound on every mux-output pulse fails the timed netlist in
       every cycle, because the steady duty distortion (about 0.11 ns,
       DR-5) trims clk_syn's low phase to about 3.89 ns at 8.000 ns. The
       switch checks also had 8.696 and 4.348 ns written into them.
     - medium
     - Item 9 keeps DR-5's form at the grade's clock: 4.000 ns on the RTL
       and the zero-delay netlist, and with delays no pulse around a switch
       shorter than the same source's steady pulses, with the duty
       distortion from STA. The checks take the periods as parameters.
     - check-switch, check-switch-netlist and check-switch-timed at 125 MHz
     - passes: check-switch at 125 MHz on the RTL passes (4.000 ns, reconvergence 243 and 252 samples, run 020); check-switch-netlist and check-switch-timed take the periods and passed at 8.000 ns on release 1.1's netlist (steady low phase 3.891 ns slow); on run 020's final netlist check-switch-netlist (4.000 ns) and check-switch-timed (steady low phase 3.890 ns slow, 3.957 ns fast) pass; on run 022's final netlist, the signed-off one, check-switch (243 and 252 samples), check-switch-netlist (4.000 ns) and check-switch-timed (steady low phase 3.891 ns slow, 3.956 ns fast) pass

Released RTL (releases 1.1 and 1.2)
-----------------------------------

The RTL of releases 1.1 and 1.2 was reviewed once against the specification,
the interface and the requirements, at limits, errors and mode changes. Each
finding except PR-6 and PR-7 was shown in a simulation of a copy of the RTL
and the testbench, PR-7 in sign-off's crossings check, and both
configurations carry every row. Release 1.3 makes the
RTL changes as a patch to a copy of the frozen RTL (specification, RTL
freeze) and lays each configuration out anew from the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - PR-1
     - Converged, default settings. The CONTROL.run = 0 write reaches the
       core in the cycle in which align_loop commits a sample, so the phase
       path's gate shuts before residual_out takes the word, and its inputs
       stay at valid 1 and converged 1. The rise of run restarts the path,
       and residual_out, which has no restart, loads the frozen word at the
       first edge. res_valid rises while STATUS.converged is 0 (seen at
       115 MHz, about one fall in 64 while converged). presetn alone, which
       sends run = 0, reaches the same path.
     - high
     - residual_out takes in_valid = align_valid and path_clocked (one AND
       gate). A restart input on residual_out would drop a word judged just
       before a CONTROL.restart, so it is not used.
     - testbench run test=design_review, case stop_in_commit (run written 0 in
       the commit cycle while converged, then 1, no word before
       STATUS.converged is high again)
     - fixed in release 1.3, runs 029 and 030 (review cases on the
       released and patched RTL and on both final netlists, sign-off of
       canakkale_pns_r13 and canakkale_pns_125_r13)
   * - PR-2
     - ALIGN_CONV.hold at most 1 (115 MHz) or up to about 3 (125 MHz). A
       restart early in a pass's load clears segment_writer's write_pointer,
       the loop converges again about 4 samples later, and the writer stores
       at addresses 0, 1 and on while the loader still reads the ready
       segment at (base + n) mod 512, low addresses last. With
       ALIGN_CONV = 0x00010204, base 1 and the restart at load sample 4,
       the pass read a new word at address 0, and with a rectangular window
       every bin of AA, BB and RE differed from the ready segment's result.
       No flag is set.
     - medium
     - A restart clears the writer's count and segment state but not
       write_pointer, so the writer keeps replacing the oldest words.
     - testbench run test=design_review, case restart_in_pass (ALIGN_CONV =
       0x00010204, rectangular window, restart at load sample 4 of a pass
       with base 1, AA, BB, RE and IM against the model of the ready
       segment)
     - fixed in release 1.3, runs 029 and 030 (review cases on the
       released and patched RTL and on both final netlists, sign-off of
       canakkale_pns_r13 and canakkale_pns_125_r13)
   * - PR-3
     - ALIGN_CONV with enter 0, exit 2 and hold 3, which the interface
       allows. A judged sample can be both good and bad. The reference
       model ends its run of good samples on a bad one, but good_run_next
       in align_loop looked only at good, so converged rose at sample 8
       while the model held it low, and residual and segment words left
       for samples 8 and 9.
     - medium
     - good_run_next is 0 when the sample is not good or is bad (one gate).
       The specification states the rule (Alignment loop).
     - unit align_loop shifts (align_loop against the reference model,
       enter below exit and an enter shift that wraps the 40-bit compare,
       at SPEED_GRADE 115 and 125)
     - fixed in release 1.3, runs 029 and 030 (unit cases on the
       released and patched RTL, sign-off of canakkale_pns_r13 and
       canakkale_pns_125_r13)
   * - PR-4
     - The interface says that memory accesses wait with PREADY low while
       the field crossing is in flight, and after rst_n until the send is
       acknowledged, but apb_regfile started a memory access without
       looking at either. A window read right after an NCO_A_SYN write
       started with the bundle in flight. At the specified clocks the
       bundle reached the core about 40 ns ahead of the access. While a
       source switch pauses the core clock, both can reach the core
       synchronizers at the same edge, and the order then rests on the
       core's internal latencies.
     - low
     - A memory access starts only when the memory and field crossings are
       idle and no send is due (access_ready in IDLE and MEMORY_WAIT, one
       gate). The order holds by the handshake at every clock setting, and
       an access after a core-bound write takes up to 6 more wait states.
     - unit apb_access_order (no access start while bundle_idle is low after a
       core-bound write, none after a core reset until the send has been
       loaded and the bundle is idle again)
     - fixed in release 1.3, runs 029 and 030 (unit cases on the
       released and patched RTL, sign-off of canakkale_pns_r13 and
       canakkale_pns_125_r13)
   * - PR-5
     - The interface gave STATUS.core_reset the reset value 1, but presetn
       clears the status synchronizer, so the first STATUS read after
       presetn alone shows core_reset 0 (0x40 before presetn, 0x00000000 in
       the first access after).
     - low
     - None in the RTL, since core_reset follows rst_n and not presetn. The
       interface and the register description give the reset value 0 and
       say when STATUS and FLAGS are current after presetn.
     - ``make check-registers``; the testbench's reset-value read (run
       test=registers, with rst_n low)
     - ``make check-registers`` passes; the first read after presetn alone
       is not tested
   * - PR-6
     - Reasoned, not shown. A memory access whose request engine_memory_access
       has taken when its APB time-out ends still runs when the core clock
       returns, so a write that the host was told had failed can land later.
       It needs the selected source to stop within a few core cycles of the
       request.
     - note
     - None in the RTL. The time-out needs the selected source to stop,
       which the host must never let happen, and a source switch pauses the
       core clock for at most about 4 cycles against the 64 pclk cycles of
       the time-out. The interface states the case and the host's recovery
       (rst_n as for a stopped clk_syn, or the entry written again or read
       back).
     - this row and the interface (Memories and crossings)
     - documented
   * - PR-7
     - presetn (or a time-out) sets the access cancel, which cleared
       mem_request, pending and acknowledge through a reset synchronizer
       at a time unrelated to the core clock. engine_memory_access takes
       the access under mem_request at the next edge, with none of its
       capture flops cleared, so a read that meets presetn can become a
       window write at a mixed address, and pending, a term of the engine
       clock gate's enable, can fall while the latch is open. Zero-delay
       simulation orders the clear before or after the edge, so no
       simulation shows it. Sign-off's crossings check shows it once its
       entry names the cancel's destinations.
     - high
     - The cancel clears the request synchronizer alone, directly. One
       register (mem_request) takes the request and pending follows it a
       cycle later, so a cancel close to an edge gives a whole access or
       none. An access that the engine has taken runs to its end
       unanswered (dropped_q).
     - sign-off crossings (the cancel's entry with its destinations, in
       both release 1.3 configurations; fault cancel_clears_access);
       unit apb_regfile (presetn cutting a slow memory access)
     - fixed in release 1.3 (the crossings check fails on the synthesized
       RTL before the fix, run 028, and passes on both final layouts,
       runs 029 and 030)
   * - PR-8
     - Engine stopped, tables valid, FLAGS 0, APB master not reset by
       presetn. presetn falls about 5 ns after the edge that starts the
       access phase of a CONTROL clear, after the register file has loaded
       the bundle, and clears PREADY before the master sees it. After the
       reset the register file takes the waiting transfer up as new and
       sends a second clear, which sets arm_refused when the first reached
       the core (5 to 8 ns into the access phase in the unit case).
     - medium
     - taken_q (no reset) marks a transfer that the register file took out
       of reset. If presetn cuts it before PREADY, it ends with PSLVERR in
       its first access cycle after the reset and is not carried out again.
       A transfer whose setup cycle fell inside the reset is still taken up.
     - unit apb_access_order (a clear and a window write cut 2 to 10 ns
       into the access phase, fault cut_transfer_repeated); the
       testbench's design_review run (cut_clear)
     - fixed in release 1.3, runs 029 and 030 (the testbench on both
       final netlists, sign-off gatesim)
   * - PR-9
     - Full-scale B of alternating sign, or full-scale B with the gain near
       4. align_loop took yb from 26 bits of the product before forming r,
       and wrapped v1 and v2 to 27 bits where they need 28, in both
       configurations. A residual word read 0x015560db where
       ``r = a2 - yb`` is 0xfd5560db, and the model followed the RTL.
     - medium
     - v1 and v2 are 28 bits and yb and b_aligned 27, in both
       configurations, and the segment writer clamps the 27-bit word. The
       reference model computes the loop without wraps.
     - unit align_loop full scale against the corrected model (fault
       alignment_widths_wrap); the phase-path unit benches of the patched
       copy
     - fixed in release 1.3, runs 029 and 030 (sign-off equiv and rtl
       of both layouts against the patched RTL)
