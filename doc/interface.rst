=====================================
Dasyure-EQ interface
=====================================

Dasyure-EQ has three interfaces: the sample input from the receive front end, the LLR output to the channel
decoder, and the register port to the modem controller. Samples and LLRs run on ``clk``. The register port runs on
``clk_reg``, which is asynchronous to ``clk``. Every output is driven straight from a flop, and no input reaches an
output without a flop between them.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 850 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 200 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a symbol transfer is offered
   * - ``smp_ready``
     - out
     - 1
     - clk
     - the block takes the offered transfer
   * - ``smp_data``
     - in
     - 48
     - clk
     - phase 0 I [11:0], Q [23:12]; phase 1 I [35:24], Q [47:36], signed
   * - ``smp_tag``
     - in
     - 3
     - clk
     - burst tag, read on the first transfer of a burst; bit 0 selects the context
   * - ``llr_valid``
     - out
     - 1
     - clk
     - an LLR beat is offered
   * - ``llr_ready``
     - in
     - 1
     - clk
     - the decoder takes the beat
   * - ``llr_data``
     - out
     - 96
     - clk
     - 16 LLRs of 6 bits, earliest symbol in [5:0]
   * - ``llr_tag``
     - out
     - 3
     - clk
     - the tag of the burst
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - access request (four-phase)
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - scan chain outputs

That is 258 signal pins. All of them sit on the south edge, in the order of the flow's pin order file.

Sample input
============

A transfer happens in a ``clk`` cycle where ``smp_valid`` and ``smp_ready`` are both high. One transfer is one
symbol, and a burst is 148 transfers in symbol order. ``smp_data`` and ``smp_tag`` must be stable while
``smp_valid`` is high, and ``smp_valid`` must stay high until the transfer happens.

``smp_ready`` is a flop. Inside a burst it is high. At a burst boundary the context of the next burst is not known
until its first transfer arrives, so ``smp_ready`` is high there exactly in a cycle after one in which the enable
bit was set and both contexts had a free buffer. A source must therefore expect ``smp_ready`` to drop between bursts
whenever either context's buffers are busy. The first transfer of a burst allocates the lowest-numbered free buffer
of the context that ``smp_tag[0]`` names, and copies the context's configuration into the burst's record.

Clearing the enable bit lets the burst in progress finish, then holds ``smp_ready`` low at the next boundary.

LLR output
==========

A beat moves in a ``clk`` cycle where ``llr_valid`` and ``llr_ready`` are both high. Once ``llr_valid`` is high it
stays high, and ``llr_data`` and ``llr_tag`` hold, until the beat moves. Each burst leaves as eight beats in data
order, and bursts leave in the order their first transfers arrived. The decoder may hold ``llr_ready`` low for any
time. The filter then stops, and the engine stops after it finishes the burst it is training, so no LLR is lost.

A beat's LLRs follow *Dasyure-EQ specification*, section Arithmetic. A beat never mixes two bursts.

Register port
=============

