=====================================
Dasyure-EQ specification
=====================================

Dasyure-EQ is the widely-linear RLS burst equalizer of the GSM/EDGE receive path. It takes a burst of
2x-oversampled samples, trains a 16-tap real RLS equalizer on the midamble, continues decision-directed over the
data symbols, filters the burst with the final weights and sends 6-bit LLRs to the channel decoder. It is one flat
ASAP7 hard macro (``dasyure_eq``) with six SRAMs and about 52,000 placed cells, clocked at 850 MHz.

This document is the plan of record. It fixes the units, the arithmetic that the reference model and the RTL must
share bit for bit, the update schedule, clocking and resets, and the floorplan. The ports and registers are in
*Dasyure-EQ interface*, and the review findings in *Dasyure-EQ design review*.

Overview
========

A burst is 148 symbol transfers on the sample port. The burst intake writes each transfer as one 64-bit word into
a window SRAM. Each of the two receive contexts owns two window buffers, so one burst of a context can arrive
while the previous one is trained or filtered. Ready bursts are trained in arrival order, one at a time, and their
LLRs leave in the same order.

Training runs 142 RLS updates on the burst's context state (P, weights). The final weights and a demapper factor
then form a filter job. The filter applies them to the 116 data symbols while the engine trains the next burst.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Burst intake
     - ``intake``, ``window_ram`` x 4
     - sample handshake, buffer allocation, window writes
   * - Regressor and gain unit
     - ``gain``
     - derotation, regressor, Px conversion, denominator, reciprocal, gain, a priori error, weights, error power,
       demapper factor
   * - P update and MAC lanes
     - ``lane`` x LANES, ``reduce``, ``row_norm``, ``p_ram`` x 2
     - P times x, P update, row renormalization
   * - Update sequencer
     - ``update_ctrl``
     - the fixed update schedule, P SRAM addresses, window reads for training
   * - Filter and soft demapper
     - ``filter``
     - final filter, LLRs, LLR output register
   * - Burst and context control
     - ``burst_ctrl``
     - buffer states, training queue, per-context state, status, performance counters
   * - Register port
     - ``reg_port``, ``regs``
     - four-phase handshake across ``clk_reg`` and ``clk``, register file
   * - Multipliers
     - ``multiply``
     - the lane and gain multipliers, each a module of its own so that synthesis times the shorter stages
       around them against their own depth
   * - Wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ICG, two-flop synchronizer, reset synchronizer

The engine (``update_ctrl``, ``gain``, lanes, ``reduce``, ``row_norm``, P SRAMs) sits in ``rls_engine``.

Sizing
------

``LANES`` in ``dasyure_pkg`` sets the size. It is 16 or 8, since 512/LANES must be whole. At L lanes a P row
takes 16/L cycles to issue and one RLS update takes exactly

    U = 512/L + 24 cycles (56 at 16 lanes, 88 at 8).

A burst takes at most 142 U + 800 cycles at 8 lanes (13,296) and at most 8,750 cycles at 16 lanes, the bound that
the requirements set there. At 16 lanes 142 U + 800 would give 8,752, so it is not used as the bound. The estimate
of section Throughput, about 142 U + 500, gives 8,452 at 16 lanes and stays within 8,750. The choice of ``LANES``
follows the first synthesis and is recorded in the run records.

Burst format and data order
===========================

A burst is 148 transfers in symbol order: 3 tail, 58 data, 26 midamble, 58 data, 3 tail. Symbol s (0 to 147)
is stored in window word s. A word holds phase 0 I in bits 11:0, phase 0 Q in 23:12, phase 1 I in 35:24 and
phase 1 Q in 47:36, as received. Bits 63:48 are written as zero.

- Midamble symbols are 61 to 86.
- Data symbols in data order are 3 to 60, then 87 to 144 (116 symbols). Data index q (0 to 115) is symbol
  3 + q for q < 58, and 29 + q otherwise.
- The tag of the first transfer names the burst. Bit 0 selects the context. Tags of later transfers are ignored.

LLR beats
---------

Each burst leaves as eight LLR beats, in data order. Beat b carries LLRs of data indices 16b to 16b + 15, the LLR
of index 16b + k in bits 6k + 5 to 6k. Beat 7 carries indices 112 to 115 in bits 23:0 and zeros above. Every beat
carries the burst's tag.

