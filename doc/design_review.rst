=====================================
Dasyure-EQ design review
=====================================

The plan was reviewed before any design work, with only the requirements and the plan in hand, by working
concrete cases through it. A second reading of the plan later added four cases (R1 to R4). Each row gives the
failing case, its severity, the fix now in *Dasyure-EQ specification*, and the bench run or flow run that must
show the fix holds. Bench runs are named by their ``+test`` argument.

Cases that were worked through without a fault: the pin count (258), the update budget (56 cycles at 16 lanes,
88 at 8), the burst budget (about 142 U + 500 against 142 U + 800), P SRAM port use per update (reads of one bank
and writes of the other, never both in one cycle on one SRAM), window SRAM sharing in single-context, alternating
and mixed streams, long LLR backpressure, back-to-back register requests, the lockup latch polarity, and the idle
and quarter-load power estimates.

Ordinary operation
==================

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1. Two context-0 bursts back to back with an LLR scale write during the first one's training: the second
       burst copied the new scale while the filter still needed the old one.
     - medium
     - The filter job carries its own demapper factor, formed at the end of training.
     - ``config``
   * - O2. A status read while a burst completes: the ``clk_reg`` side captured live ``clk`` registers several
       cycles after the acknowledge rose.
     - medium
     - A 32-bit read-hold register on ``clk``, loaded when the acknowledge level rises and held until the request
       falls, is the crossing's source.
     - ``handshake``, ``workload``; the sign-off crossings check
   * - O3. The platform's window SRAM model ORs a write into the old word, so the third burst of a context read
       wrong samples. The P SRAM model is an empty stub, and both drive X when not enabled.
     - medium
     - The project's own overwrite models, named as the macros' models for sign-off, and readers register SRAM
       data in the cycle after a read.
     - ``workload``, ``contexts`` (at least three bursts per context)
   * - O4. Context 0 full, context 1 empty, next burst unknown: a registered ``smp_ready`` either accepted a first
       transfer with no buffer or broke the handshake rule.
     - medium
     - At a burst boundary ``smp_ready`` is high only while both contexts have a free buffer.
     - ``contexts``
   * - O5. From idle, the first sample arrives in the cycle ``smp_valid`` rises, which no flop knew a cycle
       before, so a gated capture register would miss it. The LLR output register is the same.
     - medium
     - The intake capture register and the LLR output register are not gated.
     - ``idle`` (a burst after a long idle); the gating-share script

Limits, errors and mode changes
===============================

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1. A read of A, then ``rst_n`` while the acknowledge level was high: the ``clk`` side redid the read and
       the master took A's data for its next read of B.
     - high
     - The ``clk`` half of the handshake resets only with the register port, and performs an access only while
       the compute reset is released.
     - ``reset_compute`` (pulses of one and of many ``clk_reg`` periods in mid-access)
   * - L2. Carry set after power-up, or after a reset during update 71, started from unwritten or half-updated P.
     - high
     - A per-context state-valid flag, cleared by the compute reset and when a burst starts training, set by its
       last update. Carry applies only while it is set.
     - ``reset_compute``, ``carry``
   * - L3. A compute reset after 70 of 148 transfers: the source went on with transfer 71, taken as the first of
       a new burst, and every later burst was shifted.
     - high
     - After a compute reset ``smp_ready`` stays low until the enable bit is set again, the source restarts at a
       burst boundary, and a partly sent burst is discarded. The interface document states this for both
       neighbors.
     - ``reset_compute``
   * - L4. A 0.5 ns ``rst_n`` pulse: registers behind two levels of gating got their first clock only after the
       synchronized reset ended.
     - medium
     - Every gate enable is ORed with its domain's synchronous reset, so every gate opens during reset.
     - ``reset_compute`` (one-cycle pulse); the four-state reset simulation

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1. P SRAM, window SRAM and a south strip stacked to 102.8 um against a core height under 100 um at 8
       lanes.
     - medium
     - The window pairs sit in the south corners, flush with the south edge, so each side stacks 88.8 um, and the
       pins sit between them.
     - the first floorplan run and the floorplan check in CI
   * - B2. The band between the P SRAMs holds about 6,800 um2, while 16 realistic lanes take about 5,000 um2, so
       the band would be over 70% dense before growth, with about 900 bus bits across the central adder tree.
     - medium
     - Cell area comes from the synthesized netlist, the lane array extends south as far as it needs at no more
       than 60% local density after growth, and the adder tree is spread along the array.
     - the first placement run, with its density and congestion maps

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. With m = 4 and carry set, the antisymmetric part of P grows by 16/15 an update, because P(i, j) and
       P(j, i) round under different row exponents and the subtracted term is symmetric. Over a carried stream it
       overtakes the symmetric part, and a model with the same arithmetic diverges identically, so a bit-exact
       comparison alone cannot show it.
     - high
     - Phase C builds every lower element from the old upper element M(j, i), aligned to row i, so no asymmetry
       carries from one update to the next.
     - the model self-check (long carried runs at m = 4 against double precision), ``carry``
   * - R2. A write performed, the request still high, and a ``rst_reg_n`` pulse shorter than one ``clk_reg``
       period: the ``clk`` half was released while the ``clk_reg`` request flop still held the old request, and a
       second, unrequested write followed.
     - high
     - The handshake reset is the register reset itself, passed through a synchronizer on ``clk``, so it is
       released only after the request flop has been cleared.
     - ``reset_reg`` (pulses under one ``clk_reg`` period with the request high)
   * - R3. The reset synchronizer's output falls asynchronously, so a reset edge just before a ``clk`` edge could
       let the acknowledge flop and the read-hold load disagree, or go metastable.
     - medium
     - Each synchronizer's output passes through two plain flops of its clock, and only that output resets
       logic, decides handshakes or opens gates.
     - the sign-off crossings check (reset scheme), ``reset_compute``
   * - R4. A burst waiting in the ready state while software wrote the next burst's training code: the
       configuration was copied when training started, so the waiting burst trained on the wrong code.
     - medium
     - The configuration is copied into the buffer's record when the burst's first transfer is accepted.
     - ``config``

