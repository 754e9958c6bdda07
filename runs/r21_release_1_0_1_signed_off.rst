=================================================================
r21: release 1.0.1 signed off from a clean checkout of its views
=================================================================

r21 is ``make signoff NUM_CORES=8`` in a fresh clone of commit f4e9378, the first commit whose ``views/`` hold
release 1.0.1's views (committed from r20 in 64ef3ea). build/ was linked to an empty folder and HOME was empty.
The run started at 23:20:20 and was not stopped. It ran on the machine of r20 (15 cores at 2.6 GHz), with nothing
else beside it until its sign-off command had ended.

The flow and the ECO
====================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Peak memory
   * - synthesis
     - 23:25:28
     - 5 min 8 s
     - 1.0 GB
   * - floorplan
     - 23:27:12
     - 1 min 44 s
     - 0.9 GB
   * - placement, with the register port, scan stitching and port buffers
     - 23:41:57
     - 14 min 45 s
     - 1.8 GB
   * - clock tree, leaf span copies and the tree reports
     - 23:53:39
     - 11 min 42 s
     - 2.9 GB
   * - global route and its repair
     - 00:11:13
     - 17 min 34 s
     - 4.2 GB
   * - detailed route
     - 02:22:22
     - 2 h 11 min 7 s
     - 37.5 GB
   * - fill, report and GDS of the flow
     - 02:29:14
     - 6 min 52 s
     - 4.6 GB
   * - ECO, both rounds, report and GDS
     - 02:50:32
     - 21 min 18 s
     - 4.6 GB

Every database from synthesis to the clock tree equals r20's byte for byte. The global route's database has the
size of r20's within 16 bytes and differs from it in content, as r17's and r18's did (listed in the README). The
detailed route repeated r19's and r20's pass for pass::

   Number of violations = 37355, 5053, 3662, 166, 7, 5, 5, 0
   Total wire length = 662173 um

Its database has r20's size and differs from it in 46 bytes. The ECO measured what r20's did and changed
nothing::

   ECO: furthest port register 43.9 ps from the mean of all registers
   ECO: 0 instances added or changed
   ECO: 0 nets changed

The views that ``make views`` built (02:57) equal the committed ones byte for byte: both Liberty views, the LEF,
the pin order and the scan chain description.

Sign-off
========

The sign-off run inside ``make signoff`` (02:57 to 03:32) passed every item::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   ...
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dasyure_eq: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure in its report equals r20's, apart from the RTL simulation's run time: setup +18.5 ps at SS, hold
+12.4 ps at FF, port skew 54.4 ps (worst corner, FF) against 58.8, clock pin slew 51.4 ps at TT, 43.79 mW,
662,173.6 um of wire, 122,504 placed cells, 1,193 crossings, VSS drop 1.10% at the integration notes' phase.

The release run on r21's build at the same commit (``signoff run signoff/dasyure_eq.toml --release --out
build/signoff_release -j 6``, 03:32 to 04:15, beside the rest of ``make signoff``) passed too::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dasyure_eq: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0.1 is therefore commit f4e9378. Release 1.0's records (r17, r18) stand as they were.

Own checks, IR at both phases, power table and models
=====================================================

Every own check passed on the ECO's database, with r20's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - r21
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

The swapped-phase run (``signoff/dasyure_eq_swapped.toml --only power,ir``) and the power table gave r20's drops::

   phase,rail,supply_v,worst_drop_mv,worst_drop_pct,limit_pct,status,worst_at,x_um,y_um,supply_points
   standard,VDD,0.7,4.77,0.68114,2,pass,clkbuf_0_u_burst_ctrl/ctrl_clk_regs,35.154,20.25,54
   standard,VSS,0.7,7.72,1.1023,2,pass,clkbuf_0_u_burst_ctrl/ctrl_clk,57.132,17.28,30
   swapped,VDD,0.7,8.34,1.1911,2,pass,clkbuf_0_u_burst_ctrl/ctrl_clk_regs,35.154,20.25,30
   swapped,VSS,0.7,5.98,0.85486,2,pass,sram_clock_u_window0_buffer,20.412,42.66,54

The models' accuracy (``make views-accuracy``) repeated r20's margins, with the ``clk`` insertion midpoint of the
models 25.0 ps (SS) and 27.4 ps (FF) above the flat block's mean, as the integration notes give.

``make signoff`` ended at 04:34:19 with exit status 0, after 5 h 14 min: flow 3 h 9 min (its detailed route 2 h 11
min, at 37.5 GB, the run's peak), ECO 21 min, views 7 min, sign-off command 35 min, swapped-phase power and IR,
own checks, power table and the models' accuracy 1 h 2 min, with the release run beside them from 03:32.

The unit picture drawn from r21's final database (``scripts/flow/pictures.tcl`` with UNITS=1) is byte for byte
the PNG drawn from r20's, so the picture in the README and in r20's record stands for r21 too:

.. image:: img/r20_units_final.png
   :width: 720
   :alt: r20's final database, cells coloured by unit; r21's draws the same file

What r21 does not show
======================

r21 repeats r20 exactly, so it says nothing about two routes that differ. That comparison (``make
route-repeat``, the same global route routed with another router seed) needs the machine's memory to itself for
the two hours of its detailed route, and was not run in this record.
