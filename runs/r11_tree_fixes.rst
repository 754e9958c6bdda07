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
