=====================================
r08: clock tree and global route
=====================================

The RTL of commit 7051194 (LANES = 8, the engine paths of r06) went through the clock tree and the global
route. Later commits change nothing in the RTL, the constraints or the flow up to placement except the name
of the scan lockup latch's output net, so the tree was built on the r06 placement (``3_place.odb`` of
``build/flow_timing``). The stages ran as the ORFS steps ``do-cts`` and ``do-5_1_grt``. No detailed route was
run.

The run was made twice. The first used the flow as it stood, with each SRAM's clock buffer beside its
partner's leaf buffer. The second places that buffer at the SRAM's clock pin, which is now the flow
(``flow/cts/after_tree.tcl``), and its results are the ones in ``build/flow``. The first is kept in
``build/flow_r08a``.

.. image:: img/r08_layout.png

The layout after the clock tree (``4_cts.odb``): lanes and gain unit in blue and red, the filter in magenta.

Figures
-------

Timing is taken in the flow SDC with propagated clocks, setup at SS and hold at FF. At the clock tree the
placement parasitic estimate is used, and at the global route the global-route parasitics. For the buffer at
the pin::

   clock tree     Mode func at SS, placed: WNS 9.2 ps, TNS 0.0 ns, 0 failing endpoints
                  Mode func at FF: hold WNS 17.1 ps, TNS 0.0 ps
   global route   worst slack max 8.71
                  tns max 0.00

===================================  ===========================  ===========================
Figure                               Buffer beside the leaf       Buffer at the SRAM pin
===================================  ===========================  ===========================
Clock tree run time                  7 min 43 s, 8 threads        8 min 20 s, 4 threads
Global route run time                12 min 47 s, 8 threads       11 min 33 s, 8 threads
Cells at the clock tree              122,606                      121,877
Area at the clock tree               15,730 um2                   15,677 um2
Hold buffers at the clock tree       9,437 (+3.3% area)           8,705 (+3.0% area)
Setup WNS at the clock tree          +7.3 ps                      +9.2 ps
Hold WNS at the clock tree, FF       +19.2 ps                     +17.1 ps
Setup before global route repair     427 failing, -44.4 ps        372 failing, -39.3 ps
Global route repair                  671 resized, 74 buffers      619 resized, 64 buffers
Hold before global route repair      -13.9 ps (u_window3 wd_in)   -6.7 ps (u_window2 addr_in)
Hold buffers at the global route     411                          475
Cells at the global route            123,093                      122,418
Area at the global route             15,768 um2                   15,718 um2
Setup WNS at the global route        +9.21 ps                     +8.71 ps
Hold WNS at the global route, FF     +16.10 ps                    +15.31 ps
Threshold mix at the global route    LVT 31.0%, RVT 68.1%,        LVT 31.2%, RVT 68.0%,
                                     SLVT 0.9%                    SLVT 0.8%
Total wirelength                     846,192 um                   843,262 um
===================================  ===========================  ===========================

At the clock tree both repairs began from 89 failing endpoints at -69.4 ps, the worst of them filter data flops.
Hold at SS after the first tree is +24.2 ps, at the burst recorder's data inputs.

Clock tree
----------

The first tree was read gate by gate. The engine's coarse gate ``u_engine/u_gate_engine`` takes the clock at
123 ps and feeds 179 leaf gates and 192 flops through up to 15 buffer levels. The leaf gates take the clock
between 320 and 460 ps and have only two or three levels below them, so that every flop, gated or not, lands
between 473 and 603 ps. The setup skew of 465 ps that STA reports is from the reset flop to the coarse gate.
The enable paths of the three coarse gates still have 172 ps (engine), 225 ps (filter) and 391 ps (burst
control) of slack, because their enable logic is shallow (a reset flop, buffers and one gate). The tree was
therefore left as built.

The real fault was the slew at the SRAM clock pins. Each SRAM's copy of its partner's leaf buffer stood
beside that leaf, and the wire to the macro pin made the slew at TT well over 60 ps:

=========================  ===========  =======================  ======================
Clock pin slew at TT       r05          r08, beside the leaf     r08, at the SRAM pin
=========================  ===========  =======================  ======================
``u_engine/u_pram0``       225.4 ps     141.6 ps                 26.1 ps
``u_engine/u_pram1``       60 or less   60.4 ps                  19.3 ps
``u_window0``              104.7 ps     87.9 ps                  20.7 ps
``u_window1``              67.8 ps      55.3 ps                  21.1 ps
``u_window2``              123.4 ps     122.1 ps                 21.2 ps
``u_window3``              166.2 ps     164.8 ps                 21.7 ps
worst flop                 170.9 ps     65.7 ps                  65.7 ps
=========================  ===========  =======================  ======================

A slow edge at the SRAM raises its hold need. With the buffer at the pin the tree needs 732 fewer hold
buffers, and the global route starts its hold repair from -6.7 ps instead of -13.9 ps. The flops still above
60 ps at TT are the update controller's ``p_ce`` and ``p_we`` registers on BUFx8 leaves, at 62 to 66 ps.

Global route
------------

The global route with the buffer at the pin has no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              810594        349194           43.08%             0 /  0 /  0
   M3             1116230        354080           31.72%             0 /  0 /  0
   M4              859481        262221           30.51%             0 /  0 /  0
   M5              897380         31480            3.51%             0 /  0 /  0
   M6              692018        134260           19.40%             0 /  0 /  0
   M7              661083           343            0.05%             0 /  0 /  0
   Total          5036786       1131578           22.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 843262 um

The estimated congestion (RUDY, from the placed pins) is highest in a band across the lanes under the top
SRAMs, where lanes 0 to 4 hold most of the cells. Over the whole block M2 carries the most demand, as in r05,
whose first detailed route pass left most of its violations on M2.

.. image:: img/r08_rudy.png

Worst paths
-----------

The worst setup path at the global route is in the filter's sample products, from
``u_filter/sample[3][4]`` to ``u_filter/product_low[3][21]``, +8.71 ps. Its data path takes 1,080 ps, and
after the reconvergence credit the capture clock arrives 25 ps before the launch clock::

   499.82 ^ u_filter/sample[3][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1596.81 ^ u_filter/product_low[3][21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     54.42 1616.24   clock reconvergence pessimism
   1588.58   data required time
   -1579.87   data arrival time
       8.71   slack (MET)

The worst hold path at FF is from ``u_engine/gen_lane[1].u_lane/row_out[10]`` to the data input of
``u_engine/u_pram0/u_ram``, +15.3 ps, which includes the SRAM's 50 ps hold requirement.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Flow SDC
     - r05 (before)
     - r08 (after)
   * - RTL
     - 320c196
     - 7051194
   * - cells at the clock tree
     - 131,629
     - 121,877
   * - area at the clock tree um2
     - 16,133
     - 15,677
   * - hold buffers at the clock tree
     - 10,520
     - 8,705
   * - clock tree run time
     - 25 minutes
     - 8 minutes
   * - setup WNS at the clock tree ps
     - -133.2
     - +9.2
   * - setup WNS at the global route ps
     - -131.1
     - +8.7
   * - failing endpoints at the global route
     - 2,919
     - 0
   * - hold WNS at the global route ps
     - +20.0
     - +15.3
   * - overflow
     - 0
     - 0
   * - wirelength um
     - 857,606
     - 843,262
   * - M2 usage
     - 45.7%
     - 43.1%
   * - worst TT clock slew at an SRAM ps
     - 225.4
     - 26.1

Not checked
-----------

Functional and shift modes were timed on the global-route database with the placement estimate only. They
meet (functional +19.7 ps setup and +17.1 ps hold, shift +951.4 ps setup and +17.9 ps hold), but have not been
taken with the router's parasitics. No detailed route, antenna repair, fill or GDS was run, so the M2 violations that r05 found
are not yet known for this placement. The TT slews were taken on the clock tree with placement parasitics.
The stage stamps in ``build/flow`` are those of the r06 placement, so ``make cts`` there places again with the
current scan stitching before it builds the tree.
