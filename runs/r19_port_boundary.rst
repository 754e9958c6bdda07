=====================================================================
r19: release 1.0.1, the port boundary, from a clean checkout (partial)
=====================================================================

r19 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 4a8d311, with build/ linked to an empty folder,
started at 21:00:59. It is the first build of the release 1.0.1 flow. This record covers the flow up to the
end of the detailed route, where the run stood when the record was written; the rest of the run, its views
and its sign-off verdict are not in it yet.

Commit 4a8d311 changes the flow against release 1.0 in these places, and nothing in the RTL, the constraints or
the sign-off limits:

- every signal port except ``clk`` and ``clk_reg`` gets one BUFx4f buffer in the lowest free row site under its
  pin, fixed, with the buffer and the port net kept out of repair (``flow/place/port_buffers.tcl``), so that
  hold buffers and fanout trees go behind it and the port's pin capacitance is the buffer's input and a short
  wire;
- the register port's capture and launch flops, with the repeaters between them and their buffers, are moved
  to their pins after global placement and before scan stitching (``flow/place/register_port.tcl``);
- the leaf span step after the clock tree now takes any buffer that drives register clock pins, not only the
  tree builder's ``clkbuf_*`` leaves, and copies far loads in groups (``flow/cts/after_tree.tcl``);
- ``make signoff`` also runs the power and IR checks with the top's bumps at the other phase
  (``signoff/dasyure_eq_swapped.toml``), and the layout picture can colour the units.

The machine
===========

The machine of this session runs its 15 cores at 2.0 GHz. Synthesis, which repeats release 1.0's netlist, took
9 min 2 s against r18's 4 min 28 s, so every stage time below is about twice r18's for the same work.

The flow so far
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 9 min 36 s
     - 1.0 GB
   * - floorplan
     - 3 min 21 s
     - 1.3 GB
   * - placement, with the register port, scan stitching and port buffers
     - 24 min 55 s
     - 2.3 GB
   * - clock tree, leaf span copies and the tree reports
     - 18 min 50 s and the reports
     - 2.9 GB
   * - global route and its repair
     - 28 min 3 s
     - 4.2 GB
   * - detailed route
     - 3 h 44 min 40 s
     - 37.6 GB

The placement log gives the boundary::

   Register port: 68 flops and their repeaters moved to their pins, 1 pins with no single flop (reg_req)
   Port buffers: 250 fixed at their pins, 6 inputs without a load (reg_wdata[26] reg_wdata[27] reg_wdata[28] reg_wdata[29] reg_wdata[30] reg_wdata[31])

``reg_req`` reaches its synchronizer through logic, so it has no single flop to move. The flow's own checks of
the placed design were not run on r19's database. They passed on a CI run of commit 9c0f760, whose flow is
r19's, placed at 4 threads beside r19 (``PASS: floorplan and scan checks``, which now holds the port boundary:
one buffer on each port net, within 2 um of its pin, fixed and kept out of repair). That CI run passed in
1,857 s with the flow at 4 threads and the function checks at 3.

The leaf span step made 12 copies. Two of them split ``wire11432``, the tree builder's repair buffer that in
the first build of this flow drove three SRAM strobe flops of ``u_update_ctrl`` 105 um away at 124 ps::

   Leaf span: 1 of 5 loads of wire11432 moved to leaf_copy_1_buffer
   Leaf span: 2 of 5 loads of wire11432 moved to leaf_copy_2_buffer
   Leaf span: 12 leaf buffer copies

The tree reports, against r17's (release 1.0)::

   Port skew at SS: 42.0 ps (at most 58.8), 237 port registers on clk, mean 466.7 ps, furthest u_intake/position[7]$_SDFF_PP0_/CLK
   Clock pin slew at TT: 10805 pins, 0 over 60 ps

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - r17
     - r19
   * - Port skew at SS, ``clk``
     - 36.0 ps
     - 42.0 ps
   * - Clock pin slew at TT, worst
     - under 60 ps
     - 42.1 ps
   * - Port registers on ``clk``
     - 235
     - 237

The port skew grew by 6 ps, because the register port's flops now sit on the south edge, but stays 16.8 ps
inside the limit. The global route's repair ended with setup WNS +15.0 ps and hold WNS +20.0 ps as its reports
give them (repair margins of 15 and 20 ps), with no overflow on any layer (23.2% of the resources used, 848,920
um of wire).

The detailed route's first pass ended with 37,355 violations (r17 and r18: 37,858), and after 8 passes it had
none, at 662,173 um (r17 and r18: 666,617 um)::

   Number of violations = 37355, 5053, 3662, 166, 7, 5, 5, 0

The route differs from release 1.0's from its first pass on, as it must with the new cells at the ports.

.. image:: img/r19_units_global_route.png
   :width: 720
   :alt: r19 after the global route, cells coloured by unit

