=======================================================
Hand-off views of r12: outline area and timing accuracy
=======================================================

The hand-off views were built again from the routed database of r12 with the outline area in the Liberty
models, and each model was timed against the flat block under the same port budgets. The models carry the
block's timing arcs to within 1.3 ps, but not its 5% derates. Timed as they are, they are optimistic at every
port by up to 39 ps of setup slack and 78 ps of hold slack at SS.

Outline area
------------

``write_timing_model`` writes the area of the standard cells, which the top's area roll-up and floorplan
would take for the macro. The views step now replaces it with the die box of the database, and removes the
model if its ``area`` attribute is not found exactly once. ``make views`` ran with ``VIEWS=build/h_views``
on r12's ``6_final.odb`` in 5 min 41 s, and the models differ from those in ``build/views`` on that line
alone::

   Model area set to the outline, 37774.0098 um2

.. list-table::
   :header-rows: 1

   * - Model
     - Area before, um2
     - Area after, um2
   * - ``dasyure_eq_ss.lib``, ``dasyure_eq_ff.lib``
     - 21,529.439
     - 37,774.0098 (274.86 x 137.43 um)

How the models were compared
----------------------------

``scripts/views/compare_models.py`` times each corner in sessions of its own, with only that corner's
libraries loaded, because with both corners loaded the fast model takes the slow clock-to-output delays.

- The flat block is read as in the model's own session: ``6_final.odb``, the views' SPEF of the corner and
  the copy of the block's SDC without ``set_driving_cell``, since ``write_timing_model`` would count the
  clock port's driver into every arc. Neither side counts a driver.
- The wrapper is a generated netlist with one instance of the model, timed with no parasitics under the
  flat block's constraints as ``write_sdc`` gives them. The budgets count from one register's clock pin,
  which the wrapper does not have, so that pin's late arrival is added to each max delay and its early
  arrival to each min delay. The derates are left out, as the integration notes ask of the top.
- Each port group is timed against its own clock only, and the worst slack over the group is taken
  (``report_checks -from`` the inputs ``-to`` the clock, or ``-from`` the clock ``-to`` the outputs).
- The same is done with the derates removed from the flat block (``unset_timing_derate``) and with the
  block's cell derates put on the model's instance, to separate the causes.

The model's clock insertion is the midpoint of its ``min_clock_tree_path`` and ``max_clock_tree_path``
delays for a rising edge, against the flat block's mean clock arrival from the sign-off tool's SDC helper.

Results
-------

Worst slack over each port group in ps, from the r12 views. A positive difference means that the model is
optimistic. The derated model has the block's cell derates put on its instance, and the bare columns compare
the model with the flat block whose derates were removed.

SS, 0.63 V 100 C:

===============  =====  =====  ======  ======  ============  ====================  ======================
Port group       Ports  Check  Flat    Model   Model - flat  Derated model - flat  Bare model - bare flat
===============  =====  =====  ======  ======  ============  ====================  ======================
sample input     52     setup  172.0   210.1   +38.1         +38.1                 0.0
sample input     52     hold   48.4    74.0    +25.7         +25.7                 0.0
``smp_ready``    1      setup  419.4   450.9   +31.5         +0.7                  +0.7
``smp_ready``    1      hold   194.1   271.9   +77.8         +47.0                 +49.5
``llr_ready``    1      setup  81.7    121.0   +39.3         +39.3                 0.0
``llr_ready``    1      hold   83.0    110.2   +27.3         +27.3                 0.0
LLR output       100    setup  414.8   443.5   +28.7         +0.5                  +0.5
LLR output       100    hold   108.2   153.6   +45.3         +20.5                 +21.5
register input   42     setup  2303.1  2314.1  +10.9         +10.9                 0.0
register input   42     hold   45.6    55.0    +9.4          +9.4                  0.0
register output  33     setup  2246.0  2262.8  +16.9         +1.3                  +1.3
register output  33     hold   124.7   147.2   +22.5         +10.2                 +10.7
===============  =====  =====  ======  ======  ============  ====================  ======================

FF:

