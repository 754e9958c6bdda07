=====================================
r09: first full pass
=====================================

The RTL of commit 7051194 went through the whole flow for the first time, from placement to GDS, with the
flow of commit c8898d2 (``make final``, 8 threads). The routed database was then judged by the whole
sign-off run (``signoff run signoff/dasyure_eq.toml -D variant=base``, 8 jobs, 36 min) and by the project's
own checks (``make checks`` on ``base/6_final.odb`` with its SPEF). The ECO stage did not exist yet, so this
is the database before any ECO.

.. image:: img/r09_layout.png

The routed layout: P SRAMs in the north corners, window SRAM pairs in the south corners, the M8 and M9
supply mesh over everything, the pins on the south edge between the window pairs.

Flow
----

Placement, tree and global route repeat r08 apart from two net names. The scan lockup latch's output and
the SRAM clock buffers' outputs had shared their names with instances, which is not legal Verilog and left
those nets without parasitics from a SPEF. The first route attempt of this run was stopped after its global
route for that reason, the buffers were renamed, and the run was made again from the clock tree.

Detailed routing converged in eight iterations on 8 threads, in 1 h 22 min with a peak of 35.3 GB::

   [INFO DRT-0199]   Number of violations = 36417.
   [INFO DRT-0199]   Number of violations = 3892.
   [INFO DRT-0199]   Number of violations = 2670.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 655797 um.
   Total number of vias = 1220044.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report, with one extraction read for both corners, gives::

   worst slack max 4.87
   finish__timing__hold__ws 8.56981
   finish__timing__drv__max_slew 97
   finish__design__instance__count 126095

The worst setup path is a register port crossing, from ``u_reg_port/addr[2]`` to ``u_regs/code0[7]``, held
to one compute period by its maximum delay. It runs from the register port in the middle of the south edge
to the configuration registers in the east half.

.. image:: img/r09_worst_path.png

The congestion map of the routed design shows the densest routing in the band of lanes under the P SRAMs,
as the global route of r08 predicted.

.. image:: img/r09_congestion.png

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 22 checks passed and these failures, in the tool's words::

   FAIL  structure    6 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[26], ...
   FAIL  electrical   slew/func/SS: 97 pins over; worst u_engine/gen_lane[2].u_lane/gen_store[1].
                      gen_entries.entry[57]$_DFF_P_/SE 0.3605 ns (at most 0.32)
   FAIL  slack        hold/shift/SS: -0.28047 ns (at least 0), u_reg_port/wdata[16]$_DFF_P_/QN to
                      u_regs/code1[16]$_SDFFE_PP0P_/D; 121 of 22537 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk: 0.094973 ns (at most 0.0588), u_filter/done$_SDFF_PP0_/CLK
                      at 0.5049, mean 0.4099; 213 of 247 port registers over
                      slew/func/TT: 60.62 ps (at most 60), u_engine/u_update_ctrl/p_ce[1]$_SDFF_PP0_/CLK
   FAIL  ir           drop/VDD: 2.8986 % (at most 2), 20.3 mV at clkbuf_regs_3_clk (57.132, 20.79)
                      drop/VSS: 4.6134 % (at most 2), 32.3 mV at u_window0/u_ram (9.44, 21.888)
   FAIL  drc          rule/M6.W.2: 6 of 'Max. vertical width of M6 : 640nm' at (39.00, 5.08), ...
   ERROR record       runs/signoff.csv has no row for dasyure_eq

Bench, gate simulation, coverage, mutants, equivalence, RTL match, crossings, placement, macros, grid,
routing, LVS, parasitics, corners, power, sdc, constrained, exceptions and goals passed. Power at the
workload is 43.8 mW at typical. The DRC deck ran on 79 of the die's 392 windows, so the other windows are
not yet checked.

A second whole run on the same database, after the configuration fixes below (unread inputs listed, the
shift-mode exception), ended with 24 checks passed and ``ir``, ``drc``, ``clocks`` and ``electrical`` failed,
with the same figures as above. Structure and slack (42 of 42 items) pass. It ran with ``--record`` and wrote
``runs/signoff.csv``, which the ``record`` check compares later runs with.

Diagnosis
---------

- **Unread inputs.** No writable register has bits above 25 (the training code), so write data bits 31
  to 26 reach nothing. They are now listed as unread, with that reason.