The picture shows r19's database after the global route, drawn by ``scripts/flow/pictures.tcl`` with
``UNITS=1``: lanes green, gain and reduction yellow, the rest of the engine cyan, the filter magenta, the intake
red, burst control dark green, the register port, registers and reset synchronizers purple, the clock tree blue.
The lanes fill the north between the P SRAMs, the gain unit sits south of them in the middle, the filter
south-east toward the LLR pins, and the intake and the register port south-west beside the window SRAMs and
their pins.

The ECO stage
=============

The ECO read setup at +18.5 ps and hold at +12.4 ps on its extraction of the routed database. Its clock round
then took one more delay buffer off the port registers' branch::

   Port registers: 234 port registers on clk at 449.1 ps, all registers at 435.5 ps
   Port registers: branch clkbuf_regs_0_clk behind 13 delay buffers of 18.4 ps, 1 taken out, furthest port register then 34.7 ps from the mean
   ECO: 0 instances added or changed
   ECO: 1 nets changed
   ECO: wires of 122583 nets cleared, the block is routed again

In r17 and r18 neither round changed anything. Here the round routes the whole block again, which on this
machine takes as long as the flow's own detailed route (3 h 45 min), and the session could not hold it. The run
was stopped at 02:45 in that route, with every stage up to the flow's final database done and its stamps kept.
``make signoff`` in the same folder starts again at the ECO.

Power and IR drop of the flow's database
========================================

While the machine was free, the sign-off command's power and IR checks were run on r19's flow database (before
the ECO; ``-D variant=base``), at the integration notes' bump phase and at the swapped one::

   signoff run signoff/dasyure_eq.toml --only power,ir -D variant=base
   PASS  power        4 of 4 items passed, 817 s
   PASS  ir           2 of 2 items passed, 1231 s
   ir drop/VDD pass 0.68114 % (at most 2), 4.77 mV at clkbuf_0_u_burst_ctrl/ctrl_clk_regs (35.154, 20.25)
   ir drop/VSS pass 1.1023 % (at most 2), 7.72 mV at clkbuf_0_u_burst_ctrl/ctrl_clk (57.132, 17.28)

Power at typical is 43.79 mW on ``test=workload`` (r18: 43.80 mW). VSS drops 1.10% where r18 read 1.88%. The worst VSS
point is in the same place as in release 1.0, a burst control clock buffer in the south-west window SRAM channel
(x = 57.1 um, y = 17.3 um), but it reads 7.72 mV against 13.1 mV. The cause of the drop was not traced; the
placement in that channel changed with the port buffers and the register port's flops.

With the bumps at the swapped phase (``signoff/dasyure_eq_swapped.toml``, VSS on the first bump and VDD 25 um
further in each direction, so VDD has 30 feed points and VSS 54)::

   signoff run signoff/dasyure_eq_swapped.toml --only power,ir -D variant=base
   PASS  ir           2 of 2 items passed, 1464 s
   drop/VDD pass 1.1911 % (at most 2), 8.34 mV at clkbuf_0_u_burst_ctrl/ctrl_clk_regs (35.154, 20.25)
   drop/VSS pass 0.85486 % (at most 2), 5.98 mV at sram_clock_u_window0_buffer (20.412, 42.66)

.. list-table::
   :header-rows: 1

   * - Static drop, r19 flow database
     - VDD
     - VSS
   * - bumps as the integration notes give them
     - 0.68%
     - 1.10%
   * - bumps at the swapped phase
     - 1.19%
     - 0.85%

Both rails stay within 2% at both phases, so the grid was not changed. ``make signoff`` relies on the second
run's exit status, so a scratch copy of the swapped configuration with one feed point a rail was run the same
way: it ended ``SIGNOFF FAIL`` with exit status 1 (18.6% on each rail, at ``u_window3/u_ram``). These figures are of the database
before the ECO; the ECO's own run repeats them on its database.

The views of the flow's database
================================

The views were also written from the flow's database (before the ECO) into a scratch folder, to see the port
boundary in them. Every input's pin capacitance is now that of its buffer and a short wire, where release 1.0's
followed the route to its hold buffer:

.. list-table::
   :header-rows: 1

   * - SS pin capacitance (fF)
     - release 1.0 (r17)
     - r19, flow database
   * - ``reg_addr[0]`` to ``reg_addr[7]``
     - 0.69 to 1.41
     - 1.05 to 1.12
   * - ``reg_wdata[20]`` to ``reg_wdata[25]``
     - 2.65 to 4.56
     - 1.08 to 1.13
   * - ``smp_data[0]``
     - 0.63
     - 1.09

These are not release 1.0.1's views: those come from the ECO's database.

What is not in this record
==========================

- The ECO's route and timing rounds, the views, the sign-off verdict, the own checks, the power table, IR
  drop on the ECO's database and the models' accuracy of r19.
- The second route of r19's global route at another thread count (``make route-repeat``), which needs the
  machine to itself after r19 ends.
- A clean rebuild at the commit that holds release 1.0.1's views.