Arithmetic
==========

Every quantity is a two's complement integer with an implied power-of-two scale. The model and the RTL compute
exactly the integers below. Intermediate widths in the RTL are chosen so that no step overflows before its stated
saturation.

Notation
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Definition
   * - ``rnd(v, s)``
     - for s > 0, v divided by 2^s and rounded to nearest with ties away from zero:
       ``(v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s``. For s <= 0, ``v << -s``.
   * - ``shl(v, k)``
     - ``rnd(v, -k)``: a left shift for k >= 0, a rounded right shift for k < 0
   * - ``sat(v, n)``
     - v clamped to the signed n-bit range
   * - ``usat(v, n)``
     - v clamped to 0 .. 2^n - 1
   * - ``bitlen(v)``
     - bits needed for v without its sign: for v >= 0 the position of the leading one plus one (0 for v = 0),
       for v < 0 ``bitlen(-v - 1)``

Saturating negation gives ``-(-2048) = 2047`` for 12-bit samples. Every sum is exact before its saturation.

Regressor
---------

The regressor of symbol n takes the four words n - 1, n, n + 1 and n + 2 (taps t = 0 to 3). Each word is derotated
by its own symbol index s with r = s mod 4:

.. list-table::
   :header-rows: 1

   * - r
     - derotated (I, Q)
   * - 0
     - (I, Q)
   * - 1
     - (Q, -I)
   * - 2
     - (-I, -Q)
   * - 3
     - (-Q, I)

Negations saturate to 12 bits. Both phases of a word get the same rotation. The real regressor X has 16 elements,
``X[4t + 0]`` phase 0 I, ``X[4t + 1]`` phase 0 Q, ``X[4t + 2]`` phase 1 I and ``X[4t + 3]`` phase 1 Q of tap t.
Its scale is 2^-11.

State of a context
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Format
     - Value
   * - P mantissas M(i, j)
     - 16-bit signed, row i in one SRAM word
     - P(i, j) = M(i, j) 2^(E(i) - 29)
   * - Row exponents E(i)
     - 5-bit unsigned, in flops
     -
   * - Weights W(j)
     - 20-bit signed
     - w(j) = W(j) 2^-15
   * - State-valid flag V
     - 1 bit
     - set when the last update of a burst has written P and W

A fresh start has M(i, i) = 16384, all other M zero, E(i) = PE (the initial P exponent of the burst's
configuration, so P = 2^(PE - 15) I) and W = 0. A burst starts fresh unless its carry bit is set and V is set,
in which case it continues from the context's state.

Training order
--------------

A burst trains with 142 updates u = 0 to 141:

- u = 0 to 25: midamble symbol 61 + u, reference from training code bit u: D = +32768 for a 0, -32768 for a 1.
- u = 26 to 83: symbol 87 + (u - 26), that is 87 to 144.
- u = 84 to 141: symbol 60 - (u - 84), that is 60 down to 3.

Updates 26 to 141 are decision-directed: D = +32768 when the a priori output Y of that update is at least zero,
else -32768. The parameter m of the burst's configuration (4 to 8) sets lambda = 1 - 2^-m.

One update
----------

The update of regressor X reads the context's M, E and W and writes the new ones. The steps are numbered as the
model numbers them.

1. **Phase A, P times x.** For each row i, ``SA(i) = sum_j M(i, j) X(j)`` (exact, at most 30 bits and a sign).

2. **Px conversion.** ``h = bitlen(SA(i)) - 15``, ``pm(i) = sat(rnd(SA(i), h), 16)``,
   ``pe(i) = E(i) - 40 + h``. Then Px(i) = pm(i) 2^pe(i).

3. **Denominator.** A 48-bit accumulator with scale 2^-24 starts at lambda, ``A = 2^24 - 2^(24 - m)``. For
   i = 0 to 15 in order, ``A = sat(A + sat(shl(X(i) pm(i), pe(i) + 13), 48), 48)``. Then, if A < 2^16, A = 2^16.
   The floor keeps the reciprocal bounded when rounding has made x'Px negative.

4. **Reciprocal** of a positive integer v of scale 2^-F (here v = A, F = 24), shared with step 11:

   - ``n = bitlen(v)``; ``a = min(rnd(v, n - 16), 65535)``, so 32768 <= a <= 65535;
   - seed table index ``k = a[14:7]``; ``seed = SEED[k]`` with
     ``SEED[k] = (floor(2^32 / (32832 + 128 k)) + 1) >> 1``, 16-bit unsigned, from 32800 to 65408;
   - one Newton step: ``t = a * seed``; ``u = 2^32 - t``; ``rm = min(rnd(seed * u, 32), 32767)``;
   - ``re = F - 14 - n``. Then 1/v is rm 2^re with 16384 <= rm <= 32767 (16384 only for a = 65535).

   For the denominator, rm and re are r = 1/alpha.

5. **Gain.** ``km(i) = sat(rnd(rm pm(i), 15), 16)``, ``ke(i) = pe(i) + re + 15``. Then k(i) = km(i) 2^ke(i).

6. **A priori output and error.** ``Yacc = sum_j X(j) W(j)`` (exact), ``Y = sat(rnd(Yacc, 11), 20)`` with scale
   2^-15. The reference D follows the training order above. ``Err = sat(D - Y, 20)``.

7. **Weights.** ``W(j) = sat(W(j) + shl(km(j) Err, ke(j)), 20)``, with the shift exact before the saturation.
   An RTL may clamp the increment to 21 bits or more before the sum, which gives the same result.

8. **Error power.** For decision-directed updates only, ``EP = usat(EP + Err^2, 48)`` (scale 2^-30). EP starts
   at zero with each burst, whether or not the burst continues from the context's state.

9. **Phase C, P update.** For each row i, with the old M and E:

   - the old element is taken from the upper triangle for every column:
     ``Pw = M(i, j) 2^8`` for j >= i, and ``Pw = sat(shl(M(j, i), E(j) - E(i) + 8), 40)`` for j < i;
   - ``Q = km(i) pm(j)``; ``Qw = sat(shl(Q, ke(i) + pe(j) - E(i) + 37), 40)``;
   - ``Dw = sat(Pw - Qw, 40)``;
   - division by lambda as (1 + a)(1 + a^2)(1 + a^4) with a = 2^-m:
     ``L1 = sat(Dw + rnd(Dw, m), 40)``, ``L2 = sat(L1 + rnd(L1, 2m), 40)``, ``L = sat(L2 + rnd(L2, 4m), 40)``.

   The row scale in this step is 2^(E(i) - 37), eight guard bits below the stored mantissa.

10. **Row renormalization.** ``b = max_j bitlen(L(i, j))``, ``h = b - 15``, ``E' = E(i) - 8 + h``. If E' < 0
    then h = h - E' and E' = 0. If E' > 31 then h = h - (E' - 31) and E' = 31.
    ``M'(i, j) = sat(rnd(L(i, j), h), 16)``. M' and E' are the new row.