===============  =====  =====  ======  ======  ============  ====================  ======================
Port group       Ports  Check  Flat    Model   Model - flat  Derated model - flat  Bare model - bare flat
===============  =====  =====  ======  ======  ============  ====================  ======================
sample input     52     setup  411.1   432.9   +21.8         +21.8                 0.0
sample input     52     hold   1.8     16.7    +14.9         +14.9                 0.0
``smp_ready``    1      setup  512.0   531.4   +19.4         +0.7                  +0.6
``smp_ready``    1      hold   116.7   161.6   +44.9         +26.4                 +27.7
``llr_ready``    1      setup  305.6   329.3   +23.7         +23.7                 0.0
``llr_ready``    1      hold   22.1    37.9    +15.8         +15.8                 0.0
LLR output       100    setup  503.8   520.5   +16.7         +0.4                  +0.4
LLR output       100    hold   57.1    81.8    +24.7         +10.1                 +10.7
register input   42     setup  2384.7  2390.4  +5.7          +5.7                  0.0
register input   42     hold   15.0    20.1    +5.1          +5.1                  0.0
register output  33     setup  2358.4  2367.8  +9.4          +1.3                  +1.3
register output  33     hold   61.4    71.6    +10.2         +3.5                  +3.6
===============  =====  =====  ======  ======  ============  ====================  ======================

Clock insertion in ps:

======  ===========  =========  =========  ========  =========  ==========
Corner  Clock        Model min  Model max  Midpoint  Flat mean  Difference
======  ===========  =========  =========  ========  =========  ==========
SS      ``clk``      299.2      435.6      367.4     365.9      +1.5
SS      ``clk_reg``  92.0       106.4      99.2      100.4      -1.2
FF      ``clk``      182.5      265.6      224.0     218.0      +6.0
FF      ``clk_reg``  56.4       62.5       59.4      59.3       +0.1
======  ===========  =========  =========  ========  =========  ==========

Causes
------

Against the flat block without derates, every input check of the model agrees to 0.1 ps and every output
setup to 1.3 ps. ``write_timing_model`` in this OpenROAD sets the SDC's derates aside while it writes the
model, so the models hold underated delays. The integration notes say that the models include the derates,
which is not so.

Each clock-to-output arc holds the late delay of its port only. An output hold check on the model therefore
counts the latest path where the flat block counts the earliest, which gives the 11 to 50 ps at SS in the
last column. The worst case is ``smp_ready``, whose falling edge reaches the port at 537.8 ps in the flat
block's hold path (early derate) and at 615.6 ps through the model::

   flat:     1.356  537.823 v smp_ready (out)
   model:  615.595  615.595 v u_model/smp_ready (dasyure_eq)

Putting the block's cell derates (0.95 early, 1.05 late) on the model's instance at the top brings every
output setup row to within 1.3 ps. It does not change the input rows, because a setup or hold value of the
model folds the data delay and the capture clock delay into one number, while the flat block's derates
lengthen one and shorten the other. The input rows stay optimistic by 5% of the two delays together, up to
39 ps at SS.

The model's insertion delays are the earliest and latest register clock arrivals. Their midpoint falls within
2 ps of the flat block's mean arrival at SS and 6 ps at FF, so the top can count the block's port budgets from
it.

Run and failure check
---------------------

The comparison of both corners took 6 min 2 s with at most 2.0 GB: four sessions of the flat block of about
90 s each, and the wrapper sessions in under a second. A copy of the SS model with its 208 setup and hold arcs
removed made it stop with status 1::

   FAIL: build/h_views_work/accuracy_bad/ss/model_flat.rpt: sample_in setup: no path found

Not compared
------------

- the scan ports, ``scan_en`` and the resets, which are timed by path delay bounds, and the paths from the
  register port to the ``clk`` registers, which are asynchronous crossings;
- the shift mode, and any corner other than SS and FF, for which no model is written;
- input slews other than ideal and output loads other than the budgets' 10 fF, since the model's setup and
  hold values do not depend on the input slew while the flat block's do;
- the views' SDC and the scan netlist.

No compared path passes through an SRAM.