An access is a four-phase handshake on ``clk_reg``:

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` no later than the ``clk_reg`` cycle in which it
   raises ``reg_req``, and holds them until ``reg_ack`` rises.
2. The block performs the access on ``clk`` and raises ``reg_ack``. After a read, ``reg_rdata`` is valid in the
   same ``clk_reg`` cycle and holds while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may be raised in the cycle after that.

At the clock frequencies of the Ports table, ``reg_ack`` rises at most 5 ``clk_reg`` cycles after ``reg_req`` rises,
and falls at most 5 after ``reg_req`` falls, while the compute reset is released. *Dasyure-EQ specification*,
section Clocks and resets, derives this bound. A write takes effect in the ``clk`` cycle in which it is performed
(``TRIPS`` two cycles later, see below), before ``reg_ack`` rises. A read returns the register as it was in the
``clk`` cycle in which it is performed, and that value holds until ``reg_req`` falls.

Registers
---------

Addresses are register indices. Reads of unlisted addresses return 0, and writes to them or to read-only registers
are ignored. Reset values apply after a compute reset.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4451_0001
     - block identity
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] enable: the intake may start bursts
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [2:0], [6:4], [10:8], [14:12] state of buffers 0 to 3; [16] engine busy, high while a buffer is training
       or trained (state 3 or 4); [17] filter busy, high while a buffer is filtering (state 5); [18], [19]
       state-valid flag of contexts 0 and 1; [20] enable
   * - 0x03
     - ``PARAM``
     - RO
     - LANES, U
     - [4:0] LANES; [15:8] U, the update budget in cycles
   * - 0x04
     - ``CODE0``
     - RW
     - 0
     - [25:0] training code of context 0, bit q for midamble symbol q
   * - 0x05
     - ``CFG0``
     - RW
     - 0x000F_1006
     - [3:0] m; [15:8] LLR scale; [20:16] initial P exponent PE; [24] carry
   * - 0x06
     - ``CODE1``
     - RW
     - 0
     - as ``CODE0``, context 1
   * - 0x07
     - ``CFG1``
     - RW
     - 0x000F_1006
     - as ``CFG0``, context 1
   * - 0x08
     - ``UPDATE_MAX``
     - RO
     - 0
     - [15:0] longest update since the compute reset, in ``clk`` cycles from the first phase A read to the last
       P row write, both counted
   * - 0x09
     - ``BURST_LAST``
     - RO
     - 0
     - [23:0] ``clk`` cycles from the acceptance of the last burst's last sample to the acceptance of its last
       LLR beat (the difference of the two cycles, modulo 2^24)
   * - 0x0A
     - ``BURST_COUNT``
     - RO
     - 0
     - [31:0] bursts whose last LLR beat was accepted since the compute reset, wrapping
   * - 0x0B
     - ``TRIPS``
     - RW
     - 0
     - [7:0] tripped bursts of context 0, [15:8] of context 1, each saturating at 255 (release 1.1 only)

A write of m outside 4 to 8 stores the nearest bound, and a read returns the stored value. Unused bits read as 0.
Buffer state codes are those of *Dasyure-EQ specification*, section Burst control.

``TRIPS`` exists from release 1.1, and in releases 1.0 and 1.0.1 index 0x0B reads 0 like any unlisted address. A
context's count goes up by one for every burst of that context that trips the carried-state guard, erased or not,
two ``clk`` cycles after the burst's training ends. It holds at 255. A write loads both counts from bits 15:0, so
software can clear them and a testbench can preload a count near saturation. The write is taken in the cycle in
which it is performed and loads the counts two ``clk`` cycles later, so a write and a trip still meet as the table
below gives, and the next access always reads the loaded value. The compute reset clears both counts, and
``STATUS`` is the same in every release. The guard itself is described in *Dasyure-EQ specification*, section
Carried-state guard.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a ``CODEc`` or ``CFGc`` write and the first transfer of a context-c burst in the same ``clk`` cycle
     - the burst takes the old value; a source that needs the new one waits for ``reg_ack``
   * - a ``CODEc`` or ``CFGc`` write while a burst of context c is filling, ready, training or filtering
     - that burst keeps the value copied at its first transfer
   * - a ``CTRL`` write clearing enable inside a burst
     - the burst finishes; ``smp_ready`` stays low at the next boundary
   * - a ``STATUS`` or counter read while the value changes
     - the read returns the value of the ``clk`` cycle in which it is performed
   * - a burst of context c and a burst of the other context
     - trained and sent in the order their first transfers arrived
   * - the last LLR beat of a context-c buffer and a first transfer of a context-c burst in the same or the next
       ``clk`` cycle
     - the burst takes the context's other buffer. If that buffer is busy too, ``smp_ready`` is low in both
       cycles, and the first transfer can be taken from the third cycle after the beat, into the freed buffer
   * - both buffers of context c busy and a context-c burst offered
     - ``smp_ready`` stays low at the boundary until a buffer is free in both contexts
   * - a ``TRIPS`` write and the end of a tripped burst's training in the same ``clk`` cycle
     - the written value is loaded and that trip is not counted

Resets
======

Each reset is asynchronous at its pin and reaches the logic through a synchronizer and two further flops, so it
acts within three edges of its clock and ends four edges after the pin rises. A pulse of at least 1 ns is always
taken. Both clocks must run during and after a reset.

Compute reset alone
-------------------

``rst_n`` resets every burst in flight, including one whose LLR beats were partly sent, the configuration
registers (back to their reset values, enable cleared), both state-valid flags and the performance counters.
While it acts, ``smp_ready`` and ``llr_valid`` are low. A register access that arrives while the compute reset
acts is held pending and performed once it ends. A write performed before the reset is acknowledged as usual and
then lost with the rest of the configuration.

After the reset ends, ``smp_ready`` stays low until software has restored the configuration and set the enable
bit, so a sample source must restart at a burst boundary. In the first ``clk`` cycle after the reset ends the block
takes no sample and offers no LLR, and a pending register access starts.

Register reset alone
--------------------

``rst_reg_n`` resets the ``clk_reg`` half of the register port and, through the handshake reset, its ``clk``
half. ``reg_ack`` is low while it acts. An access in progress is abandoned, and a write that was already performed
stays. The compute side and its bursts, configuration and counters are not touched. A request that is high when
the reset ends, including in its first ``clk_reg`` cycle, is performed once and acknowledged. It is performed as a
new access, with the fields on the pins when the request is registered after the reset, so a master that keeps
``reg_req`` high across the reset holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid until that ``reg_ack``
rises.

Integration notes
=================

- The sample source must restart at a burst boundary after a compute reset, and must not expect a partly sent
  burst to be finished.
- The channel decoder must drop a burst whose LLR beats stop at a compute reset. Beats of later bursts carry
  their own tags.
- From release 1.1 the channel decoder receives a burst erased by the carried-state guard as eight ordinary beats
  whose LLRs are all 0.
- The register master resets together with ``rst_reg_n``, or waits for ``reg_ack`` to be low before its first
  request.