The next update of the context reads M', E' and the new W.

Symmetry of P
-------------

P(i, j) and P(j, i) are rounded under different row exponents, and the subtracted term k(i)Px(j) is symmetric, so
an update computed from each row alone never reduces the antisymmetric part, and the 1/lambda scaling grows it by
up to 2^m/(2^m - 1) an update (about 9,500 times over 142 updates at m = 4). Step 9 therefore builds every lower
element (j < i) from the old upper element M(j, i), aligned to row i. The old lower triangle is never used in
phase C, so each update starts its asymmetry afresh from rounding, and it stays within a few LSBs of the coarser
row. Lane j keeps M(j, i) for i > j from the phase A read of row j.

Carried state at high SNR
-------------------------

With carry set and one channel held over many bursts, P can lose positive definiteness at high SNR. The model
self-check shows it at 30 dB within 40 bursts for m = 4, 6 and 8, and at 25 dB on some channels for m = 6 and 8
over 300 bursts. It holds at 20 dB over 300 bursts, and fresh starts hold up to 40 dB. The likely cause is the
eigenvalue spread of the widely-linear regressor at two samples a symbol, whose noise-only directions grow in P
until 16-bit row mantissas no longer hold the small eigenvalues. The arithmetic above is kept as it is, so model
and RTL agree, and we list this as an open weakness of releases 1.0 and 1.0.1. In those releases software
should set carry only below about 20 dB SNR, the range that the self-check covers.

