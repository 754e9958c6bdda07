=====================================
r11: port registers and slew margin in the flow
=====================================

r11 repeats r09 from the clock tree with the two fixes that the failed ECO of r10 could not deliver, on the
same placement and RTL (commit 7051194, flow of commit 5f6e68c, ``make final FLOW_BUILD=build/flow_r11``,
8 threads):

- after the tree, delay buffers come off the chain in front of the ungated register branch until the port
  registers' mean clock arrival meets the mean of all registers (``flow/cts/port_registers.tcl``);
- the global route's repair leaves a 20% slew margin (``flow/route/repair_margin.tcl``).

Clock tree and global route
---------------------------

With placement parasitics the tree step found::

   Port registers: 231 port registers on clk at 539.6 ps, all registers at 478.4 ps
   Port registers: branch clkbuf_regs_0_clk behind 18 delay buffers of 18.1 ps, 3 taken out

At the global route, read with its own parasitics in a separate session, the port registers' mean arrival
lies 14.0 ps after the mean of all registers, and the furthest port register (``u_filter/done``) 41.7 ps after
it, against the 58.8 ps that sign-off allows. The global route has no overflow (841,793 um). Its repair
inserted 54 buffers in 48 nets for slew with the new margin, and reports no slew violator. Setup is +8.71 ps
and hold +15.31 ps, as in r08, since the worst paths are the register port crossing and an SRAM data input.

Detailed route and final report
-------------------------------

The detailed route converged to no violation in 14 passes, in 1 h 22 min on 8 threads::

   Number of violations: 36580, 3905, 2504, 80, 21, 11, 11, 1, 1, 1, 1, 1, 1, 0
   Total wire length = 655023 um.
   Total number of vias = 1218635.

The flow's final report gives setup +13.5 ps, hold +7.4 ps and 125,772 cells, and 21 slew violators, down
from 97 in r09.

Sign-off, timing checks
-----------------------

``signoff run ... -D flow=build/flow_r11 -D variant=base --only clocks,electrical,slack,parasitics,corners``
(8 jobs) on the routed database. Slack (42 of 42 items), parasitics and corners pass. Scan-enable slew is
smaller but still over the limit::

   OPEN  electrical   slew/func/SS: 21 pins over; worst u_filter/gen_slot[1].slot_value[7]$_DFF_P_/SE
                      0.3274 ns (at most 0.32)

The 20% margin took the worst pin from 0.3605 ns to 0.3274 ns. The misses are now in the filter's slot
registers, at 2.3% over the limit at SS and 8.4% at FF, so the margin has to grow further or the scan enable
tree has to be built with stronger drivers.

The clocks check now passes the clock pin slew at typical, which the new tree meets without the ECO's leaf
buffer swap, and misses the port skew by one register::

   FAIL  clocks       port_skew/func/SS/clk: 0.060562 ns (at most 0.0588), u_reg_port/read_hold[28]$_DFFE_PP_/CLK
                      at 0.4685, mean 0.4079; 1 of 247 port registers over

Hold at the worst corner is +1.6 ps and setup +13.5 ps. The step removed three delay buffers on the
placement estimate where the routed design wanted four (r10 found 70 ps against 17.9 ps steps), and the
register port's read data registers sit on the latest leaf of the branch.

Not run on r11: the rest of sign-off (IR drop, DRC, routing, power and the function checks) and the own
checks. Its grid and netlist logic are those of r09.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - port skew at SS
     - 95.0 ps, 213 of 247 over
     - 60.6 ps, 1 of 247 over
   * - clock pin slew at typical
     - 60.62 ps, 2 pins over
     - pass
   * - scan enable slew at SS
     - 0.3605 ns, 97 pins over
     - 0.3274 ns, 21 pins over
   * - setup WNS (sign-off)
     - +4.87 ps
     - +13.5 ps
   * - hold WNS (sign-off)
     - +5.1 ps
     - +1.6 ps
   * - router violations
     - 0
     - 0
   * - wire length
     - 655,797 um
     - 655,023 um
   * - cells
     - 126,095
     - 125,772

