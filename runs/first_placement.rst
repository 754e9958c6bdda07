First synthesis and placement of the full RTL
=============================================

This run took the RTL as it first stood complete in ``design.json`` through
synthesis, floorplan and placement with ``make place``, then ran the flow's
checks and ``signoff run --early`` on the placed database. It sized the core,
and it shows that the lanes are far larger than planned.

Synthesis
---------

Yosys ran hierarchically at the mission clock with the adder map empty,
``-noabc`` and LVT, RVT and SLVT. It took 5 minutes 40 seconds.

=============================  ===========
Figure                         Value
=============================  ===========
Cells                          165,527
Flops                          13,189
Reset synchronizer flops       8
Clock gates (ICGx2)            546
Standard-cell area (LEF)       19,485.5 um2
SRAM area (LEF)                5,921.2 um2
Cells in the 16 lanes          7,100 to 7,800 each
=============================  ===========

The plan counted on about 52,000 placed cells and a lane of about 300 um2.
Each lane synthesizes to 830 to 920 um2 (liberty area), which is 71% of all
cells. The locked cell ceiling is 104,000, and the synthesized netlist may hold
1.5 times that without buffers and ties, so the count leaves almost no room.
This is for the RTL to fix; the lane's 40-bit division by lambda and its
saturation logic are the largest part.

Floorplan
---------

The core was sized from the synthesis area to 54% utilization.

===========================  =====================
Figure                       Value
===========================  =====================
Die                          309.960 x 154.980 um
Core                         307.800 x 152.820 um
Utilization at floorplan     54.01%
Pin pitch on the south edge  0.766 um
Scan flops                   13,189 in 12 chains of 1,099 or 1,100
clk_reg flops                73, at the end of chain 11
Synchronizer pairs kept      3
===========================  =====================

Placement
---------

Global placement took 267 seconds, with 8 threads. After detailed placement
the design area was 26,455 um2 (56% of the core, taps and macros included).
Timing in functional mode at SS, before the clock tree and with placement
parasitics and the 5% derates (``scripts/flow/report_paths.tcl``)::

   Mode func at SS, placed: WNS -45.1 ps, TNS -8.3 ns, 777 failing endpoints

=====================  ========  =======  =======  =========
Unit                   Failing   WNS ps   TNS ns   Max depth
=====================  ========  =======  =======  =========
``gen_lane[*].u_lane``      229    -45.1    -3.61         31
``u_gain``                  548    -19.3    -4.67         29
=====================  ========  =======  =======  =========

The worst lane path runs from ``u_update_ctrl/lambda_m[1]`` through 25 cells
into ``gen_lane[14].u_lane/lambda3[6]``. The lambda exponent steers the shift
of each division step and the 40-bit add and saturation follow in the same
cycle. The worst gain path runs from ``u_update_ctrl/gain_ctrl[12]`` through 28
cells into ``u_gain/gen_weight_ctx[1].entry[184]``, the weight update. Before
placement the gain unit's denominator accumulation was the deepest path (33
cells, -227 ps without wires). Both units need another pipeline stage, or the
lambda exponent registered inside the lane.

Flow SDC and scan_en
--------------------

The flow times the functional clocks with ``scan_en`` free, so that the scan
paths get hold repair. At one compute period, ``scan_en`` to 13,189 scan
enables read -1,075 ps (TNS -4,567 ns over 10,843 endpoints). ``scan_en``
changes only under the tester's 10 ns clock, so the flow SDC now gives its
paths eight compute periods. With that, flow mode reads like functional mode.

Checks
------

``make flow-ci`` (synthesis through global placement and the checks) took 14
minutes 40 seconds and passed. ``signoff run --early`` on
``3_3_place_gp.odb`` gave SIGNOFF PARTIAL with lock, placement (taps),
constrained, exceptions and sdc passed, over 55,124 timed endpoints.

Not done
--------

No density or congestion map was made: OpenROAD's GUI here cannot write
images, and no global route was run yet.
