=====================================
Release 1.1 trip counts and crossings
=====================================

Release 1.1's first RTL patch loaded the trip counts from the register port's write data, and opened their clock
gate, on a decode of ``write``, ``addr`` and ``wdata``. Those are ``clk_reg`` flops that load the pins on every
``clk_reg`` edge between accesses, so the decode settled while ``clk`` went on clocking the counts. In RTL
simulation the AND with ``access`` removes the fields, but nothing keeps the synthesized decode free of hazards,
and a hazard at a count edge would load a byte of write data or clip the gated clock. The crossings check had
passed it, because the ``qualified`` entry named only its sources, and so covered any register that read them.

Fix
===

- The ``TRIPS`` write flag and 16 data bits are now taken behind ``u_cg_config``, whose enable is the access flop,
  as every other configuration register is. The access, the load and the trip event are registered on ``clk``,
  so ``u_cg_trips`` takes one flop ORed with the compute reset. A write and a trip both reach the counts two
  cycles late, so a write still wins over a trip of its own cycle (interface, section Registers).
- The ``qualified`` entry of the sign-off configuration now names its endpoints and gates, and release 1.1's
  configuration patch adds the two new endpoints ``u_regs.trips_write`` and ``u_regs.trips_data``.

What ran
========

Each netlist is the floorplan database of the flow (scan flops, no chain stitched), since release 1.1 has no
layout yet. The check is ``signoff run signoff/dasyure_eq.toml --only crossings`` from the root of each copy.

.. list-table::
   :header-rows: 1

   * - Design
     - Configuration
     - Verdict
     - Crossings
   * - release 1.0.1 (r20's floorplan, RTL of 268fb12)
     - the new entry (0dab2fa)
     - PASS, 9 of 9 items
     - 1,193
   * - release 1.1 with the first trip counts (patch of 268fb12)
     - the new entry, without release 1.1's endpoints
     - FAIL, 169 unlisted crossings in each mode
     - 1,362
   * - release 1.1 with the mend (patch of 0dab2fa)
     - the new entry with release 1.1's endpoints
     - PASS, 9 of 9 items
     - 1,362

``make eco-crossings`` at 0dab2fa, which synthesizes and floorplans the patched copy in a folder of its own and
runs the check from the copy's root, gave the third row's verdict again: ``PASS  crossings    9 of 9 items
passed, 50 s``.

The failing run names the cause::

   fail unlisted/func: 169 crossings with no [[crossing]] entry: u_reg_port.addr[7] (clk_reg) to
     u_regs.u_cg_trips.u_icg.ENA (clk), u_reg_port.wdata[15] (clk_reg) to u_regs.trips[1][7] (clk),
     u_reg_port.write (clk_reg) to u_regs.u_cg_trips.u_icg.ENA (clk).

A probe ran the first trip counts with ``u_regs.trips`` and the trips gate's latch added to the entry's endpoints
and ``gated_by`` left at the configuration and read-hold gates. It passed, so the check takes ``gated_by`` as the
gates that may qualify a crossing and does not hold the endpoints to them. The entry protects the register port
through its endpoint list alone, and the README lists that.

The patched copy with the mend was also run through ``--only design,bench,coverage,mutants`` at ``-j 4``: design
14 of 14, bench 16 of 16 items, coverage 3 of 3, mutants 2 of 2 items. The mutant draw left survivor 108,
``u_regs.access_done`` stuck at 1 in the load of the counts, besides the release 1.0 survivors 23 and 96.

What did not run
================

- No simulation can show the hazard, so none was tried. The crossings check is the test that fails before the
  mend.
- The crossings check on a release 1.1 layout, equivalence, gate-level simulation and timing of the new flops
  wait for the layout ECO. The edit that ``eco/layout/patch_netlist.py`` derives from the mended patch's
  synthesis adds 562 cells with 44 new endpoints, against 519 cells and 20 endpoints before the mend.
