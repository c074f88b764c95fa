Canakkale-PNS specification
===========================

Canakkale-PNS is the reference-channel phase-noise subtractor of a
cross-correlation phase-noise analyzer. It takes two IF channels from the ADC
neighbor, turns each into a decimated phase stream, aligns channel B to
channel A in fractional delay and gain, and then streams the residual A minus
aligned B while it accumulates Welch auto-spectra of A and B and their
cross-spectrum. It is one flat block in IHP SG13G2, timed at 115 MHz on
clk_syn and 100 MHz on clk_ref, with an APB3 register file on pclk and eight
scan chains on scan_clk.

The ports and registers are specified in :doc:`interface`. This document
fixes the arithmetic of every stage bit for bit, the unit interfaces, the
memories, clocks, resets and the floorplan. The reference model in
``model/`` follows it exactly, and the RTL follows the model.

Notation
--------

All data is two's complement. ``x >>> n`` is an arithmetic shift right
(rounds toward minus infinity). ``satN(x)`` clamps x to the signed N-bit range
and reports whether it clamped. ``wrapN(x)`` keeps the low N bits and reads
them as signed. The core clock is written fc. It is clk_syn or clk_ref,
whichever the glitch-free mux passes.

Data path
---------

.. list-table::
   :header-rows: 1

   * - stage
     - module
     - rate
     - function
   * - ADC capture
     - adc_capture
     - fc
     - registers both 14-bit samples and their overrange bits, counts overrange
   * - NCO (x2)
     - nco
     - fc
     - 32-bit phase accumulator, one word per channel and per source
   * - mixer (x2)
     - cordic_rotate
     - fc
     - 16-stage rotation CORDIC with quadrant pre-rotation, 16-bit I and Q
   * - CIC (x4)
     - cic_decimator
     - fc in, fc/16 out
     - order 4, R = 16, M = 1, 32-bit integrators of one cycle each
   * - phase
     - cordic_vector
     - fc/16 per channel
     - one 22-stage vectoring CORDIC shared by both channels, 24-bit phase
   * - unwrap
     - phase_unwrap (x2)
     - fc/16
     - modular difference and 32-bit accumulation
   * - decimate
     - phase_decimator (x2)
     - fc/16 in, fc/64 out
     - mean of four unwrapped samples
   * - drift removal
     - drift_remover (x2)
     - fc/64
     - second-order tracking loop, output is the phase fluctuation
   * - alignment
     - align_loop
     - fc/64
     - cubic Farrow delay and gain on B, LMS adaptation, convergence flag
   * - residual
     - residual_out
     - fc/64
     - A minus aligned B, 32 bits with valid, only while converged
   * - segment writer
     - segment_writer
     - fc/64
     - packs A and aligned B into the 512-word circular segment buffer
   * - spectrum engine
     - spectrum_engine
     - fc, in bursts
     - window and load, 512-point FFT, packed split, products, accumulation

ADC capture
~~~~~~~~~~~

adc_a_data and adc_b_data are signed 14-bit samples. In every core cycle
that neither restart nor a handover holds the front end, both samples and
both overrange bits are registered at the west edge, and sample_valid is
high in the cycle after. The NCO steps once for each valid sample. An overrange bit sets the sticky flag of its channel and
increments its 16-bit count, which saturates at 65,535. While the front end is
disabled, or during a clock handover (see `Clock switching`_), the registered
samples are held at zero and overrange is ignored.

NCO
~~~

Each channel has a 32-bit phase accumulator ``phase += word``, where word is
that channel's NCO word for the running source (four words in all). The
accumulator clears to zero whenever the data path restarts. The mixer uses the
upper 20 bits, ``p = phase[31:12]``, of the accumulator value before the
update of the same cycle.

Rotation CORDIC (mixer)
~~~~~~~~~~~~~~~~~~~~~~~

The mixer computes ``I + jQ = s * exp(-j*theta)`` with theta = 2*pi*p/2^20.
Internal x and y are 19 bits, z is 20 bits.

1. Quadrant: ``q = p[19:18]``, ``r = p[17:0]``. With ``s4 = s * 4``
   (16-bit range): q = 0 gives (x, y) = (s4, 0); q = 1 gives (0, -s4);
   q = 2 gives (-s4, 0); q = 3 gives (0, s4). z = r.
2. For i = 0 to 15, with ``d = +1`` if z >= 0, else -1:
   ``x' = x + d*(y >>> i)``, ``y' = y - d*(x >>> i)``,
   ``z' = z - d*ATAN_ROT[i]``, with
   ATAN_ROT[i] = round(atan(2^-i) / (2*pi) * 2^20).
3. ``I = wrap16(x16 >>> 1)``, ``Q = wrap16(y16 >>> 1)``.

The CORDIC gain is 1.6468, so a full-scale sample gives at most 26,982 and
the outputs never wrap.

CIC decimator
~~~~~~~~~~~~~

Each of the four streams (I and Q of A and B) passes four integrators and
four combs, all modulo 2^32: ``i1 += x``, ``i2 += i1``, ``i3 += i2``,
``i4 += i3`` every input sample, with x sign-extended to 32 bits. The
statements run in order, so each integrator adds the value that the one
before it has just taken for the same input sample. Every 16th
input sample (all four decimators together, counted from the restart, the
first output after the 16th input) the value of i4 enters the combs
``c1 = i4 - i4_prev``, ``c2 = c1 - c1_prev``, ``c3 = ...``, ``c4 = ...``.
The output is ``wrap24(c4 >>> 8)``. The gain is 16^4 = 2^16, so the 24-bit
output carries the 16-bit input at full scale.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

One pipeline serves both channels. A decimated (I, Q) pair of A enters in one
cycle and the pair of B in another cycle of the same 16-cycle frame. Internal
x and y are 26 bits, z is 24 bits and wraps.

1. If I < 0: (x, y) = (-I, -Q) and z = 2^23 (wraps to -2^23); else
   (x, y) = (I, Q) and z = 0.
2. For i = 0 to 21, with ``d = +1`` if y >= 0, else -1:
   ``x' = x + d*(y >>> i)``, ``y' = y - d*(x >>> i)``,
   ``z' = wrap24(z + d*ATAN_VEC[i])``, with
   ATAN_VEC[i] = round(atan(2^-i) / (2*pi) * 2^24).
