=======================================================
r20: release 1.0.1 from a clean checkout, and its views
=======================================================

r20 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 268fb12, with build/ linked to an empty folder and
an empty HOME, started at 16:26:00. Its flow is r19's (commit 4a8d311), the first build of the release 1.0.1
port boundary. The run was stopped once, right after the flow's final database, moved to commit ce8d6f6 and
started again with the same command, so that the ECO ran with the clock round's new threshold. Between the two
commits the flow changed only in ``flow/eco/clock.tcl``, and the stage hashes took the run on from the ECO.

The machine of this session runs its 15 cores at 2.6 GHz. Synthesis took 4 min 18 s (r18: 4 min 28 s, r19 on a
2.0 GHz machine: 9 min 2 s).

The flow and the ECO
====================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Peak memory
   * - synthesis
     - 16:30:35
     - 4 min 35 s
     - 1.0 GB
   * - floorplan
     - 16:32:15
     - 1 min 40 s
     - 1.3 GB
   * - placement, with the register port, scan stitching and port buffers
     - 16:41:39
     - 9 min 24 s
     - 2.3 GB
   * - clock tree, leaf span copies and the tree reports
     - 16:49:45
     - 8 min 6 s
     - 2.9 GB
   * - global route and its repair
     - 17:04:29
     - 14 min 44 s
     - 4.2 GB
   * - detailed route
     - 19:10:27
     - 2 h 5 min 42 s
     - 37.9 GB
   * - fill, report and GDS of the flow
     - 19:17:37
     - 7 min 10 s
     - 4.6 GB
   * - ECO, both rounds, report and GDS
     - 19:41:45
     - 23 min 42 s
     - 4.6 GB

The placement and tree logs repeat r19's line for line: 250 port buffers fixed, 68 register-port flops moved,
12 leaf span copies, port skew 42.0 ps at SS and no clock pin over 60 ps at TT after the tree. The detailed route
repeated r19's on another machine, pass for pass::

   Number of violations = 37355, 5053, 3662, 166, 7, 5, 5, 0
   Total wire length = 662173 um

The databases of r19 were not kept, so only these figures were compared.

The ECO read setup at +18.5 ps and hold at +12.4 ps on its extraction, as r19's did. r19's clock round then took
one delay buffer off the port registers' branch and routed the whole block again, which did not finish in its
session. With the new threshold the round measured the furthest port register and left the branch alone::

   ECO: furthest port register 43.9 ps from the mean of all registers
   ECO: 0 instances added or changed
   ECO: 0 nets changed

The timing round found nothing to repair at its 3 ps margins, so the ECO's database holds the flow's route. The
threshold reads the latest arrival over the corners, which is the slow one. Sign-off measures each corner, and
the FF skew is 54.4 ps against 58.8, 11 ps more than at SS. A threshold for each corner would have taken the
buffer out, as r19's round did, at the cost of a whole route. This margin is listed in the README.

Sign-off
========

The sign-off run inside ``make signoff`` (31 min) passed every item but the views, since the committed views were
still release 1.0's::

   FAIL  rebuilt      2 of 5 items passed, 0 s
           fail views/dasyure_eq_ss.lib: 1 entries differ from build/views/dasyure_eq_ss.lib: (its groups)
           fail views/dasyure_eq_ff.lib: 1 entries differ from build/views/dasyure_eq_ff.lib: (its groups)
           fail views/dasyure_eq_scan.txt: differs from build/views/dasyure_eq_scan.txt
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL dasyure_eq (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The LEF and the pin order equal release 1.0's. Commit 64ef3ea holds r20's views as release 1.0.1's. The release
run on r20's build at commit f251f07 (``signoff run signoff/dasyure_eq.toml --release --out
build/signoff_release -j 8``, 21:45 to 22:20, with CI's run beside it for the last 15 minutes) then passed::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dasyure_eq: 30 passed; not applicable: frozen, antenna, levels, faults

This is a pass on r20's build, whose ``make signoff`` ran before the views were committed. One clean ``make
signoff`` at a commit with these views has not been run yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.0)
     - r20 (release 1.0.1)
   * - Setup WNS at SS
     - +17.1 ps
     - +18.5 ps
   * - Hold WNS at FF
     - +10.7 ps
     - +12.4 ps
   * - Port skew of ``clk`` at SS, TT, FF (at most 58.8 ps)
     - 19.3, n/a, 22.7 ps
     - 42.8, 49.7, 54.4 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 44.3 ps
     - 51.4 ps
   * - Worst slew at SS (at most 320 ps)
     - 253 ps
     - 266 ps
   * - Power at the bench's workload
     - 43.80 mW
     - 43.79 mW
   * - Wire length
     - 666,617 um
     - 662,174 um (662,173.6)
   * - Synthesized cells
     - 115,047
     - 115,047
   * - Placed cells as sign-off counts them
     - 122,834
     - 122,504
   * - Crossings
     - not given
     - 1,193, with the qualified entry's endpoints named

