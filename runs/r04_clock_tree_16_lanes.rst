=====================================
r04: first clock tree at 16 lanes
=====================================

The RTL of commit 85d9930 (LANES = 16) went through the flow to the clock tree
with ``make cts`` (8 threads, 46 minutes), with synthesis restricted to LVT and
RVT, ``scan_en`` bounded at eight periods in the flow SDC, and timing repair in
``POST_CTS_TCL`` on the worst tenth of the failing endpoints. It tried the
clock tree hooks for the first time.

Figures
-------

Synthesis gave 165,500 cells again. After the tree and repair the design held
190,982 cells (taps and SRAMs aside). Timing with propagated clocks and the
placement parasitic estimate, flow SDC, setup at SS and hold at FF::

   worst slack max -76.40
   tns max -127800.75
   worst slack min -115.17
   tns min -1306.26

=========================  ==============================
Figure                     Value
=========================  ==============================
Setup repair               4,353 cells resized (3,737 of them to a faster Vt), 148 buffers, 54 clones
Hold repair                17,003 buffers (+4.5% area), 1,221 s
Threshold mix              LVT 30.5%, RVT 67.2%, SLVT 2.3%
Clock latency              about 330 ps at FF for a typical flop, 610 ps at SS at the deepest
=========================  ==============================

Diagnosis
---------

The remaining hold miss sits at ``u_update_ctrl/p_ce[0]``, the flop beside P
SRAM 0, whose leaf net the SRAM's clock pin had joined. That pin and its wire
put 108 ps on the leaf at FF, so the flop is clocked late and the scan path
into it cannot be padded enough::

   107.9  437.2 ^ u_engine/u_update_ctrl/p_ce[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
          -115.2   slack (VIOLATED)

Of the hold buffers, 7,723 drive a scan input directly and 5,424 more lie in
chains toward one, so scan paths take most of them. Chains had been ordered by
location only and crossed between clock gate branches at almost every flop;
the branches differ by up to about 100 ps.

The tree builder balances the ungated flops with those behind two levels of
clock gates by strings of delay buffers, so latency reached 610 ps at SS.
Clock gates are clocked about 100 ps after the root, so a gate's enable path
loses up to 500 ps against the flops that launch it. Those paths come from a
flop through at most one OR and must stay that short.

Fixes
-----

- Each SRAM now gets its own copy of its partner's leaf buffer, driven from the
  same net, instead of joining the leaf.
- Scan stitching keeps the flops of one clock gate together along each chain.

Not checked
-----------

Only the flow SDC was timed here. No routing was run, and the lanes still miss
setup by 76 ps, which the RTL change of the 8-lane records addresses.