3. The phase is z after stage 21, 24 bits, 2^24 to the turn.

Phase unwrap
~~~~~~~~~~~~

For each channel ``d = wrap24(phase - phase_prev)`` and
``u = wrap32(u + d)``, with phase_prev and u zero after a restart. u is the
unwrapped phase, 2^24 to the turn.

Phase decimator
~~~~~~~~~~~~~~~

Each group of four unwrapped samples u0 to u3 (the first group starts with
the first sample after a restart) gives one output:
``P = wrap32(u0 + ((D1 + D2 + D3) >>> 2))`` with ``Dk = wrap32(uk - u0)``
summed in 34 bits. Taking the differences first keeps the mean right when u
wraps inside a group. The output rate is fc/64.

Drift removal
~~~~~~~~~~~~~

A second-order tracking loop per channel removes the phase offset and the
linear drift (the frequency offset between the IF and the NCO). Its state is
the phase estimate H and the frequency estimate F, both 48 bits with 16
fraction bits, zero after a restart. For each decimated sample P:

1. ``E = wrap48(P * 2^16 - H)``
2. ``x = sat24(E >>> 16)`` (the output, the phase fluctuation; a clamp sets
   no flag)
3. ``H = wrap48(H + F + (E >>> k1))``, ``F = wrap48(F + (E >>> k2))``

k1 and k2 are the fields DRIFT.phase_shift and DRIFT.freq_shift. The loop is
critically damped when k2 = 2*k1 + 2. During the first 64 samples after a
restart the loop uses k1 = 2 and k2 = 6 whatever the fields say, so it
acquires in a few dozen samples.

Alignment loop
~~~~~~~~~~~~~~

The loop delays B by a fraction mu of a decimated sample with a cubic
Lagrange interpolator in Farrow form, scales it by the gain g, and adapts both
by LMS so that B matches A. With b0 to b3 the four latest drift-free samples
of B (b0 the newest) and a2 the sample of A two samples back:

1. Farrow sums, 28 bits for v1 and v2 and 27 bits for v3, which hold them
   exactly at full scale:
   ``v1 = -2*b0 - 3*b1 + 6*b2 - b3``, ``v2 = 3*b0 - 6*b1 + 3*b2``,
   ``v3 = -b0 + 3*b1 - 3*b2 + b3``.
2. With mu unsigned in Q0.16:
   ``s3 = (v3*mu) >>> 16``, ``s2 = ((v2 + s3)*mu) >>> 16``,
   ``s1 = ((v1 + s2)*mu) >>> 16``, ``y = b1 + ((s1*10923) >>> 16)``.
   10923 is 2^16/6 rounded. y is B delayed by 1 + mu samples.
3. Gain, with g unsigned in Q2.14: ``yb = (y*g) >>> 14``, 27 bits, which
   hold it exactly for every g and full-scale B.
4. Residual: ``r = a2 - yb``.
5. Slope: ``t = b2 - b1``.
6. Updates, on 32-bit accumulators with mu = MU[31:16] and g = G[31:16]:
   ``MU = clamp(MU + ((r*t) >>> ks_mu), 0, 2^32 - 1)``,
   ``G = clamp(G + ((r*y) >>> ks_g), 0, 2^32 - 1)``,
   with ks_mu and ks_g from ALIGN_STEP. After a restart MU = ALIGN_INIT.mu
   * 2^16 and G = ALIGN_INIT.gain * 2^16.
7. Convergence: ``PR = PR + ((|r| - PR) >>> 4)`` and
   ``PA = PA + ((|a2| - PA) >>> 4)`` on 32-bit values, zero after a restart.
   A sample is good when ``PR << enter <= PA`` and bad when
   ``PR << exit > PA``, where ``PR << enter`` and ``PR << exit`` are
   unsigned 40-bit values (enter and exit from ALIGN_CONV, enter > exit
   gives the hysteresis). Any sample that is not good ends the run of good
   samples. The flag converged rises after ALIGN_CONV.hold consecutive good
   samples, and a hold of 0 acts as 1, so the flag then rises on the first
   good sample. It falls on the first bad sample. A sample that is both good
   and bad, which can happen when enter is below exit or when
   ``PR << enter`` wraps, counts as bad and clears the flag. The first
   three samples after a restart only fill the delay line and are not used
   for updates or statistics.

Steps 1 to 7 use the values of MU, G, PR and PA from before the sample. The
updates take effect for the next sample.

One 29 x 9-bit signed multiplier serves every product of the loop. Its
multiplicand is a base (a Farrow sum, b1, a2 or zero) plus an addend (the
previous product scaled back by 16 bits, or -yb for r). The second operand is
fed in 8-bit slices, high slice first, and the slice products are summed with
a shift of 8 bits. Each product of steps 2 to 4 needs the one before it, so
these passes run one after another, and r is followed by the three slices of
t and the four slices of y for the updates.

On the 125 MHz grade the multiplier is pipelined (align_loop's
MULTIPLY_PIPELINE, set from SPEED_GRADE). The addend is selected and the low
13 bits of the multiplicand are summed in one step, and the high 16 bits with
the carry in the next. The multiplicand is then held in operand_base over the
slices of its pass. The multiplier splits it at bit 14 and registers both half
products before it sums them.

The grade also registers the paths that feed the multiplier and the updates.
The low 13 bits of d0 and their borrow are formed from b_in when the sample
arrives, and the high 12 bits of d0 follow from b0 and b1 in the next cycle,
when d1 and d2 shift. The three Farrow sums are registered a step later, so
the first pass starts two steps later than with the multiplier pipeline
alone. At the step in which an update product is complete, the product is
shifted by ks_mu or ks_g into a register, and the clamped MU or G that it
will be added to is registered beside it. delta is clamped to 33 bits from
the shifted register in the next step, which puts the commit one more step
later.

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz design
     - 125 MHz grade
   * - register stages from addend select to product
     - 2
     - 4
   * - register stages from b_in to a registered Farrow sum
     - 2
     - 3
   * - register stages from a complete update product to its sum with MU or G
     - 2
     - 3
   * - steps per pass
     - 4
     - 6
   * - sequence steps after in_valid
     - 0 to 31
     - 0 to 46
   * - in_valid to out_valid
     - 33 cycles
     - 48 cycles
   * - least in_valid spacing
     - 33 cycles
     - 48 cycles