- **Shift-mode hold.** In shift mode both clocks run in phase, and the functional paths from the
  ``clk_reg`` flops to the configuration registers are timed as if synchronous. The ``clk`` tree reaches
  those registers 380 ps after the ``clk_reg`` tree. These paths end at functional D inputs, which a scan
  flop ignores while ``scan_en`` is high, and no chain passes from ``clk_reg`` to ``clk`` because the
  ``clk_reg`` flops end chain 11. Shift mode now drops the hold check from ``clk_reg`` to ``clk`` in a file
  of its own (``constraints/shift.sdc``), which leaves the flow's constraints and databases unchanged.
- **Port skew.** The tree builder balanced the branch of ungated registers, which holds the port
  registers, to the latest branch through a chain of 18 delay buffers of about 17 ps. Its registers are
  clocked 70 to 95 ps after the mean of all registers. The ECO's first round takes buffers off that chain.
- **Clock pin slew.** Two update controller flops stay just over 60 ps at typical on a BUFx8 leaf. The
  ECO's first round upsizes the leaf buffers of clock pins over 55 ps.
- **Scan enable slew.** The scan enable tree reaches 97 SE pins in the lanes at up to 361 ps against the
  320 ps Liberty limit, with extracted wires. The flow's repair had seen the global route's estimate. The
  ECO's second round repairs it with extracted parasitics.
- **IR drop.** The maps below are drawn from sign-off's own drop report (``scripts/flow/ir_map.py``, the
  worst drop in each 2 um bin, blue for none and red for the net's worst). Both nets drop most in the
  standard cells of the channels beside the west SRAMs, between the window pair and along the P SRAM's
  east side, where the cells' rails reach few M7 straps. VSS also has no bump row of the integration
  notes over the south 15% of the block. This needs a grid change (M7 straps, or M5 and M6 straps, in
  those channels), which reruns the flow from the floorplan. It is not done in this run.
- **M6 width.** The six markers lie over the SRAMs, where the SRAM grid's stacked via from M5 to M8 lands
  a pad as tall as the M8 strap on M6. The fix is in the grid script (a cut limit on that connection), which
  also reruns the flow from the floorplan. It is not done in this run.

.. image:: img/r09_ir_vdd.png

VDD drop, 20.3 mV at worst (2.90%).

.. image:: img/r09_ir_vss.png

VSS drop, 32.3 mV at worst (4.61%).

The flow's own drop analysis, at the flow's default activity (156 mW at SS), reads 84.5 mV on VDD and
68.9 mV on VSS, with every M9 strap fed. Its map shows the same pattern as the sign-off figures, with the
drop following the lanes' cell density.

.. image:: img/r09_flow_ir_drop.png

Own checks
----------

On ``base/6_final.odb`` with its SPEF (``make checks``, 4 threads):

=====================================  =====================  ==============
Check                                  Figure                 Limit
=====================================  =====================  ==============
Floorplan, pins and chains             pass                   
Flops behind clock gates               97.69%                 at least 90%
SLVT share                             0.84%                  at most 25%
Unknown control outputs after reset    0 of 833 samples       0
Operand isolation, RTL and netlist     0.00%, 0.00%           under 2%
Scan shift                             12 chains shift        every chain
Idle power, SS and typical             11.01%, 5.73%          at most 15%
Quarter-load power, SS and typical     32.74%, 29.40%         at most 40%
=====================================  =====================  ==============

The power ratios are standard-cell power from the routed netlist with its SPEF and the bench's activity.
At full load the standard cells take 17.8 mW at SS and 21.3 mW at typical. Every own check passed, in 43 min.

Hand-off views
--------------

``make views`` with ``VIEWS_ODB`` and ``VIEWS_GDS`` set to this database wrote every view in 5 min 26 s,
the first time from a routed database with extracted parasitics. The SS model's ``clk`` to ``llr_valid``
delay at the smallest load is 605.0 ps, the FF model's 352.5 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (global route)
     - r09 (routed)
   * - cells
     - 122,418
     - 126,095 with 3,671 taps and 6 SRAMs
   * - standard-cell area
     - 15,718 um2
     - 15,718 um2 (sign-off)
   * - wire length
     - 843,262 um (global route)
     - 655,797 um
   * - setup WNS at SS
     - +8.71 ps
     - +4.87 ps (sign-off, functional mode)
   * - hold WNS at FF, functional mode
     - +15.31 ps
     - +5.1 ps (sign-off, a scan input path)
   * - hold WNS, shift mode
     - not run
     - -280.5 ps at SS
   * - router violations
     - 
     - 0
   * - IR drop, VDD and VSS
     - not run
     - 2.90% and 4.61%
