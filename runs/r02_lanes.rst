=====================================
r02: the number of lanes
=====================================

The full RTL at the planned 16 lanes (commit 85d9930) was synthesized at the mission clock and placed again with
the flow scripts that were first committed afterwards, in their state at the time. Its first run is r01
(:doc:`first_placement`). The cell count decided LANES.

Synthesis (Yosys through the flow, hierarchical, LVT, RVT and SLVT, no adder map)::

   165527 2.53E+04 dasyure_eq
     15398 1.94E+03 filter$dasyure_eq.u_filter
     18631 2.14E+03   gain$dasyure_eq.u_engine.u_gain
      7697   907.78   lane$dasyure_eq.u_engine.gen_lane[0].u_lane
      3938  529.779   reduce$dasyure_eq.u_engine.u_reduce
      2213  273.973   row_norm$dasyure_eq.u_engine.u_row_norm

The sixteen lanes take 118,000 of the 165,527 cells, about 7,400 each: the two-stage 16 x 16 multiplier (about
1,000 cells), the three division-by-lambda steps (about 1,300), the 40-bit shifts with saturation and the
lower-triangle store. The core from 54% utilization was 307.8 x 152.8 um::

   Core sizing: cells 19472.2 um2, macros 5921.2 um2, core 47038.0 um2, utilization 53.98%

Decision
--------

The plan expected about 52,000 placed cells. With the lane as specified, 16 lanes give three times that, and the
locked ceiling of 104,000 cells cannot hold once scan, clock tree and repair are added. The engine alone maps to
about 102,000 cells at 16 lanes and 69,000 at 8 (unit syntheses of the engine). Eight lanes come nearest the
estimate, so ``LANES`` is 8 from commit 320c196. An update then takes U = 88 cycles and a burst is bounded by
13,296 cycles. The design is not reduced below its stated units, memories and sizes: every unit and both SRAM
sets stay, and each lane handles two columns in turn.

This placement reached WNS -143.3 ps and TNS -232.1 ns at SS in the flow's own report, against -45.1 ps in r01
with an earlier revision of the constraints, so 16 lanes would not have been easier to close either.

Not checked
-----------

Only the cell count and placed timing were read. No clock tree or routing was run at 16 lanes.