Both give the same results bit for bit. Because in_valid comes every 64 core
cycles, every output still belongs to the same decimated sample, and res_data
leaves 15 core cycles later on the grade, at a fixed place in its slot.

Residual output
~~~~~~~~~~~~~~~

For each sample that the loop judges with the flag high after step 7,
res_data carries ``sign-extend(sat32(r))`` for one cycle with res_valid high.
res_valid is low in every other cycle, and while the core is in reset. The
words leave at the decimated rate, so one word every 64 core cycles.

residual_out has no restart. It takes a sample only when the phase path's
clock gate was open in the cycle before (in_valid is align_loop's out_valid
and path_clocked). A sample judged in the core cycle in which a fall of
CONTROL.run shuts the gate is therefore not sent, and no word from before
the fall leaves after the next rise.

Segment writer
~~~~~~~~~~~~~~

For each sample with the flag high, the segment writer stores
``{sat16(a2 >>> seg_shift), sat16(yb >>> seg_shift)}`` (A in bits 31 to 16,
aligned B in bits 15 to 0) at the write pointer of the 512-word buffer and
advances the pointer. A clamp sets the sticky flag segment_saturation.
seg_shift is SEGMENT.shift.

The writer counts consecutive converged samples. When the flag falls, the
count restarts at zero, and a segment needs 512 new consecutive converged
samples. A segment is ready when the count reaches 512, and then every 256
samples after that (768, 1,024 and so on). The ready segment is the 512
latest words, oldest first from the write pointer. A segment period is
therefore 256 x 64 = 16,384 core cycles. A source switch or restart also
resets the count.

A restart clears the count and the segment state but leaves the write
pointer where it is, and only rst_n returns the pointer to zero. The writer
therefore goes on replacing the oldest words, and a pass already under way
loads the ready segment unchanged, whatever base it has.

Spectrum engine
~~~~~~~~~~~~~~~

The engine runs one pass per ready segment while it is armed. A pass has
three phases, all on the core clock.

*Load.* For n = 0 to 511, the word ``(A, B)`` at ``(base + n) mod 512`` is
read from the segment buffer, with base the write pointer when the segment
became ready. The window coefficient is ``w = WIN[n]`` for n < 256 and
``WIN[511 - n]`` otherwise (unsigned Q0.16). The engine stores
``z[n] = ((A*w) >>> 16) + j*((B*w) >>> 16)`` at transform address n.

*Segment read.* Cycle R below is the cycle in which the loader presents a
read address to the segment buffer (seg_en high, seg_we low). The window
memory is read in the same cycle. At 115 MHz the loader reads in every cycle
that the segment writer leaves free. At the 125 MHz grade
(SPEED_GRADE = 125) the 512x32 macro's 6.4 ns clock-to-output leaves too
little of the 8.000 ns period for the wire and setup of its read register,
so the loader gives every read two cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - 115 MHz
     - 125 MHz
   * - R
     - read address at the port, window read
     - same
   * - R + 1
     - macro read, word registered at the macro pins, next read possible
     - macro read, no read presented, and the read register takes DOUT
       while it still moves (a value that is never used)
   * - R + 2
     - load_valid, the butterfly takes the segment and window words
     - word registered at the macro pins, next read possible
   * - R + 3
     -
     - load_valid, the butterfly takes the segment and window words

The segment writer keeps priority in every cycle, so its writes keep their
cycle and address in both grades. At 125 MHz a write that falls in cycle
R + 1 drops the read of cycle R. Its word is never used, and the loader
presents the same address again in cycle R + 2. Every word that the engine
uses therefore comes from a read followed by a cycle with no access at all.
The window port is idle in R + 1 as well, so the window word taken in R + 3
is still the one read in R. A write costs the load at most two cycles.
At 125 MHz the loader also takes pass_start and the segment base from a
register in the engine, one cycle after the sequencer starts the pass,
because pass_start is decoded from the source switch logic of core_control
far from the loader. Without writes the load takes 1,032 cycles from
pass_start (519 at 115 MHz), and with one write every 64 cycles up to about
1,066. The unit bench, whose writer races the loader with a write every
third cycle, measures 1,288.

The read register's input is therefore a two-cycle path at 125 MHz, in
clk_syn and clk_ref, and the grade's constraints give it a multicycle
exception (setup 2, hold 1) from the macro's A_DOUT pins to the D pins of
the rdata register of u_segment_ram. The exception rests on a formal proof
(``python3 tests/formal/run_segment_read.py``, SBY with abc pdr) on
engine_loader and sram_sp. In the proof a model of the macro drives DOUT
with unknown values for the whole cycle after any access, read or write,
and with a word that names the read address after that. The proof shows
that the writer's requests always reach the port unchanged, that every word
taken with load_valid comes from a read three cycles earlier with no access
in between, and that it is the settled word of the next sample in order
(base + n), with the window read of the same sample. It assumes that a pass
starts only after the previous one has delivered its 512 words, which the
sequencer guarantees because a pass starts only while the engine is idle.
At 125 MHz the loader's start and base are a copy of the sequencer's delayed
by one cycle, with the same spacing between passes, so the assumption holds
at the loader's inputs as well.

The proof ends at seg_rdata and load_valid. The rest of the engine is
covered by its unit bench, which at 125 MHz drives the macro's DOUT with a
changing wrong word in the cycle after every access, so a word taken one
edge early spoils the spectra that the bench compares with the model. The
proof and the bench both fail on ``tests/cases/segment_read_write_in_gap.patch``
(a read survives a write in cycle R + 1) and on
``tests/cases/segment_read_early_use.patch`` (load_valid one cycle early),
and on ``tests/cases/segment_read_issue_under_write.patch`` (a read issued in
the cycle of a write), which is the one control mutant that the top-level
testbench leaves alive at the grade. The bench takes them with the options
``--grades 125 --multipliers 2 --patch``.

*Transform.* Nine radix-2 decimation-in-frequency stages, s = 0 to 8, with
half span ``h = 256 >> s``. For every pair (i, i + h) with ``i mod 2h < h``
and ``k = i mod h``, with u = z[i], v = z[i + h] and the twiddle
``W = TW[k << s]`` (real part in bits 31 to 16, imaginary part in bits 15 to
0, signed Q1.15, TW[m] = exp(-j*2*pi*m/512)):