Release 1.1: carried-state guard
================================

The guard's plan was read against release 1.0's specification and RTL, and five cases failed. The review also
worked through these cases without a fault: two contexts interleaved while a filter job is handed over during
the next training, carry toggled between bursts, a trip in the first update and on a fresh burst, resets of
either domain in mid-burst, scan shift and the gated share, the denominator tap as a registered sum ahead of the
floor, the update and burst budgets, the free register index, and new cells placed without moving old ones.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1. In update 141 row 15 is written in the last step of the update, and V was set on that same edge, a
       cycle before a diagonal tap could register the row's sign. A carried burst whose only negative diagonal
       was row 15 of its last update was erased yet left V set, so the next burst carried the failed P.
     - high
     - V is set only once the trip flag has settled after the last row write, and only if the burst did not
       trip.
     - the release 1.1 bench, run ``carry`` (task ``guard_fresh``): a fresh burst built to trip on row 15 of
       update 141, followed by a burst of the context with carry set that is checked against the model as a
       fresh start
   * - G2. The ECO's edit routed with every old wire kept would repeat the out-of-memory failure of release
       1.0's closure (killed at 44 GB), and a goal on rerouted nets set from the size of the change would fail
       on the first run.
     - high
     - The edit is routed as the timing rounds are, from the global route's guides with the signal wires
       cleared, and rerouted nets get no goal. Cells added and cells moved keep theirs.
     - the ECO's run record, with the router's peak memory and the figures of the frozen-database check
   * - G3. With the new flops stitched only into the 899-flop chains, 18 flops would bring them to 902 against
       900.
     - medium
     - n new flops are spread so that every chain holds the floor or ceiling of (10,794 + n)/12, inside the
       chains, and in chain 11 ahead of the lockup latch.
     - the scan shift check and the chain description, both on the ECO's database
   * - G4. The model acceptance could not fail: its margin was to be set after the measurement, and erasures
       were only counted, so a guard that erased most carried bursts at 25 dB would pass.
     - medium
     - The bounds are fixed in the specification ahead of the run: no trip at 20 dB or below, at most two more
       hard-decision errors than an unguarded fresh start in a burst that is not erased, and at most 5% erased
       at every point from 25 to 40 dB.
     - the model self-check of the patched copy (m = 4, 6 and 8, 20 to 40 dB, 300 bursts a point), which was
       also run with a limit that trips at 20 dB, with every trip erased and with the erasure removed, and
       failed each time
   * - G5. Saturation of the trip count needs 255 trips of one context, far more than a bench run reaches, so
       mutants of the saturation would survive.
     - medium
     - The count register is writable, and a write loads both counts.
     - the release 1.1 bench, run ``carry`` (task ``guard_streams``): both counts written to 254, read 255
       after one trip of each context and still 255 after a second, then cleared by a write
