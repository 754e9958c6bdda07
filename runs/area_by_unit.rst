=====================================
Area by unit: frozen netlist and r12
=====================================

The block's cells and area are split here by unit, once for the frozen netlist (``1_synth.odb`` of r12, the
synthesis of RTL 7051194 that r12 took over from r11) and once for r12's routed database (``6_final.odb``).
Synthesis kept the hierarchy in the instance names, so a unit's cells are those whose names start with its
instance path, such as ``u_engine/gen_lane[*].u_lane`` for the lanes. The other rows are taken out first:

- clock gates by their cell (``ICG*``);
- the clock tree by the names ``clkbuf_``, ``clkload``, ``delaybuf_`` and ``sram_clock_``;
- hold buffers by ``hold``, setup and slew repair by ``place``, ``rebuffer``, ``wire``, ``load_slew`` and
  ``clone``, port buffers by ``input`` and ``output``;
- the chain ends by ``scan_in_buffer_``, ``scan_out_buffer_`` and ``scan_lockup_``;
- SRAMs, taps, decap and fill by their master's type.

Area is the cell outline in the LEF. ``scripts/views/area_by_unit.tcl`` wrote the table in one openroad
session of 9 s and 0.8 GB::

   VIEWS=build/h_scan/views VIEWS_ODB=build/flow_r12/results/asap7/dasyure_eq/base/6_final.odb \
     VIEWS_FROZEN_ODB=build/flow_r12/results/asap7/dasyure_eq/base/1_synth.odb \
     openroad -threads 4 -no_init -no_splash -exit scripts/views/area_by_unit.tcl

The session stops when an instance fits no row, when a table does not hold every instance of its database
exactly once, or when the final table without fill and decap differs from the flow's own design area. It was
seen to stop on a copy of the final database with one buffer added under a name that no row knows::

   Error: area_by_unit.tcl, 174 spare_buffer_0 (BUFx2_ASAP7_75t_R) fits no row

On the real databases it printed::

   Frozen netlist: 115053 instances, 19937.833 um2
   Final database: 274328 instances, 35862.181 um2
   Final database: 21772.026 um2 of design area, as the flow reports it

Table
-----

Shares are of the cells and SRAMs, without taps, decap and fill.

.. list-table::
   :header-rows: 1

   * - Row
     - Frozen cells
     - Frozen um2
     - Frozen %
     - r12 cells
     - r12 um2
     - r12 %
   * - lanes
     - 68,582
     - 8,340.6
     - 41.8
     - 63,790
     - 8,413.4
     - 38.8
   * - gain
     - 19,689
     - 2,309.5
     - 11.6
     - 18,182
     - 2,307.4
     - 10.7
   * - reduction
     - 2,161
     - 284.0
     - 1.4
     - 2,127
     - 288.1
     - 1.3
   * - row normalizer
     - 2,391
     - 290.8
     - 1.5
     - 2,165
     - 302.5
     - 1.4
   * - update control
     - 1,399
     - 171.7
     - 0.9
     - 1,293
     - 181.9
     - 0.8
   * - engine, other
     - 875
     - 77.0
     - 0.4
     - 782
     - 69.4
     - 0.3
   * - filter
     - 15,205
     - 1,920.2
     - 9.6
     - 14,443
     - 1,969.6
     - 9.1
   * - intake
     - 663
     - 79.3
     - 0.4
     - 618
     - 86.0
     - 0.4
   * - burst control
     - 1,830
     - 255.3
     - 1.3
     - 1,735
     - 280.0
     - 1.3
   * - window SRAM ports
     - 168
     - 15.2
     - 0.1
     - 220
     - 16.7
     - 0.1
   * - register port
     - 315
     - 48.2
     - 0.2
     - 292
     - 52.4
     - 0.2
   * - registers
     - 758
     - 87.1
     - 0.4
     - 629
     - 81.2
     - 0.4
   * - reset synchronizers
     - 22
     - 4.1
     - < 0.1
     - 28
     - 4.9
     - < 0.1
   * - top level
     - 776
     - 74.7
     - 0.4
     - 578
     - 54.8
     - 0.2
   * - clock gates
     - 213
     - 59.0
     - 0.3
     - 213
     - 59.0
     - 0.3
   * - scan lockup and ports
     - 0
     - 0
     -
     - 25
     - 2.0
     - < 0.1
   * - clock tree
     - 0
     - 0
     -
     - 2,263
     - 466.6
     - 2.1
   * - hold buffers
     - 0
     - 0
     -
     - 8,644
     - 630.2
     - 2.9
   * - setup and slew repair
     - 0
     - 0
     -
     - 3,891
     - 461.0
     - 2.1
   * - port buffers
     - 0
     - 0
     -
     - 226
     - 16.8
     - 0.1
   * - SRAMs
     - 6
     - 5,921.2
     - 29.7
     - 6
     - 5,921.2
     - 27.3
   * - taps
     - 0
     - 0
     -
     - 3,671
     - 107.0
     -
   * - decap
     - 0
     - 0
     -
     - 74,330
     - 12,540.2
     -
   * - fill
     - 0
     - 0
     -
     - 74,177
     - 1,549.9
     -
   * - cells and SRAMs
     - 115,053
     - 19,937.8
     - 100.0
     - 122,150
     - 21,665.0
     - 100.0
   * - all instances
     - 115,053
     - 19,937.8
     -
     - 274,328
     - 35,862.2
     -