- ``z[i] = ((u + v + (1 + j)) >>> 1)``, per part, which never clamps;
- ``dv = u - v`` (17-bit parts), ``p = dv*W`` exactly
  (``pr = dvr*Wr - dvi*Wi``, ``pi = dvr*Wi + dvi*Wr``);
- ``z[i + h] = sat16((pr + 2^15) >>> 16) + j*sat16((pi + 2^15) >>> 16)``.

A clamp sets the sticky flag butterfly_saturation. After stage 8, Z[k] stands
at transform address bitrev9(k).

*Split and accumulate.* For bin k = 0 to 255, with ``Z = Z[k]`` and
``Y = Z[(512 - k) mod 512]``:
``Ar = Zr + Yr``, ``Ai = Zi - Yi``, ``Br = Zi + Yi``, ``Bi = Yr - Zr``
(17 bits, twice the true values). For k = 0 this gives
``Ar = 2*Zr, Br = 2*Zi`` and zero imaginary parts. The four products are
``AA = Ar^2 + Ai^2``, ``BB = Br^2 + Bi^2``, ``RE = Ar*Br + Ai*Bi``,
``IM = Ai*Br - Ar*Bi``, and each accumulator entry k becomes
``sat48(acc + product)``. A clamp sets that memory's sticky flag
(acc_saturation_aa, _bb, _re, _im). When the pass ends, SEGMENT_COUNT
increments.

All products use the engine's TRANSFORM_MULTIPLIERS multipliers of 17 by 17
bits. With 4, a butterfly takes one cycle and a bin two. With 3, a butterfly
uses the three-multiplier product ``k1 = Wr*(dvr + dvi)``,
``k2 = dvr*(Wi - Wr)``, ``k3 = dvi*(Wr + Wi)``, ``pr = k1 - k3``,
``pi = k1 + k2``, which is exact, so the result equals the four-multiplier
one. With 2, a butterfly takes two cycles and a bin four. The results are the
same for every setting.

Butterfly pipeline. Cycle R below is the cycle in which the address unit
presents a butterfly's two operand addresses to the bank read ports, and the
write-back is the cycle in which both bank write ports are enabled. The
write-back must come at most 8 cycles after R. With 2 multipliers the
imaginary half enters the multipliers one cycle after the real half, with x
held and y swapped, so it ends one cycle later and the real part waits in
real_held. The 3 multiplier build keeps the 115 MHz pipeline in both grades.

The 125 MHz grade (SPEED_GRADE = 125) keeps the cycle count and moves work
towards the earlier, shorter cycles. In R + 2 each nibble of u is compared
with the same nibble of v (less than, equal), and the results are registered
beside u_read and v_read. R + 3 forms the borrow into each nibble of
``dv = u - v`` from them, so it holds a 5-bit subtraction and the operand
select. The compare stays within a nibble because the words reach R + 2
through the read_swap mux, whose select arrives late. In each
product cycle the low 16 bits of each pair of products are added and
registered with their carry beside the products, so the product sum in the
cycle after is a 20-bit addition of the upper parts. The negate of the
second product, which the low addition needs, is decoded from the stage tags
a cycle ahead and registered. The split's bin registers take a second 20-bit
sum of the same parts with the registered low bits, so their cycle does not
change and no 36-bit addition stands before the long wire to the bins. That
sum takes its carry from a register of its own, which carries the keep
attribute, so that synthesis cannot merge the two additions and the wire to
the split does not load the clamp's adder. The clamp leaves the cycle of the
sum wherever a cycle is free: the real half with 2 multipliers, and both
halves with 4, which then use the eighth cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - 115 MHz, 2 multipliers
     - 115 MHz, 4 multipliers
     - 125 MHz, 2 multipliers
     - 125 MHz, 4 multipliers
   * - R
     - read addresses at both A ports
     - same
     - same
     - same
   * - R + 1
     - macro read, data registered at the macro pins
     - same
     - same
     - same
   * - R + 2
     - read_swap routes the words to u_read and v_read
     - same
     - as at 115 MHz, and nibble compares of u and v registered
     - as at 115 MHz, and nibble compares of u and v registered
   * - R + 3
     - ``dv = u - v``, operand select, x and y of the real half
     - ``dv``, operand select, x and y
     - nibble borrows and ``dv``, operand select (split slot selects from
       registers), x and y of the real half
     - nibble borrows and ``dv``, operand select (split slot selects from
       registers), x and y
   * - R + 4
     - partial products (real), x and y of the imaginary half
     - partial products
     - same as 115 MHz
     - same as 115 MHz
   * - R + 5
     - partial sum with rounding half (real), partial products
       (imaginary)
     - partial sums with rounding half (product)
     - as at 115 MHz, and the low 16 bits of the real pair with their
       carry
     - as at 115 MHz, and the low 16 bits of each pair with their carry
   * - R + 6
     - real sum, round and clamp (real_held); partial sum (imaginary)
     - product sums, round and clamp, write data registered
     - upper 20 bits of the real sum into real_held, unclamped; partial
       sum, low 16 bits and carry (imaginary)
     - upper 20 bits of both sums registered, unclamped
   * - R + 7
     - imaginary sum, round and clamp, write data registered
     - write-back
     - upper 20 bits of the imaginary sum, round and clamp, real clamp
       from real_held, write data registered
     - round and clamp, write data registered
   * - R + 8
     - write-back
     -
     - write-back
     - write-back

At 125 MHz the split registers Y[k] before it forms Ar, Ai, Br and Bi, so the
bank select drives only registers there, and its products, read_request and
bin_valid come one cycle later than at 115 MHz (the distance from read_request
to bin_valid stays 2 cycles). split_select then leads split_valid by one
cycle. The butterfly registers its split slot selects from it, one copy for
each operand group (x and y of each multiplier with 4 multipliers, x0, y0, x1
and y1 with 2). Each copy, and each of the split's own four select registers
and the register beside them that delays Y, carries the keep attribute,
because synthesis merges registers with equal inputs, and a merged select
would again drive every operand group from one place.