Release 1.1 removes the restriction. Its carried-state guard (section Carried-state guard) drops the carried
state of a burst whose P shows the failure or its onset, so carry may be set at any SNR. The arithmetic itself
is unchanged.

End of training
---------------

After update 141 the context's V is set, and the burst's filter job is formed:

11. **Demapper factor.** ``EPc = max(EP, 2^20)``. The reciprocal of step 4 with F = 30 gives rmE and reE.
    ``FM = scale rmE`` (23-bit unsigned, scale is the 8-bit field of the burst's configuration), ``FE = reE``.

12. **Filter.** For each data symbol n in data order, with the regressor of step 6's form and the final weights:
    ``Yf = sat(rnd(sum_j X(j) W(j), 11), 20)``, ``LLR = sat(shl(Yf FM, FE - 15), 6)``.

A positive LLR means the symbol +1 (a training code bit of 0).

Carried-state guard (release 1.1)
=================================

Release 1.1 adds a guard to the engine. It watches every update of a burst for signs that P has lost positive
definiteness or is about to, and then keeps the burst's state from being carried into the next burst of its
context. A burst whose P has already failed is also erased. Releases 1.0 and 1.0.1 have no guard, and
everything outside this section holds for all three releases. The arithmetic of section Arithmetic is the same
in all of them, so a burst that does not trip gives bit for bit the LLRs and state of release 1.0.

Detector
--------

The detector has two flags for the burst in training, trip and erase. Both are cleared when a burst starts
training, set by the first update that meets one of their conditions, and then held to the end of the burst. An
erase is always a trip as well.

.. list-table::
   :header-rows: 1

   * - Flag
     - Condition
     - Tap
   * - trip
     - ``A < 2^24 - 2^(24 - m)``, that is x'Px < 0
     - the sum A of step 3 before the floor is applied
   * - trip
     - ``E'(i) >= PE + 16 - floor(3m/2)``
     - the new exponent of each row at its write (step 10)
   * - erase
     - ``A < 0``, that is x'Px below zero by more than lambda
     - the sum A of step 3 before the floor is applied
   * - erase
     - ``M'(i, i) < 0``
     - the new diagonal mantissa of each row at its write (step 10)

The exponent limit is PE + 10, PE + 9, PE + 7, PE + 6 and PE + 4 for m = 4 to 8. A new row exponent never
exceeds 31, so a limit above 31 cannot trip.

The two sign taps see a failure only once it has happened. At high SNR it then spreads through P within the same
burst, which leaves tens of hard-decision errors, so a burst tripped by them must be erased. In exploratory model
runs outside the self-check, with these two taps alone, at m = 4 and 35 dB or more every carried burst after a
fresh one failed in this way, far more erasures than the acceptance allows. The exponent tap sees the onset
instead. In directions that only noise excites, P grows by up to 1/lambda an update, and the failure comes when
those rows have grown so far above the small eigenvalues that 16-bit mantissas no longer hold them. A row
exponent well above PE, the exponent P starts from, shows that growth a burst or more ahead. The limit was set one
step above the largest exponent over PE that the self-check's 20 dB streams reach at each m (given in the table
below), so a burst that reaches it is still sound, leaves its LLRs alone and only drops its state.

P scales with the inverse of the input power, so the limit holds as measured only while PE follows the input
level (two steps for every halving of the level). The self-check runs at an RMS level of a quarter of full scale
with PE = 15. Other levels were not run.

Trip and erasure
----------------

- At the end of training the context's V is set only if the burst did not trip. The trip flag is read after it
  has settled on the last row write of update 141, never on that write itself, so a trip from row 15 of the last
  update also leaves V clear. The next burst of the context then starts fresh whatever its carry bit says.
- An erased burst's filter job takes a demapper factor of zero, so every LLR of the burst is 0 and reaches the
  channel decoder as an erasure. The burst keeps its eight beats, its tag and its place in the output order, and
  its cycle count is that of any other burst.
- A fresh burst can trip as well, and it is handled in the same way.
- Every tripped burst, erased or not, adds one to its context's trip count (register ``TRIPS``, see *Dasyure-EQ
  interface*).

