=====================================================
r14: sign-off misses fixed at their causes
=====================================================

r12 missed sign-off on three small items: port skew (60.4 ps against 58.8 on one register), clock pin slew
(60.87 ps against 60 at typical on two pins) and scan-enable slew (16 pins up to 0.331 ns against 0.32 at SS).
r14 takes r12's synthesis and floorplan and runs placement, the clock tree and the global route again with a
fix for each cause (commit 18c63f5). The route and sign-off of these changes are r15. The same work tried the
ECO's route on r12's routed database and read back through r11, r12 and r13 for the margins and the
repeatability of the route.

Port skew
=========

Sign-off counts a register as a port register when a path joins it to a port, scan ports included, so every
chain's first and last flop is one. r12's outlier ``u_reg_port/read_hold[28]`` was the last flop of chain 2
(``scan_out[2]``), behind the register port's own clock gate, which the tree step does not move. The tree step
counted 231 port registers because it left the scan ports out. Sign-off counted 247.

The stitching now starts and ends every chain on an ungated flop, the one nearest the chain's pin. The
ungated flops nearest the pins are the filter's LLR output registers, in chain 8's strip, so the other chains take their
ends from there and give chain 8 their own nearest flop in return. Lengths stay at 899 and 900, and the flow's
placed-design checks pass. The tree step and a new report at the end of the tree stage both count the scan
ports, as sign-off does::

   Scan chain 2: tail u_filter/llr_data\[10\]$_DFFE_PP_ taken from chain 8 for u_reg_port/read_hold\[25\]$_DFFE_PP_
   Port registers: branch clkbuf_regs_0_clk behind 18 delay buffers of 18.1 ps, 4 taken out, furthest port register then 35.9 ps from the mean
   Port skew at SS: 36.0 ps (at most 58.8), 235 port registers on clk, mean 478.7 ps, furthest u_engine/gen_lane[0].u_lane/q_trunc[37]$_DFF_P_/CLK

On r12's tree the same report reads 51.5 ps, with ``read_hold[28]`` furthest, where sign-off later read 60.4 ps.
The report uses placement parasitics and reads about 9 ps low.

Clock pin slew
==============

The two pins (``u_update_ctrl`` p_ce[1] and p_we[1]) are the P SRAM strobes. Placement pulls them 87 um east
toward their SRAM, while the tree builder clustered them with ``lane_ctrl`` registers at the leaf buffer. The
gated branch ``engine_clk_regs`` has few registers spread over the block, and its leaf clusters span up to 90 um.
The tree stage at typical shows it on r12's tree before any route (65.7 ps, 4 pins over 60).

After the tree is built, a register more than 40 um from its leaf buffer now moves to a copy of that buffer at
the centre of such registers, driven from the same net. r14 copied 13 leaf buffers::

   Leaf span: 2 of 11 loads of clkbuf_4_9_0_u_engine\/engine_clk_regs moved to leaf_copy_9_buffer
   Leaf span: 13 leaf buffers copied
   Clock pin slew at TT: 10805 pins, 0 over 60 ps
      52.26 ps  u_engine/u_update_ctrl/lane_ctrl[33]$_SDFF_PP0_/CLK

The same report on r12's tree read 65.7 ps, and r12's routed block 60.9 ps at sign-off.

Scan enable
===========

``scan_en`` reaches 10,794 scan flops and the test enables of the 213 clock gates, 10,810 loads on its net at
the stitching step. The placer's repair had
turned it into a chain of about twenty BUFx24, each net up to 96 loads long. The stitching step now builds a
tree by location: the loads are halved across the longer side until a group fits 24 loads on a BUFx4f, and the
buffers are grouped the same way onto BUFx8 and BUFx12f::

   Scan enable: level 0, 10810 loads on 451 BUFx4f
   Scan enable: level 1, 451 loads on 38 BUFx8
   Scan enable: level 2, 38 loads on 4 BUFx12f

At the global route the worst slew of the block is 219 ps against 320 (``max_slew_check_slack`` 100.6 ps).
The worst slew over the enable pins at each corner on extracted parasitics is printed by the ECO from r15 on.

Margins and repeatability
=========================

r11 and r13 ran the detailed route on the same global route: the same netlist apart from source paths, the
same floorplan database, the same placement and guide figures, and 8 threads in both. Pin access and track
assignment print the same lines, and the first pass already differs (7,328 against 7,340 violations at 30%,
658,434 against 658,435 um). The router itself does not repeat at 8 threads, and no setting of ours reaches it.
Between those two routes sign-off moved setup by 0.34 ps, hold at FF by 0.29 ps and hold at TT by 1.05 ps.