Pass timing, 4 multipliers: load about 520 cycles (up to 780 while the
segment writer takes the buffer's port), transform 9 x (256 + 9), split and
accumulate about 520, about 3,700 cycles in all. With 2 multipliers the
transform takes 9 x (512 + 9) and the split about 1,030, about 6,500 in all.
Both fit in the 16,384-cycle segment period. At 125 MHz the load and the
split each take one cycle more, and with 4 multipliers each transform stage drains one cycle
later, which adds 9 cycles to the transform. If a segment becomes ready while
a pass is running, it is dropped and engine_overrun is set.

*Accumulator schedule.* The four accumulators are single-port memories that
share one address. Bin j is read once and written once per pass, and the
write of an earlier bin must never fall in the cycle of a read, because the
write has priority on the port and the read would be lost. The read is issued
with one product slot of the bin (AA and BB at 4 multipliers, RE at 2 or 3),
and its data stands in the read register two cycles later. The write follows
the read by the distance D, which is 3 cycles in the 115 MHz design. In the
125 MHz grade (SPEED_GRADE = 125) the spectrum_accumulate parameter
SUM_STAGES = 2 adds two register stages and D becomes 5.

.. list-table:: Accumulator stages, in cycles after the read
   :header-rows: 1

   * - cycle
     - 115 MHz design
     - 125 MHz grade
   * - 0
     - read, address on the port
     - read, address on the port
   * - 2
     - add of the 48-bit entry and the 35-bit product, clamp, into the write
       data
     - low 24 bits added, carry kept
   * - 3
     - write, saturation pulse
     - high 25 bits added with the carry
   * - 4
     -
     - clamp and flag into the write data
   * - 5
     -
     - write, saturation pulse

The slots below count the cycles of bin j from its first product slot, with
the reads and writes of neighbouring bins that fall in them.

.. list-table:: Accumulator port, TRANSFORM_MULTIPLIERS = 4 (two cycles a bin)
   :header-rows: 1

   * - slot
     - products
     - 115 MHz design, D = 3
     - 125 MHz grade, D = 5
   * - 0
     - AA, BB
     - read bin j
     - read bin j
   * - 1
     - RE, IM
     - write bin j - 1
     - write bin j - 2

.. list-table:: Accumulator port, TRANSFORM_MULTIPLIERS = 2 or 3 (four cycles a bin)
   :header-rows: 1

   * - slot
     - products
     - 115 MHz design, D = 3
     - 125 MHz grade, D = 5
   * - 0
     - AA
     - idle
     - idle
   * - 1
     - BB
     - write bin j - 1
     - idle
   * - 2
     - RE
     - read bin j
     - read bin j
   * - 3
     - IM
     - idle
     - write bin j - 1

Reads repeat every 2 or every 4 cycles, so a distance collides when it is a
multiple of the bin period. At 4 multipliers every even D collides, and at 2
or 3 multipliers every multiple of 4 does. One added stage (D = 4) would
therefore put each write on the next read at both settings, and the stages
are added in pairs. The two stages end the grade's split 2 cycles later,
and the registered Y one more (the unit bench measures 525 and 1,037 cycles
against 522 and 1,034). The last write
of a pass still comes with pass_done, so a bus read of an accumulator, which
is refused until then, never meets a write either.

Run control. arm starts a run if the tables are valid (see `Resets`_);
otherwise arm_refused is set and nothing starts. stop ends the run after the
pass in progress. clear zeroes the four accumulators (256 cycles) and
SEGMENT_COUNT; it is accepted only while the engine is stopped, else it sets
arm_refused. A source switch ends the run: the pass in progress completes and
is counted, no new pass starts, and run_ended_by_switch is set. A drop of the
converged flag does not end the run; the writer only restarts its count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - user
     - access
   * - u_segment_ram
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - segment writer, loader
     - one write per 64 cycles, 512 reads per pass, the writer wins a tie
       and the loader waits a cycle. At 125 MHz no read directly follows
       another (see `Spectrum engine`_)
   * - u_bank0_ram, u_bank1_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - loader, butterfly, split
     - port A reads, port B writes; address a lies in bank ``^a`` (parity of
       its nine bits) at entry ``a[8:1]``
   * - u_twiddle_ram
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - butterfly
     - one read per butterfly, issued a cycle ahead; APB access while
       stopped
   * - u_window_ram
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - loader
     - one read per sample; APB access while stopped
   * - u_acc_aa_ram, u_acc_bb_ram, u_acc_re_ram, u_acc_im_ram
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - accumulation
     - read and write on alternate cycles; APB read while stopped

The two operands of a butterfly differ in one address bit, so they lie in
different banks, and each cycle makes one read on each A port and one write
on each B port. A butterfly writes back at most 8 cycles after its operand
read, registered read data included, and a stage starts reading only after
the last write of the stage before.

Each macro sits behind a wrapper (sram_sp, sram_dp) that ties the BIST inputs
off and the bit masks to ones, ties A_DLY and B_DLY to 1, and registers the
read data in the first flop after DOUT. Read data is therefore available two
cycles after the address. At the slow corner the clock-to-output of the
512x32 macro is 6.4 ns and of the 256-word macros 5.3 ns, so no logic stands
between DOUT and its register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - clk_syn
     - south pin, front-end synthesizer
     - 8.696 ns
     - core in mode syn
   * - clk_ref
     - south pin, instrument reference
     - 10.0 ns
     - core in mode ref
   * - pclk
     - south pin
     - 20.0 ns
     - register file
   * - scan_clk
     - south pin
     - 40.0 ns
     - every scanned flop in mode shift

The sign-off modes are syn (the mux held on clk_syn by case analysis), ref
(held on clk_ref) and shift (test_mode and scan_en high). clk_syn and clk_ref
are defined in both functional modes, because each clocks its own side of the
mux. No clock is divided: the lower rates use enables.

Glitch-free mux
~~~~~~~~~~~~~~~

Each source has an enable synchronizer of two flops clocked on that source's
falling edge. The syn side samples
``source_select & ~ref_enable & ~ref_meta`` and the ref side
``~source_select & ~syn_enable & ~syn_meta``, so one enable falls before the
other rises and every output pulse is whole. Watching the other side's first
flop as well keeps both enables from rising when the select
reverses within a switch. A running source is only left once the core has
raised its handover hold (core_held), so the core's output flops are quiet
before the clock pauses, and the residual hold outlasts core_held by two
cycles so that a receiver still on the departing clock never takes a word
twice. The mux output is
``(clk_syn & syn_enable) | (clk_ref & ref_enable)``. A test mux after it
passes scan_clk to the core tree when test_mode is high, and a second test
mux does the same for pclk. source_select is a level straight from
CLOCK.source_select (reset by presetn to clk_ref). rst_n clears both enables
asynchronously, so a mux left on a stopped source restarts on the selected
one. These four flops stay out of the scan chains, because scanning them
would let shift mode glitch the functional clocks, and they are the only
unscanned flops.

Clock switching
~~~~~~~~~~~~~~~

The running source is the mux's own state: syn_enable synchronized into the
core clock. It is reported in STATUS and drives the outputs adc_clock_select
and res_clock_select, high while the core runs on clk_syn. The ADC neighbor
launches its samples on the clock that adc_clock_select names, and the
residual receiver captures on the clock that res_clock_select names.

A handover is in progress from the cycle in which the select and the running
source differ until 16 core cycles after they agree again. During it, ADC
capture holds zero, res_valid stays low, and the front ends and the phase
path restart when it ends, using the NCO words of the new source. The host
must switch to clk_ref before the synthesizer stops, because the mux can only
leave a source that is running. A switch clears the converged flag, discards
the segment in progress (the writer's count restarts), and ends an armed run
with run_ended_by_switch.

The restart at the end of a handover is fixed in time against the port
adc_clock_select. The selects can change twice in one handover. When CLOCK
is written back after the mux has moved, the core runs a few cycles on the
new source and returns, and adc_clock_select and res_clock_select change a
second time, at the third edge of the source that it returns to after the
mux passes it again. ADC capture is held and res_valid stays low throughout.
Let E0 be the rising edge of the core clock at which adc_clock_select last
changes in the handover. restart is high in the 4 core cycles that follow
edges E0 + 16 to E0 + 19, and the ADC sample registered at edge E0 + 21 is
the first sample of the new stream (sample 0), which meets NCO phase 0. Every
later edge registers the next sample. The testbench relies on this to align
its stimulus with the reference model.

The residual resumes once the loop converges again, and the host clears and
re-arms the spectra. The loop must converge within 512 decimated samples of
the restart, and the reset values of DRIFT (k1 = 4, k2 = 10) and ALIGN_STEP
(ks_mu = 4, ks_g = 8) are chosen to meet this without programming. In the
switch simulation the loop converges within 252 samples with them and within
243 with the workload's settings (ALIGN_STEP = 0x0905). The drift removal
stays critically damped and settles four times faster than with k1 = 6 and
k2 = 14, which took 700 to 1,040 samples. At the workload's fluctuation level
(about 0.04 rad rms) the LMS steps give a loop gain per sample of about 0.03
for the delay and 0.04 for the gain, far from instability.

Because the LMS steps are not normalized, the time to converge grows as the
fluctuation power falls. In the reference model the reset values reconverge
within 512 samples from half to four times the workload's phase deviation.
They miss it at 0.4 times, and on clk_ref at 5 times, so a host whose level
lies outside that range must program ALIGN_STEP for it. The faster drift
removal also raises its natural frequency from about 2 kHz to about 9 kHz on
clk_syn, and fluctuation well below it is taken out with the drift.

Clock gating
~~~~~~~~~~~~

Under the root of the core tree stand five architectural clock gates
(sg13g2_slgcp_1 behind the wrapper clock_gate, test enable on scan_en):

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enabled while
   * - u_gate_front_a
     - ADC capture A, NCO A, mixer A, CIC A
     - CONTROL.run
   * - u_gate_front_b
     - ADC capture B, NCO B, mixer B, CIC B
     - CONTROL.run
   * - u_gate_phase
     - vectoring CORDIC, unwrap, decimators, drift removal, alignment,
       residual, segment writer
     - CONTROL.run
   * - u_gate_engine
     - spectrum engine, segment, bank, twiddle and window memories
     - CONTROL.run, a pass, or an APB memory access
   * - u_gate_accumulate
     - accumulator memories and their read-modify-write registers
     - the accumulate phase, a clear, or an APB accumulator access

The mux, the root, these gates, the register file's core side, the crossings
and the reset synchronizers run whenever a clock runs. With CONTROL.run low
nothing else toggles, so ADC traffic goes no further than the pins.

Resets
------

rst_n resets the core and the mux side of each source. It is asserted
asynchronously and released through a two-flop synchronizer in clk_syn,
clk_ref and the core clock. Into pclk it is synchronized in both directions,
asserting as well as releasing through two pclk flops, and the pclk end of
every crossing is cleared synchronously from that copy, so rst_n never clears
a pclk flop that the running register file reads.

presetn resets the register file alone, asynchronously asserted and released
through two pclk flops. The core keeps running on the values it holds.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - rst_n alone
     - data path, engine, sticky flags, counts, core copies of the fields,
       the core end of both crossings, the pclk end of both crossings (through
       the pclk copy), the mux enables
     - register fields, clock select; SRAM contents become undefined
   * - presetn alone
     - register fields (to their reset values, CLOCK.source_select to clk_ref), the
       pclk end of both crossings, the pclk status copies
     - core state; the core gets the reset field values when the register
       file sends them again
   * - both
     - everything above
     -

After either reset ends, the register file sends every core-bound field
again before it accepts a strobe, so the core's copy always equals the
register. After rst_n the window and twiddle memories are undefined:
STATUS.tables_valid is low and arm is refused (arm_refused) until entry 255
of both tables has been written and a clear has completed since rst_n, in
any order. The host loads the tables in ascending order.

Minimum lengths. rst_n must be held for at least 4 cycles of the slowest
running clock among clk_syn, clk_ref and pclk, 80 ns at the specified
rates, which covers the two-flop release synchronizers and the pclk
assertion synchronizer. presetn must be held for 2 pclk cycles (40 ns).

While the core is in reset, every APB access that needs the core
(CONTROL strobes, FLAGS clears and memory accesses) ends at once with
PSLVERR. Field writes are accepted into the register and sent when the core
leaves reset.

Register file and crossings
---------------------------

The register file holds every field in pclk. Each field has bus-side access
(rw, r, w) and logic-side access as in the register-map conventions of the
XML2VHDL register map document (Implementation section); a bus write to a
field with a strobe gives a one-cycle strobe in the logic's clock. The
register description is kept as ``doc/canakkale_pns_registers.xml`` and
matches :doc:`interface`.

Field crossing. Core-bound fields (NCO words, DRIFT, ALIGN_STEP, ALIGN_CONV,
ALIGN_INIT, SEGMENT, CONTROL.run) and the strobes (CONTROL arm, stop, clear,
restart and the FLAGS clear mask) travel as one bundle through a request and
acknowledge handshake (cdc_bundle). The bundle is loaded into a pclk register
without reset, only while the crossing is idle, so no reset changes data
under a capture. A write to a core-bound field while the bundle is in flight
waits with PREADY low until it is idle. The core captures the whole bundle,
updates its copies and pulses the strobes for one core cycle.

Memory crossing. An APB access to a memory (0x0400 and up) travels through a
second handshake (cdc_access) with address, write data and direction, and
the read data returns with the acknowledge. It gets PSLVERR at once while the
core is in reset, while the crossing is still busy from an access that timed
out, while the engine is armed or busy, or for an unmapped address. If the
acknowledge does not return within 64 pclk cycles the access ends with
PSLVERR. The pclk end then raises a cancel that clears the request
synchronizer in the core asynchronously, and nothing else, so a timed-out
access whose request has not yet reached the engine is never carried out.
The release of the cancel needs no synchronizer, because the request stays
low from the cancel until after it. In the core one register (mem_request)
takes the request, and the pending flag follows it a cycle later, so a
cancel close to a core edge gives a whole access or none. An access that
engine_memory_access has taken runs to its end when the core clock returns,
and its acknowledge and read data are dropped. presetn raises the same
cancel. The
time-out can only end that way if the selected source stops. The crossing
answers PSLVERR at once until the core has confirmed the cancel or rst_n has
cleared both ends.

A memory access starts only while the field crossing is idle and no send
after a reset is due. Every earlier field write and strobe has then been
captured by the core before the access reaches it, at every clock setting
and also when a source switch pauses the core clock. The 64 pclk cycles
count from the first access cycle, over the wait for the field crossing and
the access itself.

Status returns through two-flop synchronizers. SEGMENT_COUNT, OVR_COUNT and
ALIGN_STATE return as a snapshot through a third handshake that runs
continuously.

Unit interfaces
---------------

Every unit has ``clk`` (its gated clock) and ``rst_n`` (the core reset,
asserted asynchronously and released synchronously), unless noted.
``restart`` returns a unit's state to its after-reset value in every cycle in
which it is high, except the segment writer's write pointer; core_control
holds it high for 4 core cycles after a CONTROL.restart strobe, a rise of
CONTROL.run and the end of a clock handover, with the unit's clock gate
open. Sample-rate signals use ``_valid`` pulses of one cycle. Outputs hold
their last value between valid pulses. Widths are in brackets; all sample
values are signed.

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - outputs
   * - adc_capture
     - restart, hold, data_in[14], ovr_in
     - sample_valid, sample[14], ovr_pulse
   * - nco
     - restart, step (adc_capture's sample_valid), word[32]
     - angle[20] (phase[31:12] before this cycle's step)
   * - cordic_rotate
     - restart, in_valid, sample[14], angle[20]
     - out_valid, i_out[16], q_out[16], at a fixed latency
   * - cic_decimator
     - restart, in_valid, data_in[16]
     - out_valid, data_out[24]
   * - cordic_vector
     - restart, in_valid, i_a[24], q_a[24], i_b[24], q_b[24] (both pairs in one cycle)
     - valid_a, phase_a[24], valid_b, phase_b[24] (B one cycle after A)
   * - phase_unwrap
     - restart, in_valid, phase[24]
     - out_valid, unwrapped[32]
   * - phase_decimator
     - restart, in_valid, unwrapped[32]
     - out_valid, phase_out[32]
   * - drift_remover
     - restart, in_valid, phase_in[32], phase_shift[4], freq_shift[5]
     - out_valid, fluctuation[24]
   * - align_loop
     - restart, in_valid (channel B's drift_remover out_valid; channel A's
       output is steady then), a_in[24], b_in[24], mu_shift[6],
       gain_shift[6], enter_shift[5], exit_shift[5], hold_count[8],
       init_mu[16], init_gain[16]
     - out_valid (not for the first three samples), converged, residual[32],
       a_out[24] (a2), b_aligned[27] (yb), mu[16], gain[16]
   * - residual_out
     - in_valid, converged, residual[32], hold
     - res_data[32], res_valid
   * - segment_writer
     - restart, in_valid, converged, a_in[24], b_in[26], shift[5]
     - seg_write, seg_write_addr[9], seg_write_data[32], segment_ready,
       segment_base[9], saturation_pulse
   * - spectrum_engine
     - see below
     - see below
   * - sram_sp
     - clk, en, we, addr, wdata (parameters WORDS, BITS)
     - rdata, registered, two cycles after the address
   * - sram_dp
     - clk, rd_en, rd_addr[8], wr_en, wr_addr[8], wr_data[32]
     - rd_data[32], registered
   * - core_control
     - core clock; bundle, access and snapshot crossings (core ends);
       running_syn; unit status and flag pulses
     - field copies, strobes, restart, hold, gate enables, NCO words of the
       running source, sticky flags, counts
   * - apb_regfile
     - pclk; APB3 slave; crossings (pclk ends); status synchronizers
     - register fields, source_select
   * - clock_control
     - clk_syn, clk_ref, pclk, scan_clk, test_mode, scan_en, source_select,
       rst_syn_n, rst_ref_n, gate enables
     - clk_core, clk_apb, clk_front_a, clk_front_b, clk_phase, clk_engine,
       clk_accumulate, syn_enable
   * - reset_control
     - rst_n, presetn, clk_syn, clk_ref, clk_core, clk_apb, test_mode
     - rst_syn_n, rst_ref_n, rst_core_n, rst_core_apb_n (rst_n synchronized
       into pclk both ways), rst_apb_n

spectrum_engine runs on clk_engine, and its accumulation registers on
clk_accumulate. Its ports:

.. list-table::
   :header-rows: 1

   * - group
     - ports
   * - control strobes
     - arm, stop, clear, switch_pulse
   * - segment writer
     - segment_ready, segment_base[9], seg_write, seg_write_addr[9],
       seg_write_data[32]
   * - APB memory access
     - mem_request (pulse), mem_write, mem_addr[12] (paddr[13:2]),
       mem_wdata[32]; mem_done (pulse), mem_error, mem_rdata[32]
   * - status
     - armed, busy, tables_valid, engine_active, accumulate_active,
       count_pulse, butterfly_saturation_pulse, acc_saturation_pulse[4],
       overrun_pulse, ended_by_switch_pulse, refused_pulse
   * - memories
     - seg_en, seg_we, seg_addr[9], seg_wdata[32], seg_rdata[32];
       bank0_rd_en, bank0_rd_addr[8], bank0_rd_data[32], bank0_wr_en,
       bank0_wr_addr[8], bank0_wr_data[32] and the same for bank1;
       twiddle_en, twiddle_we, twiddle_addr[8], twiddle_wdata[32],
       twiddle_rdata[32]; window_en, window_we, window_addr[8],
       window_wdata[16], window_rdata[16]; acc_en[4], acc_we[4],
       acc_addr[8], acc_wdata_aa[48] to acc_wdata_im[48], acc_rdata_aa[48]
       to acc_rdata_im[48] (index 0 to 3 is aa, bb, re, im)

mem_error is given for an access while armed or busy, a write to an
accumulator, and an address outside the memory windows. tables_valid falls
at rst_n and rises once window entry 255 and twiddle entry 255 have been
written and a clear has completed, each since rst_n and in any order. The
nine memories are instantiated in the top, through the wrappers, as
u_segment_ram, u_bank0_ram, u_bank1_ram, u_twiddle_ram, u_window_ram,
u_acc_aa_ram, u_acc_bb_ram, u_acc_re_ram and u_acc_im_ram.

In scan mode (test_mode high) every reset synchronizer output is taken from
its raw reset input, so the resets are controllable from the pins.

Floorplan
---------

The die is a 3:2 rectangle at 53% starting utilization, counted as standard
cell area after scan replacement plus macro area, over the core area. The
nine macros hold 633,267 um2. Data flows west to east.

::

   north  [acc_aa R0 ][acc_bb R0 ]
          accumulation channel (adders, RMW registers)           [regfile ]
          [acc_re MX ][acc_im MX ]                               [APB     ]
   west   front end A      phase path        [bank0 R0 ]         [residual]  east
   ADC A  (NCO, CORDIC,    (vectoring,       butterfly channel
   ADC B   CIC)            unwrap,           [bank1 MX ]
          front end B      alignment)   loader and segment writer
                    [segment MX]  clock  [twiddle MX][window MX]
   south            scan ports, clock pins in the gap

The two front ends fill the west third, A north and B south, next to their
ADC pins. bank0 (R0) and bank1 (MX) face each other across the butterfly
channel. The segment, twiddle and window memories stand along the south edge
facing north into the loader band. The four accumulators line the north edge
in two facing rows around the accumulation channel. The register file, the
APB pins and the residual output registers take the east strip. Macros keep
halos of 20 um or more.

The grid uses Metal1 rails, Metal5 straps (which also cross the macros'
Metal4 supply pins) and TopMetal1 straps, with the block's supply pins on
TopMetal1. Nothing is drawn on TopMetal2. Signals use Metal1 to Metal5.

RTL freeze
----------

The RTL is frozen from the first routed run (run 010). Later RTL changes need
a reason from a report, a review or a failing test. The figures below are
from that run's synthesis and floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells at synthesis
     - 71,317 (9,230 registers)
   * - standard-cell area at synthesis
     - 1,059,610 um2
   * - standard-cell area after scan replacement
     - 1,145,070 um2
   * - macro area (nine SRAMs)
     - 633,268 um2
   * - core outline at 53% utilization
     - 2,249.28 x 1,489.32 um
   * - die outline
     - 2,280.00 x 1,519.56 um

Release 1.3 changes align_loop, apb_regfile, cdc_access, segment_writer and
the top (design review, PR-1 to PR-4 and PR-7 to PR-9). ``rtl/`` keeps the
RTL of releases 1.1 and 1.2, so that make rebuilds their databases, and the
changes are a patch in ``eco/`` that make applies to a copy, from which each
configuration is laid out anew on the same outline and pins. This document
describes release 1.3.

125 MHz speed grade
-------------------

The 125 MHz grade is a second configuration of the same block, for a front
end whose synthesizer runs clk_syn at 125 MHz (8.000 ns). It has the same
RTL top, ports, nine SRAMs, die outline and pins as the 115 MHz design, so it
drops into the same place on the chip. clk_ref, pclk, scan_clk, the modes and
every other limit stay as they are. Setup uncertainty on clk_syn is 0.24 ns
(3% of the period), and the port budgets keep their values in ns.

The grade is selected by the top's parameter SPEED_GRADE, which is 125 where
the define CANAKKALE_PNS_125 is set and 115 otherwise. Each unit below takes
its own parameter from it. With SPEED_GRADE at 115 every unit is the released
one, and the 115 MHz configuration synthesizes to release 1.1's netlist byte
for byte.

.. list-table::
   :header-rows: 1

   * - unit
     - parameter
     - change at 125 MHz
     - section
   * - engine_loader
     - TWO_CYCLE_READ
     - the segment buffer is read at most every other cycle and its read
       register is used two cycles after the read (a two-cycle path)
     - `Spectrum engine`_
   * - butterfly, spectrum_split
     - SPEED_GRADE
     - slot selects registered once for each operand group, the split's Y
       word registered before its sums, the subtraction and the product sums
       re-balanced, write-back still within 8 cycles
     - `Spectrum engine`_
   * - spectrum_accumulate
     - SUM_STAGES = 2
     - the 48-bit saturating add in three stages, write five cycles after
       the read
     - `Spectrum engine`_
   * - align_loop, align_multiplier
     - MULTIPLY_PIPELINE, PIPELINED
     - operand select and multiplier pipelined within the 64-cycle sample
       period, out_valid 48 cycles after in_valid instead of 33
     - `Alignment loop`_

The constraints of the grade are generated from the 115 MHz constraints with
clk_syn's period and uncertainty replaced, and the grade's own exceptions (the
segment buffer's two-cycle read) appended. The grade keeps release 1.1's
outline (die 2,280.00 x 1,519.56 um, core 2,249.28 x 1,489.32 um) and its
floorplan, grid and clock-tree structure, so its utilization is reported on
that outline rather than set to 53%. Item 9's bound on the RTL and the
zero-delay netlist is half the grade's clk_syn period, 4.000 ns, and with
delays a pulse around a switch is compared with the same source's steady
pulses, as for the 115 MHz design.