Software may set carry at any SNR. Where the guard trips often, as at m = 4 from 30 dB, carry gains nothing,
because nearly every burst then starts fresh, and software can see this in the trip count. The count does not
tell erased bursts apart, and the decoder sees those as bursts of zero LLRs.

Acceptance on the model
-----------------------

The guard is accepted on the model self-check, which runs m = 4, 6 and 8 at 20, 25, 30, 35 and 40 dB SNR with
carry set, 300 bursts at each point, and trains the same samples from a fresh start without the guard as the
reference. The bounds are fixed and do not move with a run's figures:

- no trip at 20 dB or below;
- every burst that is not erased has at most two more hard-decision errors than the reference burst on the same
  samples;
- at every point from 25 to 40 dB, at most 5% of the carried bursts are erased.

Each point holds one channel (two paths, no interferer) over its 300 bursts, with PE = 15 and an LLR scale of
255. At 20 dB the self-check also trains every burst without the guard from the same state and requires the two
to agree bit for bit. The reference model holds the guard in ``train_burst_guarded``, beside the unchanged
``train_burst`` of release 1.0.

The table gives the figures of the model self-check of the patched copy (``make eco-model``), run on the working
tree on top of commit 0492613. Trips counts every tripped burst, erased the erased ones, continued the bursts
that started from the carried state, extra errors the most hard-decision errors over the reference in a burst
that was not erased, and E over PE the largest new row exponent of the 300 bursts less PE. Every bound holds.

.. list-table:: Guard figures, 300 bursts a point
   :header-rows: 1

   * - m
     - SNR (dB)
     - Trips
     - Erased
     - Continued
     - Extra errors
     - E over PE
     - Limit over PE
   * - 4
     - 20
     - 0
     - 0
     - 299
     - 0
     - 9
     - 10
   * - 4
     - 25
     - 180
     - 0
     - 119
     - 0
     - 11
     - 10
   * - 4
     - 30
     - 300
     - 0
     - 0
     - 0
     - 11
     - 10
   * - 4
     - 35
     - 300
     - 0
     - 0
     - 0
     - 12
     - 10
   * - 4
     - 40
     - 300
     - 0
     - 0
     - 0
     - 12
     - 10
   * - 6
     - 20
     - 0
     - 0
     - 299
     - 0
     - 6
     - 7
   * - 6
     - 25
     - 78
     - 0
     - 221
     - 0
     - 7
     - 7
   * - 6
     - 30
     - 100
     - 0
     - 200
     - 0
     - 8
     - 7
   * - 6
     - 35
     - 100
     - 0
     - 200
     - 0
     - 8
     - 7
   * - 6
     - 40
     - 100
     - 0
     - 200
     - 0
     - 8
     - 7
   * - 8
     - 20
     - 0
     - 0
     - 299
     - 0
     - 3
     - 4
   * - 8
     - 25
     - 42
     - 0
     - 257
     - 0
     - 4
     - 4
   * - 8
     - 30
     - 50
     - 0
     - 250
     - 0
     - 4
     - 4
   * - 8
     - 35
     - 50
     - 0
     - 250
     - 0
     - 4
     - 4
   * - 8
     - 40
     - 50
     - 0
     - 250
     - 0
     - 4
     - 4

At m = 4 from 30 dB every burst trips, so carry is then never used. The limit sits exactly one step above the
20 dB streams at every m, which is a thin margin. It was chosen on this channel set and on three other channel
sets of one, two and three paths in the exploratory runs, and a channel or level outside these may trip at 20 dB.
No burst of these points was erased, so the same run shows erasure in a case of its own. With PE = 22 at m = 4
the exponent limit is 32 and cannot trip, and at 40 dB all 20 bursts of one channel, fresh ones included, failed
and were erased with every LLR 0. That case also shows fresh bursts failing when PE is set far above the input
level.

The RTL and testbench patches of release 1.1 agree with the guarded model on every burst of the twelve bench
runs, where ordinary settings trip as well. The release 1.0 runs ``config``, ``carry`` and ``random`` use PE and
input levels that do not follow each other, so under the guard a carried stream at PE 9 and a level of 0.3
trips on every burst and starts each one fresh, a fresh burst at PE 15 trips in one random stream, and the
``config`` bursts at PE 31 are erased by the sign taps. Software that sets carry must therefore keep PE on the
input level, as above. These points are known to be weak:

- An erase by a negative sum A alone cannot be told apart at the ports, because in 7,200 model bursts every
  update with A < 0 also wrote a negative diagonal. The bench does not show that tap by itself.
- The bench checks the exponent limit at m = 4 and 5 only.
- A ``TRIPS`` write in the same cycle as a trip is specified (see *Dasyure-EQ interface*) but not simulated.
- With the guard, V rises one cycle later than in release 1.0 after a burst that does not trip.

Burst control
=============

Buffer b (0 to 3) is window SRAM b and belongs to context b/2. It moves through these states:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Left when
   * - 0
     - free
     - the first transfer of a burst of its context is accepted and it is the lowest-numbered free buffer of
       that context
   * - 1
     - filling
     - the 148th transfer is accepted
   * - 2
     - ready
     - it is the oldest ready buffer and the engine is idle
   * - 3
     - training
     - update 141 has written its last row and step 11 is done
   * - 4
     - trained
     - the filter takes the job
   * - 5
     - filtering
     - two ``clk`` cycles after its last LLR beat is accepted (free from cycle t + 2 for a beat accepted in
       cycle t)

When its first transfer is accepted, the burst's buffer copies the context's configuration (training code, m,
scale, initial P exponent, carry) into the buffer's record. Training and the demapper use that record, so a
register write changes only bursts whose first transfer is accepted after the write. The filter job carries its
own weights and demapper factor, so the next burst of the context can train while the filter works.

The engine starts a burst only after the filter has taken the previous job, so no buffer is training while another
is trained. The filter takes a job only when its output of the previous job is done.

Update schedule
===============

The update sequencer runs a fixed schedule of exactly U cycles an update. No other unit uses the lanes or the P
SRAMs, so the latency never stretches.

.. list-table:: Update budget (L lanes)
   :header-rows: 1

   * - Step
     - Cycles
   * - Phase A issue, 16 rows
     - 256/L
   * - Phase A drain (SRAM read, multiply, adder tree, Px conversion)
     - 6
   * - Denominator tail
     - 2
   * - Reciprocal (normalize, seed, Newton, first gain)
     - 6
   * - Phase C issue (its SRAM reads start during the reciprocal)
     - 256/L
   * - Phase C drain (multiply, subtract, lambda, leading bit, shift and round, write)
     - 7
   * - Margin
     - 3

The RTL may move cycles between steps as long as every update fits in U. The sequencer reads the four window
words of the next update's regressor during the current update, so updates follow each other without a gap.
The update latency, from the first phase A read to the last P row write, is counted by ``burst_ctrl`` and the
longest since reset is readable as ``UPDATE_MAX``.

P SRAMs
-------

Each context has 16 rows in both P SRAMs, at words 16c to 16c + 15. The bank bit of the context names the SRAM
that holds its current P. Phase A and phase C read that bank, and phase C writes the other, then the bank bit
flips. A fresh start reads no SRAM word: the read data register is loaded with the identity row instead. The
exponents of both banks of both contexts sit in flops beside the lanes.

Window SRAMs
------------

Each window SRAM has one port, used by the intake while its buffer fills, by the update sequencer while it trains
and by the filter while it filters. A buffer is in one state at a time, so no two users meet on one SRAM.

Every reader registers SRAM data in the cycle after the read. The platform's simulation models do not serve (the
window model ORs each write into the old word, the P model is an empty stub, and both drive X when ``ce_in`` is
low), so the project's own models overwrite on a write and hold their output when not read.

Throughput
----------

From idle, a burst's last sample is followed by about 8 cycles of start, 142 U cycles of training, a few cycles of
step 11, about 470 cycles of filtering and the output drain: about 142 U + 500 cycles, against the bound of section
Sizing. Back to back, the interval between last LLR beats is 142 U plus the start and end cycles, since the filter
works during the next training.

Power and clock gating
======================

The block idles for most of each frame, so idle power must stay low.

- Every unit has a coarse clock gate near the root, and registers with an enable sit behind fine gates.
- Every gate enable and every multiplier operand enable comes from a flop, computed one cycle early by the
  schedule, through at most one OR with the domain's synchronous reset. The OR opens every gate during reset, so
  gated registers see the reset however short the pulse.