The frozen netlist holds 115,053 instances, as counted in r06, and 14,016.7 um2 of standard cells, the area
from which the floorplan sized the core. The r12 rows without decap and fill add up to the flow's final report
(125,821 cells, 21,772 um2 with the taps).

Where the area goes
-------------------

Of r12's 21,665 um2 of cells and SRAMs, four items take 86%:

- the eight lanes, 8,413 um2 (38.8%), about 7,970 cells and 786 flops each;
- the six SRAMs, 5,921 um2 (27.3%);
- the gain unit, 2,307 um2 (10.7%);
- the filter, 1,970 um2 (9.1%).

The eleven other unit rows together take 1,418 um2 (6.5%), the clock gates 59 um2 (0.3%), and the cells
that the flow adds 1,577 um2 (7.3%). The 10,794 scan flops (``SDFHx1``, 0.3645 um2 each) take 3,934 um2, a
quarter of the 15,744 um2 of standard cells, and the lanes hold 6,288 of them.

From the frozen netlist to r12 the standard-cell area grows by 1,727 um2 (12.3%):

- The units grow by only 150 um2. Scan replacement adds 787 um2 (0.0729 um2 for each of 10,794 flops), and
  the 7,958 buffers that synthesis put in the units (645.7 um2) are gone by the final database (global
  placement reports 7,952 of them removed). Sizing accounts for the rest.
- The flow adds 15,049 cells and 1,577 um2: 8,644 hold buffers (630 um2), 3,891 setup and slew buffers
  (461 um2), 2,263 clock tree cells (467 um2), 226 port buffers and the 25 scan port buffers and lockup latch.
- Most hold buffers sit on the scan paths, where a flop's output runs straight into the next flop's scan
  input. The scan description session of the same database counts 6,771 of them on the chains' paths,
  between 331 and 736 a chain.
- Eight flops of the frozen netlist are not in r12: six in the register port, one each in the gain unit and
  the update control. The six of the register port are already gone after the floorplan, which removes 145
  unused instances.

Against the estimate
--------------------

*Dasyure-EQ specification* (introduction) plans about 52,000 placed cells. The flow's final report counts
125,821 for r12, 2.42 times that. Most of the factor is in the RTL itself: the frozen netlist already holds
115,053 cells (2.2 times the estimate), and the flow adds a net 10,768, mainly 15,049 added cells and 3,671
taps less the 7,958 synthesis buffers.

The lanes alone exceed the estimate, with 68,582 cells in the frozen netlist and 63,790 in r12. The r02 record
(*r02: the number of lanes*) measured about 7,400 cells a lane at 16 lanes and halved LANES to 8 as the choice
nearest the estimate, keeping every unit, memory and size of the specification. At 8 lanes each lane handles
two columns in turn, and the frozen lane is about 8,570 cells. The gain unit and the filter add 34,894 cells
between them, two thirds of the estimate. The specification gives no breakdown of its figure, so the gap can
be compared with the units only in total.

Not counted
-----------

- Routing, vias and the supply grid, and the area between cells. The die is 37,774 um2, and 14,090 um2 of it is
  decap and fill (r12).
- Tie cells are left in the unit whose cells they drive (162 in r12), and the 213 clock gates, which come from
  the RTL, are one row in both columns.
- A buffer counts under the flow row of its name, not under the unit whose path it repairs.
- The Liberty area was not read. For the cells checked (``DLLx2``, ``SDFHx1``) it equals the LEF outline.
- Only r12 was measured. The ECO database and the runs before r12 were not.

Seen to fail
------------

Both scripts were run once on a copy of r12's database made wrong on purpose, and each stopped with no output
file. The scan description, with the scan input of one flop of chain 3 left open::

   Error: scan_description.tcl, 212 Chain 3 breaks after 499 flops: net u_engine/gen_lane[7].u_lane/_00100_ reaches no scan input, lockup latch or scan_out

The area table, with one BUFx2 added at the top under a name that no row knows::

   Error: area_by_unit.tcl, 174 spare_buffer_0 (BUFx2_ASAP7_75t_R) fits no row

The scan description's other stops (a branch, a wrong scan output, a flop passed twice, a total that differs
from the database's scan flops, a clock that is neither port, a domain change without a latch, clocks out of
phase, an enable or reset pin that is not 1 in shift mode) and the area table's total checks were not
triggered on a bad database.