The larger loss is from the global route to sign-off. In r12, setup went from 10 ps at the global route to
+6.46 at sign-off, and hold at the input ports from 20 ps to +0.18 (``scan_in[0]``) and +0.9 (``smp_data``).
Part of the hold loss came from the SDC that the flow writes between stages. It keeps the register that the
tree stage chose as the port budgets' reference, and by sign-off that register was off the mean. On r12's
routed database the ECO read hold at 6.3 ps with the flow's SDC and at 0.5 ps with the committed SDC read
again, where sign-off read 0.18. The tree stage now reads the SDC again after its port register step, and the
ECO reads the committed SDC after extraction.

The setup margin went from 10 to 15 ps, and repair now works on every failing endpoint (``TNS_END_PERCENT``
was 10, set when the lane paths missed by about 100 ps). A hold margin of 35 ps at the tree stage was tried
first: it was still inserting buffers on scan paths after 13,000 iterations, so the run was stopped and the
margin stays at 20 ps. r14 at the global route: setup +14.5 ps, hold +12.0 ps at an SRAM input
(``u_pram0`` from ``lane[3]``), no overflow.

.. list-table::
   :header-rows: 1

   * - Global route
     - r12
     - r14
   * - Wire length
     - 841,605 um
     - 854,286 um
   * - Overflow
     - 0
     - 0
   * - Setup WNS
     - +10.0 ps
     - +14.5 ps
   * - Hold WNS
     - +19.2 ps
     - +12.0 ps
   * - Hold buffers, tree stage and global route
     - 8,173 and 492
     - 8,445 and 554

.. image:: img/r14_congestion.png
   :width: 600
   :alt: Global route congestion of r14

ECO route
=========

r10's ECO route took every net. The documented way keeps the wires of untouched nets and routes only those
the ECO cleared between ``global_route -start_incremental`` and ``-end_incremental``. On r12's routed database
the ECO's clock round upsized one leaf buffer (two nets changed), and the router then worked over the whole
block with every old wire loaded::

   ECO: 1 instances added or changed
   ECO: 2 nets changed
       Completing 10% with 0 violations.
       elapsed time = 00:01:46, memory = 21920.86 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:04:25, memory = 39857.44 (MB).
   Out of memory: Killed process 25925 (openroad.bin) total-vm:44993124kB, anon-rss:43833608kB

At 4 threads it had reached 36 GB eight minutes in, a little past a tenth of its first pass, and was stopped.
The flow's own route of the whole block peaks at 37 GB. So the ECO keeps its full reroute: a round that changes
anything clears every signal wire and routes the block again from the incremental global route's guides, about
as long as the flow's own route. The ECO now repairs with 3 ps margins on extracted parasitics of each corner,
so it changes nothing on a block that already passes, and ``make signoff`` runs it and judges its database.

DRC classes
===========

The deck reports classes that stock blocks also break, and these are not judged. The seventeenth class in r12
was M4.S.4, a tip-to-tip spacing on M4 (3 markers, all on signal routing). Most of the growth from r13 to r12
is in the via rules AUX.2, which want a via exactly as wide as the metal above it, across that metal:

.. list-table::
   :header-rows: 1

   * - Rule
     - r13 (old grid)
     - r12
   * - V7.M8.AUX.2
     - 2,646
     - 16,891
   * - V6.M7.AUX.2 and V2.M3.AUX.2, each
     - 5,248
     - 10,646
   * - V5.M6.AUX.2
     - 4,756
     - 8,617
   * - V4.M5.AUX.2
     - 2,890
     - 5,761

Every cut of a via array under a strap wider than one cut breaks the rule, so the count follows the number of
cuts: twice the M7 straps doubled the stacked vias from the rails to M7, and M8 straps two and a half times as
dense and wider gave six times the V7 cuts. A strap as narrow as one cut would carry no current, so the arrays
are left as they are. Fewer cuts at each crossing would lower the count and raise the drop, which r12 measured
at 0.88% and 1.22%.

Settings
========

Each setting's comment was read against r12 and r14. ``TNS_END_PERCENT`` and the margins changed as above, and
the slew margin's comment now says why 35% stays. The other settings' comments still hold.

Not done
========

r14 stopped at the global route by design. The spread of slack between two routes was read from r11 and r13
rather than measured on a new pair.
