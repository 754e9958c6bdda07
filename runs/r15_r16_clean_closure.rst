==========================================================
r15 and r16: make signoff from a clean checkout, with the ECO
==========================================================

r15 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 18c63f5 with build/ linked to an empty folder:
the flow to GDS with r14's fixes, the ECO stage, and the whole sign-off command on the ECO's database. The ECO
changed nothing, but the sign-off command failed LVS on its GDS, and the run was stopped there. The fix went in
as commit d23a3f8, and r16 is ``make signoff`` again in the same clone and build after ``git pull`` to d23a3f8.
Make compares the content of each stage's inputs, so it ran the ECO stage and everything after it again and left
the flow's stages as r15 built them (none of their inputs differ between the two commits).

The flow in r15
===============

Stage times on 8 threads, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 3 min 44 s
     - 1.0 GB
   * - floorplan
     - 1 min 17 s
     - 1.3 GB
   * - placement, scan stitching and the scan enable tree
     - 7 min 43 s
     - 2.2 GB
   * - clock tree
     - 7 min 5 s
     - 2.9 GB
   * - global route and its repair
     - 14 min 7 s
     - 4.1 GB
   * - detailed route
     - 1 h 38 min 49 s
     - 37.6 GB
   * - fill, final report and GDS
     - 5 min 27 s
     - 4.6 GB

The flow's stages up to the global route repeat r14 exactly: the same chain ends, the same 13 leaf copies, the
tree stage's reports and the global route figures are equal::

   Port skew at SS: 36.0 ps (at most 58.8), 235 port registers on clk, mean 478.7 ps
   Clock pin slew at TT: 10805 pins, 0 over 60 ps
   worst slack max 14.50

The detailed route ended with no violation after 8 passes (37,803 violations after the first), 666,622 um of
wire.

The ECO in r15
==============

The ECO reads the routed database, extracts it, reads the committed SDC again and reports before each round::

   ECO before the clock round
   scan enable slew at slow: worst 205.7 ps over 11007 pins
   scan enable slew at typical: worst 156.5 ps over 11007 pins
   scan enable slew at fast: worst 138.7 ps over 11007 pins
   worst slack max 18.8
   worst slack min 10.5
   Port registers: branch clkbuf_regs_0_clk behind 14 delay buffers of 18.2 ps, 0 taken out, furthest port register then 28.2 ps from the mean
   ECO: 0 instances added or changed
   ECO: 0 nets changed

Neither round changed anything, so the block was not routed again. The sign-off command then failed LVS::

   FAIL  lvs          6 of 7 items passed, 322 s
           fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 152.754 12.303 um, ...

Every place named lies on a scan flop whose M2 shape is in the flow's own GDS and not in the ECO's, with the
same instance at the same place in both databases. The ECO had written its database from the session in which
it had extracted. Its DEF held the same routes in another order, with short end segments, and the stream-out
warned 14 times that it joined paths on M2 (``Joining path (or parts of it) because of short-edged begin or end
segments``), a warning that the flow's own stream-out does not give. A round that changes nothing now hands on
its input database unchanged, and a round that changes something writes its database before it extracts again
(d23a3f8).

r16
===

make ran the ECO stage (13:06 to 13:22: clock round 4 min, timing round 7 min, final report and GDS 5 min),
the views (4 min 34 s), the whole sign-off command (20 min 9 s at ``-j 8``) and then the own checks (43 min),
the power table and the models' accuracy (7 min), 1 h 30 min in all for r16. Its largest process took 17.2 GB, and r15's
detailed route 37.6 GB. The ECO again changed nothing and handed on the flow's database, so the ECO's
GDS holds the same shapes as the flow's, and the stream-out gave no warning about joined paths.

The sign-off command's verdict::

   FAIL  clocks       16 of 18 items passed, 826 s
           fail pending/port_skew/*: nothing fails under the pending row dasyure_eq:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row dasyure_eq:clocks:slew/*: remove the row
   FAIL  electrical   13 of 14 items passed, 306 s
           fail pending/slew/*: nothing fails under the pending row dasyure_eq:electrical:slew/*: remove the row
   SIGNOFF FAIL dasyure_eq (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every measured item passed. The only failures are the three rows of ``signoff/pending`` that r12's misses had
needed, which now cover nothing. They were removed (commit 5d24b4f), and ``signoff run --only
clocks,electrical`` on the same build then gave::

   PASS  electrical   13 of 13 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 476 s
   SIGNOFF PARTIAL dasyure_eq (not signed off): 2 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r16
   * - Setup WNS at SS
     - +6.46 ps
     - +18.8 ps
   * - Hold WNS at FF
     - +0.18 ps
     - +10.5 ps (``smp_data[36]``)
   * - Port skew at SS, ``clk``
     - 60.4 ps, 1 of 247 over 58.8
     - 19.3 ps, 0 of 227
   * - Clock pin slew at typical
     - 60.87 ps, 2 pins over 60
     - 44.3 ps
   * - Worst slew at SS
     - 0.331 ns on scan enable pins, 16 over 0.32
     - 0.253 ns (``u_filter/place11710/A``); scan enable 0.206 ns
   * - IR drop VDD, VSS
     - 0.88%, 1.22%
     - 0.67%, 1.88%
   * - DRC, stock-class markers
     - 0 judged, 61,292 in 17 rules
     - 0 judged, 59,572 in 17 rules
   * - Wire length
     - 656,170 um
     - 666,622 um
   * - Placed cells, cell area
     - 122,144, 15,744 um2
     - 122,834, 15,734 um2
   * - Power, workload at typical
     - 43.77 mW
     - 43.80 mW

The scan enable tree gave 205.7 ps at SS, 156.5 ps at typical and 138.7 ps at FF over its 11,007 pins on
the ECO's extraction. VSS drop rose from 1.22% to 1.88%, with its worst point at a clock buffer in the channel
of the south-west window SRAMs (``clkbuf_3_0__f_u_burst_ctrl/ctrl_clk_regs`` at 57.1, 16.2 um), 0.12 points
under the limit. It is the thinnest margin of the block now.

.. image:: img/r16_layout.png
   :width: 600
   :alt: Routed layout of r16

.. image:: img/r16_ir_vss.png
   :width: 400
   :alt: Static drop on VSS, r16

The own checks all passed on the ECO's database: utilization 54.05%, pins in order, 12 chains of 899 and 900
flops that shift, 97.69% of flops gated, SLVT 0.72% of cells, no control output unknown after the resets,
0.00% operand toggles on RTL and netlist, idle 10.80% and quarter load 32.57% of full load at SS (5.47% and
29.18% at typical). The power table and the models' accuracy were then written from the same database.

Not done
========

- A whole ``make signoff`` with the empty pending list has not run, so the block is not signed off.
- r16 reused r15's flow stages in the same build: the ECO stage and what follows ran at d23a3f8, the flow's
  stages at 18c63f5, whose inputs are the same.
- ``runs/signoff.csv`` was renewed by ``signoff run --only
  bench,size,placement,routing,slack,power,sdc,constrained,exceptions,goals,record --record`` on the r16 build,
  not by the whole run.