- The intake's capture register and the LLR output register are not gated, because their transfers cannot be
  known a cycle ahead. Even so, at least 90% of the flops sit behind clock gates.
- Multiplier operand registers load only when their product is used, so multiplier inputs hold still in every
  cycle whose product is discarded (under 2% toggling in such cycles over the sustained workload).
- Datapath registers have no reset.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.176 ns (850 MHz)
     - all datapath and control
   * - ``clk_reg``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - the port side of the register interface

The ``clk_reg`` domain holds only the registered request, write flag, address and write data, the acknowledge
synchronizer, the ``reg_ack`` flop and the read-data flops. The request level crosses into ``clk`` through a
two-flop synchronizer. Address and write data cross as qualified data, held stable by the protocol while the
request is high. Between accesses they change while ``clk`` runs, so on ``clk`` they are read only by registers
behind the configuration gate and the read-hold gate, whose enables are the access flop, and no other gate enable
or register reads them. The sign-off configuration names each of these registers, so a new one that reads the
fields shows as an unlisted crossing. On the ``clk`` side a read loads a 32-bit read-hold register in the cycle that the acknowledge
level rises, and it holds until the request level falls. The acknowledge level crosses back through a two-flop
synchronizer, and the ``clk_reg`` side captures the read-hold register only after it sees that level. The
registers themselves live on ``clk``.

The access time follows from these flops. The ``clk_reg`` edge after ``reg_req`` rises registers the request. On
``clk`` the two synchronizer flops, the access flop and the acknowledge level follow within four ``clk`` periods
(4.70 ns), less than one ``clk_reg`` period. The acknowledge synchronizer therefore takes the level at the next
``clk_reg`` edge, or at the one after when the level changes inside that flop's setup window, and its second flop
and ``reg_ack`` add two edges. ``reg_ack`` rises four or five ``clk_reg`` cycles after ``reg_req``. The fall skips
the access flop and settles within three ``clk`` periods (3.53 ns), well inside one ``clk_reg`` period, so it takes
four cycles. Five cycles each way hold at any phase as long as four ``clk`` periods plus flop delays stay under two
``clk_reg`` periods, which any ``clk_reg`` period above 2.5 ns meets. RTL simulation, which has no flop delays,
gives four cycles each way for ``clk_reg`` periods from 4.9 to 5.1 ns at every phase to ``clk`` in 1 ps steps.

Resets
------

Both resets are active low and asynchronous at the pins. Each goes to a reset synchronizer (``reset_sync``: two
flops with an asynchronous clear, released on the clock), whose output then passes through two plain flops of the
same clock. Only that last output is used, as a synchronous reset, in handshake decisions and in gate enables,
because the synchronizer's output falls asynchronously and must not reach live synchronous logic inside its setup
window. No ASAP7 scan flop has an asynchronous pin, so every other flop resets synchronously.

.. list-table::
   :header-rows: 1

   * - Internal reset
     - Source
     - Resets
   * - compute reset
     - ``rst_n`` on ``clk``
     - all compute logic and the registers
   * - register reset
     - ``rst_reg_n`` on ``clk_reg``
     - the ``clk_reg`` half of the register port
   * - handshake reset
     - the register reset, through a two-flop synchronizer on ``clk``
     - the ``clk`` half of the register handshake

The handshake reset is taken from the register reset itself, not from ``rst_reg_n`` or its synchronizer, so it is
asserted before and released after the registered request on ``clk_reg`` is cleared, whatever the pulse length.
A short ``rst_reg_n`` pulse therefore cannot release the ``clk`` half while the request flop still holds an old
request. Both halves of
the handshake therefore always reset together, and a compute reset never makes an access complete twice. The
handshake performs an access only while the compute reset is released, and otherwise holds it pending.

What a reset of each domain alone does at the ports is given in *Dasyure-EQ interface*.

Scan
====

Flops are swapped for ``SDFH*`` scan flops after floorplan and stitched by location after global placement into 12
chains whose lengths differ by at most one. The ``clk_reg`` flops sit at the end of one chain behind a ``DLLx1``
lockup latch. In shift mode (``scan_en`` = 1) both clocks run at 100 MHz in phase. No chain ends on a
synchronizer's first stage. The reset synchronizer flops and the SRAMs are not scanned. Clock gates take
``scan_en`` as their test enable.

