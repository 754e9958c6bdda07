=====================================
r05: clock tree at 8 lanes
=====================================

The RTL of commit 320c196 (LANES = 8) went through the flow to the clock tree
with ``make cts`` (8 threads, 25 minutes), with the two fixes that r04 called
for: each SRAM has its own copy of its partner's leaf buffer, and scan chains
keep the flops of one clock gate together.

Figures
-------

Timing with propagated clocks and the placement parasitic estimate, flow SDC,
setup at SS and hold at FF::

   worst slack min 19.35
   worst slack max -133.19
   tns min 0.00
   tns max -158327.67

=========================  ==============================
Figure                     Value
=========================  ==============================
Cells                      131,629 (taps and SRAMs aside)
Standard-cell area         16,133 um2, 60.5% of the core with the SRAMs
Scan flops                 10,519 in chains of 876 or 877
Setup repair               2,067 cells resized, 84 buffers, 16 clones; WNS -120.5 ps after it
Hold repair                10,520 buffers (+3.6% area), 560 s, all met with the 20 ps margin
Threshold mix              LVT 29.9%, RVT 67.8%, SLVT 2.3%
=========================  ==============================

Each SRAM is clocked from a buffer beside its partner's leaf buffer::

   SRAM u_engine/u_pram0/u_ram: clocked by sram_clock_u_engine_u_pram0 beside clkbuf_4_13_0_u_engine\/engine_clk_regs
   SRAM u_window0/u_ram: clocked by sram_clock_u_window0 beside clkbuf_leaf_4_clk_regs

Diagnosis
---------

Hold now closes. Scan paths still take most hold buffers: 5,905 drive a scan
input directly and 1,119 more lie in chains toward one, about one for every
scan flop. Within one clock gate's branch the skew is small, so these come
from the scan flop's own hold time on SI plus the 20 ps flow margin and the
8 ps uncertainty against a clock-to-output of about 30 ps at FF. A smaller
``HOLD_SLACK_MARGIN`` for these paths would save most of them.

Setup misses by 133 ps in the lanes and the gain unit, as at placement (r03).
The clock gates sit near the root (about 108 ps at SS) while the flops are
balanced up to 534 ps behind them, so an enable path from a flop to a gate
loses up to 460 ps.

Global route
------------

The ORFS global route step (``do-5_1_grt``, 21 minutes with its repair) then
ran on this database with the routing settings of ``flow/route.mk``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              801626        366270           45.69%             0 /  0 /  0
   M3             1097826        366385           33.37%             0 /  0 /  0
   M4              847584        290252           34.24%             0 /  0 /  0
   M5              884098         29339            3.32%             0 /  0 /  0
   M6              684337         95174           13.91%             0 /  0 /  0
   M7              651739           315            0.05%             0 /  0 /  0
   Total          4967210       1147735           23.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 857606 um

Repair with global-route parasitics left setup at -131.1 ps (2,919 failing
endpoints) and closed hold with 251 more buffers.

Shift mode
----------

Timed in shift mode at FF on this database, hold failed only at the first
stages of the synchronizers from clk_reg into clk, which take the other clock's
level on D with both clocks in phase::

   u_reg_port/u_sync_request/stage1$_SDFF_PP0_/D   -313.67 (VIOLATED)
   u_rst_handshake/stage1$_SDFF_PP0_/D            -284.55 (VIOLATED)

Shifting does not use D, so the SDC now keeps only the crossing bound on the
first stages' D pins in shift mode, as functional mode does for the whole
crossing. Shift-mode hold then read +19.9 ps, and the early sign-off run passed
with 12 exceptions.

Detailed route
--------------

The ORFS detailed route step (``do-5_2_route``, 8 threads) was stopped early
in its second iteration, after 48 minutes, because it held 36 GB of the 48 GB
that the machine shares. The first iteration ended with 36,448 violations,
most of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   2076      0    278      0    148      0      9
   Metal Spacing       83      0    799      0    981      0    400      0     52
   Recheck             18      0   7561      0   4287      0    783      0     46
   Short                0      2   2874     71   1476      5    374     10     30
   eolKeepOut           0      0  11682      0    936      0    569      0     36
   [INFO DRT-0267] cpu time = 02:38:16, elapsed time = 00:21:41, memory = 31846.95 (MB), peak = 33560.85 (MB)

The second iteration stood at 19,999 violations at 60%. A full detailed route
of this size needs the machine to itself, or fewer threads.

Not checked
-----------

Functional mode was not timed after the tree, and the supply grid's vias were
not held to the sign-off deck; the figures above use the flow SDC unless stated.
