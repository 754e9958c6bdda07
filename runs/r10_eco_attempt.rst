=====================================
r10: first ECO attempt
=====================================

``make eco`` (commit 9e4ecef) was run on the routed database of r09 to clear the timing misses of its sign-off
run. It was stopped in the first round's detailed route, so no ECO database exists and the sign-off figures
of r09 stand.

Clock round
-----------

The round's analysis worked as intended on the extracted database::

   ECO: 231 port registers on clk at 514.0 ps, all registers at 444.2 ps
   ECO: branch clkbuf_regs_0_clk behind 18 delay buffers of 17.9 ps, 4 taken out
   clock pin u_engine/u_update_ctrl/p_we[1]$_SDFF_PP0_/CLK at 60.5 ps, driven by clkbuf_4_7_0_u_engine\/engine_clk_regs
   clock pin u_engine/u_update_ctrl/p_ce[1]$_SDFF_PP0_/CLK at 60.6 ps, driven by clkbuf_4_7_0_u_engine\/engine_clk_regs
   ECO: 1 instances added or changed
   ECO: 3 nets routed again

Four delay buffers came off the chain in front of the ungated register branch, one leaf buffer went from
BUFx8 to BUFx12f and moved 0.8 um, and three nets lost their wires.

The detailed route then took the whole design as its work. The incremental global route had written
guides for every net, and track assignment laid 508,251 vertical wires, where three nets were expected::

   [INFO DRT-0036] M1 guide region query size = 335699.
   [INFO DRT-0184] Done with 508251 vertical wires in 10 frboxes and 340259 horizontal wires in 5 frboxes.
       Completing 20% with 0 violations.
       elapsed time = 00:04:20, memory = 38429.02 (MB).
       Completing 40% with 1336811 violations.
       elapsed time = 00:08:04, memory = 42688.49 (MB).

The 1.3 million markers are most likely the new routes meeting the wires still in place. The run was stopped at
42.4 GB of the machine's 48 GB, before it ran out of memory.

Diagnosis
---------

The likely cause is that in a fresh session the router has no state from the original route, so it does not
route incrementally here. This was not confirmed. Three ways remain open:

- route the changed nets in the same session as the flow's detailed route, so the ECO edits move ahead of
  ``5_2_route`` as a hook of the flow;
- destroy every signal wire and route the whole block again from the ECO's guides, about as long as the
  flow's own detailed route (1 h 22 min in r09);
- make the port registers' arrival and the clock pin slew part of the clock tree stage
  (``flow/cts/after_tree.tcl``), where they belong, and keep the ECO for repairs only.

The third is the first choice, since the port skew and the clock pin slew come from the tree as built. The
scan-enable slew can also be repaired in the global route stage with a slew margin.

Not run
-------

The timing round, the final report of the ECO variant, its GDS and the sign-off run on it. The ECO's Tcl had
been tried through earlier on the r08 global-route database with estimated parasitics, which has no detailed
routes, so this failure could not show there.