A chain's first and last flops are port registers for sign-off's port skew, so every chain starts and ends on an
ungated flop, whose clock the tree step aligns with the mean arrival. ``scan_en`` reaches about 10,800 pins and
gets its own buffer tree at stitching, built by location with at most 24 loads on a leaf buffer and 12 above.

Floorplan
=========

The outline is a 2:1 rectangle with its long edge south. The core is sized from the synthesized netlist so that
standard-cell area plus macro area (5,921 um2 for the six SRAMs) is 54% of it, and the die adds a small margin.

- P SRAMs in the north-west (mirrored, pins facing east) and north-east (pins facing west) corners, flush with the
  north and side edges.
- The lane array between them in lane order, so each lane reads both SRAM edges over the shortest span, extending
  south as far as it needs at no more than 60% local density after scan, tree and repair growth. The adder tree is
  spread along the array.
- Window SRAMs in two pairs in the south-west (context 0) and south-east (context 1) corners, flush with the south
  and side edges. The two of a pair face a shared channel at least 14 um wide that holds their muxes and hold
  buffers. Each side then stacks one P SRAM over one window SRAM (88.8 um plus halos).
- The gain unit and ``burst_ctrl`` in the centre below the lanes, the filter south of them. The intake under the
  ``smp_`` pins, the register port in the middle and the LLR register under the ``llr_`` pins.
- All 258 signal pins on the south edge on M5, between the window pairs, in the neighbor's port order written in
  the flow's pin order file. Macros block M1 to M4 only.
- The port boundary (release 1.0.1). Every signal port other than ``clk`` and ``clk_reg`` has one buffer of its
  own (``BUFx4f``), fixed in the lowest free row site under its pin, and repair may change neither that buffer nor
  the net between it and the pin. Hold buffers and fanout trees therefore go behind the port buffer. The
  register port's capture and launch flops are moved to their pins before stitching, and the legalizer puts them
  in the rows just north of the buffers. ``reg_wdata[31:26]`` reach nothing and get no buffer, and ``reg_req``
  reaches its flop through a gate, so that flop stays where placement put it. A port's load and drive in the
  hand-off views are then those of one cell and about a micron of wire, and the register port's setup and hold
  values rest on paths a few microns long. In release 1.0 the register port's inputs were left to repair, which
  put hold buffers up to 17 um from the pin, and a rebuild whose route differed by a few microns moved those
  entries of the Liberty views by more than the rebuild tolerance.
- Signals route on M1 to M7. Power is an M8 and M9 mesh over the M1 and M2 rails, joined to them by M7 straps
  every 10 um for each net, which the IR analysis of r09 called for; the block's supply pins are its M9 straps.
  The static IR drop stays within 2% per rail, computed with 2 mW for each P SRAM and 1 mW for each window
  SRAM.
- The clock enters at the south centre. SRAM clock pins are moved off the macro tree onto the register tree.
  After the tree is built, the branch of ungated registers, which holds the port registers, is shortened until
  its furthest port register is nearest the mean arrival of all registers, and a register more than 40 um from
  its leaf buffer gets a copy of that buffer beside it.

RTL freeze
==========

The RTL is frozen as it stands at commit 7051194. Its synthesized netlist (r09) holds
115,050 cells with 14,016.7 um2 of standard cells. With the six SRAMs (5,921.2 um2) at 54% this gives a core
of 272.70 by 135.27 um (36,888 um2, 54.05%) and a die of 274.86 by 137.43 um, 37,774 um2. From here on an RTL
change needs a reason from a report, a review or a failing test, and its run record gives that reason.

Verification
============

The reference model (``model/dasyure_model_pkg.sv``) implements this section's arithmetic and the burst generator.
The top-level bench compares every LLR of every burst with the model and prints ``FIGURE lanes``,
``FIGURE burst_cycles`` (the larger of the two burst measures over the workload run) and ``FIGURE update_cycles``
(read from ``UPDATE_MAX``). The sign-off goals hold these to 142 U + 800 and U.
