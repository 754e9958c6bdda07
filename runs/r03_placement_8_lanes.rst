=====================================
r03: first placement at 8 lanes
=====================================

The RTL of commit 320c196 (LANES = 8) went through synthesis, floorplan, scan insertion and placement with the
flow of this commit (``make place``, 4 threads, 16 minutes).

.. image:: img/r03_layout.png
   :width: 640

The P SRAMs sit in the north corners, the window pairs in the south corners with their channels, and the 258
pins in the middle of the south edge. Lanes and the gain unit fill the north and centre (blue), the filter the
south-east (magenta) and the intake and register port the south-west.

Figures
-------

::

   Core sizing: cells 13769.4 um2, macros 5921.2 um2, core 36449.4 um2, utilization 54.02%
   Die area 0 0 273.240 136.620, core area 1.080 1.080 272.160 135.540
   115932 1.96E+04 dasyure_eq          (synthesis: cells, area with SRAMs)

   Mode func at SS, placed: WNS -142.2 ps, TNS -169.5 ns, 2138 failing endpoints
   unit                       failing   WNS ps   TNS ns  depth  worst path (depth)
   u_engine/u_gain                744   -142.2   -87.44     35  u_update_ctrl/norm_ctrl[1] -> u_gain/gen_weight_ctx[1].entry[271] (34)
   u_engine/gen_lane[*].u_lane   1076   -128.6   -74.12     33  u_update_ctrl/lambda_m[0] -> gen_lane[1].u_lane/lambda3[38] (32)
   u_engine/u_row_norm            316    -66.9    -7.92     23  u_update_ctrl/norm_ctrl[1] -> u_row_norm/expo[116] (21)
   u_filter                         2     -3.3    -0.01     26  u_filter/partial[0][9] -> u_filter/scaled[41] (26)

Placement density is 50% to 65% over the logic area (``img/r03_density.png``), with no hot spot. The RUDY
congestion estimate (``img/r03_rudy.png``) is highest in the band between the two P SRAMs, where the 256-bit row
buses cross the lane array.

Diagnosis
---------

Every failing path starts at a control register of the update sequencer and fans out to all lanes or all weight
entries before it reaches the datapath. The lambda steps decode m into their shift selects and sticky masks
inside the step, so that decode and its fanout sit in front of a 40-bit add and its saturation. The weight update
and the row exponents take their write selects from ``norm_ctrl`` in the same way. At 16 lanes the same paths
were 45 to 145 ps short, depending on the flow revision.

Next
----

Registered, local copies of those controls (shift selects and masks formed once per burst in each lane, write
selects a cycle earlier) are the RTL fix, bit-exact with the model. The target for the placed design is no worse
than -59 ps, 5% of the period.

Not checked
-----------

No clock tree, routing or hold repair was run on this database. The figures are from the placement-stage
parasitic estimate.