Own checks, power table and models
==================================

Every own check passed on the ECO's database:

.. list-table::
   :header-rows: 1

   * - Check
     - r20
   * - floorplan, pins, port boundary and scan
     - pass
   * - clock-gated flops, SLVT share
     - 97.69%, 0.56%
   * - unknowns after the resets, RTL and synthesized netlist
     - 0 of 833 samples each
   * - discarded products that toggle, RTL and routed netlist
     - 0.00%, 0.00%
   * - scan shift
     - 12 chains of 899 to 900 flops
   * - idle and quarter-load power against full load, SS and typical
     - 10.80% and 32.60%, 5.62% and 29.30%

The models' accuracy against the flat block (``make views-accuracy``) gives the margins of the integration notes.
The ``clk`` insertion midpoint of the models now lies 25.0 ps (SS) and 27.4 ps (FF) above the flat block's mean
(r17: within 5 and 8 ps)::

   clock           model min  model max   midpoint  flat mean    diff  bare mean    diff
   clk                 294.2      471.9      383.1      358.1   +25.0      357.5   +25.6
   clk_reg              95.9      110.6      103.3      105.3    -2.0      105.1    -1.8

``make signoff`` ended at 21:33:55 with exit status 2, from the sign-off verdict alone. From the start, the stop
and the restart included, it took 5 h 8 min: flow 2 h 52 min, ECO 24 min, views 10 min, sign-off command 31 min,
swapped-phase power and IR 10 min, own checks and the power table 51 min, models' accuracy 10 min, with the
route repeat's detailed route beside it from the views on.

IR drop at both bump phases
===========================

``make signoff`` runs the power and IR checks at the integration notes' bump phase and, with
``signoff/dasyure_eq_swapped.toml``, with VDD and VSS bumps swapped. Both rails are within 2% at both phases,
and the grid is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
   * - integration notes' phase (VDD 54 feed points, VSS 30)
     - 0.68%, 4.77 mV at ``clkbuf_0_u_burst_ctrl/ctrl_clk_regs`` (35.2, 20.3)
     - 1.10%, 7.72 mV at ``clkbuf_0_u_burst_ctrl/ctrl_clk`` (57.1, 17.3)
   * - swapped (VDD 30, VSS 54)
     - 1.19%, 8.34 mV at ``clkbuf_0_u_burst_ctrl/ctrl_clk_regs`` (35.2, 20.3)
     - 0.85%, 5.98 mV at ``sram_clock_u_window0_buffer`` (20.4, 42.7)

Release 1.0's VSS drop of 1.88% fell to 1.10% at the same phase.

.. image:: img/r20_units_final.png
   :width: 720
   :alt: r20's final database, cells coloured by unit

r20's final database, drawn by ``scripts/flow/pictures.tcl`` with ``UNITS=1`` (lanes green, gain and reduction
yellow, the rest of the engine cyan, the filter magenta, the intake red, burst control dark green, the register
port, registers and reset synchronizers purple, the clock tree blue).

The second route
================

``make route-repeat`` routed r20's global route again, first at 4 threads beside r20's sign-off run, where the
kernel's memory limit stopped it 22 minutes into its detailed route, then at 6 threads. Its first pass ended with
37,355 violations, exactly the 8-thread count, after 49 min 40 s at 33.7 GB. The router evidently does not
follow the thread count, so that route would have repeated r20's and compared nothing, and it was stopped to free
the machine for the release run. ``make route-repeat`` now routes with another seed of the router's net order
(``OR_SEED`` 7 with ``OR_K`` 1). On the platform's gcd design that gave a first pass of 71 violations against 63
without it, while ``OR_SEED`` alone changed nothing. The comparison of two routes that differ is therefore still
open.

What is not in this record yet
==============================

- The second route with the router's seed, its views and their largest Liberty difference against r20's.
- ``make signoff`` from a clean checkout of a commit with release 1.0.1's views.
