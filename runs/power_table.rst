===============================================
Power and IR drop table for the top level (r12)
===============================================

The top level needs the block's power at full load, at 25% load and at idle, at SS 0.63 V 100 C and at
typical, together with its static IR drop and the supply points that the drop assumes.
``scripts/views/power_table.py`` collects these figures from two runs of r12's routed database and writes them
as three small CSV files. Nothing is simulated or solved again.

- Power comes from the reports that the project's own power check (``scripts/checks/power_ratio.py``) left in
  ``build/checks/power`` when ``make checks FLOW_BUILD=build/flow_r12`` ran on ``6_final.odb`` with its SPEF.
  That check simulates the bench's workload, quarter and idle runs on the routed netlist and reports power
  in OpenROAD at both corners. Its power part took about 28 min on 4 threads (08:04 to 08:32 UTC, from the
  files' times). The reports were complete, so we did not run it again.
- IR drop is quoted from the sign-off run of r12 (``build/signoff_r12/report.json``, items ``drop/VDD`` and
  ``drop/VSS`` of the ``ir`` check). The script does not recompute the drop.

::

   python3 scripts/views/power_table.py --odb build/flow_r12/results/asap7/dasyure_eq/base/6_final.odb \
     --power build/checks/power --signoff build/signoff_r12 --out build/h_power/views      # 0.5 s

The script writes ``dasyure_eq_power.csv``, ``dasyure_eq_ir.csv`` and ``dasyure_eq_supply_points.csv``, and
each file has a generated-by header. It ties the sign-off figures to the database through the database's
SHA-256 in the report's inputs. The power reports do not name their database, so for them it can only
require a report newer than the database, with extracted parasitics and at least 95% of pins annotated. It
also checks that the feed points in ``signoff/dasyure_eq.toml`` are the ones the ``ir`` run solved and the
ones ``scripts/flow/bump_sources.py`` places.

Power
-----

Figures in mW, r12, extracted parasitics, 100.0% of pins annotated in every run. "Cells" is the standard
cells alone, and "SRAMs" is the six macros.

.. list-table::
   :header-rows: 1

   * - Corner
     - Load
     - Total
     - Internal
     - Switching
     - Leakage
     - Cells (leakage)
     - SRAMs (leakage)
     - SRAM share
   * - SS 0.63 V 100 C
     - full
     - 32.25 (est.)
     - 23.39 (est.)
     - 7.27
     - 1.59 (est.)
     - 17.76 (0.82)
     - 14.49 (0.77) (est.)
     - 44.9% (est.)
   * - SS 0.63 V 100 C
     - 25%
     - 16.84 (est.)
     - 13.19 (est.)
     - 1.99
     - 1.66 (est.)
     - 5.77 (0.88)
     - 11.07 (0.77) (est.)
     - 65.7% (est.)
   * - SS 0.63 V 100 C
     - idle
     - 11.82 (est.)
     - 9.76 (est.)
     - 0.23
     - 1.84 (est.)
     - 1.90 (1.06)
     - 9.92 (0.77) (est.)
     - 83.9% (est.)
   * - typical
     - full
     - 35.78 (est.)
     - 25.50 (est.)
     - 9.42
     - 0.86 (est.)
     - 21.29 (0.09)
     - 14.49 (0.77) (est.)
     - 40.5% (est.)
   * - typical
     - 25%
     - 17.27 (est.)
     - 13.82 (est.)
     - 2.58
     - 0.87 (est.)
     - 6.20 (0.09)
     - 11.07 (0.77) (est.)
     - 64.1% (est.)
   * - typical
     - idle
     - 11.07 (est.)
     - 9.89 (est.)
     - 0.30
     - 0.89 (est.)
     - 1.15 (0.11)
     - 9.92 (0.77) (est.)
     - 89.6% (est.)

The report gives no switching power for the macros, so the switching column is the standard cells' alone.
Because the SRAMs' power is the same at both corners, the block's total at full load is higher at typical
than at SS, where the standard cells run at 0.63 V. For leakage the order is the other way round. The
standard cells leak more at idle than at full load because the kit's leakage depends on the cells' states.

IR drop
-------

Static drop from the sign-off ``ir`` check of r12, in the tool's words::

   drop/VDD  pass  0.87643 % (at most 2), 6.14 mV at sram_clock_u_engine_u_pram1_buffer (237.924, 136.35)
   drop/VSS  pass  1.222 % (at most 2), 8.55 mV at clkbuf_0_u_burst_ctrl/ctrl_clk_regs (57.132, 20.52)

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Of 0.7 V
     - Limit
     - Supply points
   * - VDD
     - 6.14 mV (est.)
     - 0.88% (est.)
     - 2%
     - 54, on 18 bumps
   * - VSS
     - 8.55 mV (est.)
     - 1.22% (est.)
     - 2%
     - 30, on 10 bumps

The check uses the typical corner's supply, 0.7 V (``set ::so::volts "0.7"`` in its script, and the solver's
``Supply voltage : 7.00e-01 V``). Per ``signoff help layout``, the power it applies is the power check's
typical-corner figure. Here that is 43.77 mW for the workload in mode ``func``, of which 22.65 mW is in the
SRAMs. The feed points assume one bump every 50 um in x and in y for each net, with the first VDD bump at
(15, 18) um and the first VSS bump at (40, 43) um. Each bump lands on the nearest M9 strap of its net and
feeds it at three points 6 um apart. The supply is ideal at every point.

Estimates
---------

- Every figure that includes the SRAMs is an estimate. This covers the block's total, internal and leakage
  power, the SRAM columns and the SRAM share. The kit's SRAM Liberty (``fakeram_256x64``,
  ``fakeram7_64x256``) is characterized at 0.7 V 25 C only, and the power check reads it at both corners.
  At SS the SRAMs therefore draw their typical power, and their leakage is the 25 C figure (128.9 uW per
  macro, 0.77 mW for six), well below what they would leak at 100 C.
- These views charge 1.345 pJ on each clock edge whatever the enable is. This clock energy makes up most
  of the SRAMs' 9.9 mW at idle, so the idle shares of 84% and 90% say more about the example memories than
  about the block.
- The IR drop is an estimate for the same reason. Sign-off adds the specification's SRAM power (2 mW for
  each P SRAM and 1 mW for each window SRAM, ``power.macro_mw``) to the Liberty's. This accounts for the
  difference between its 43.77 mW and the 35.78 mW of the table at typical full load. The two also use
  different gate-level workload runs, so their standard-cell figures differ slightly (21.12 mW against
  21.29 mW).
- The standard cells' figures are measured on the routed netlist with extracted parasitics.

Not measured
------------

- Glitch power. The activity comes from netlist runs without cell delays.
- Power at FF, SRAM power at SS, and any corner between.
- IR drop at SS, at 25% load or at idle, dynamic drop, and current density (``*.current.csv`` is written
  but not judged). The top's drop from its bumps to the block's straps comes on top of these figures.
- The power reports were not regenerated for this table. If the table is made for another database, its
  power check must be run again first, because the script can hold the reports to the database only by
  their dates.

Bad inputs
----------

The script was run once on each of the inputs below, each made wrong on purpose in a copy. Every run exited
with code 1 and wrote no file::

   power_SS_idle.json with the total leakage replaced by "n/a"
   FAIL: build/h_power/bad/power_text/power_SS_idle.json Total leakage: 'n/a' is not a number
   power_TT_quarter.json removed
   FAIL: no file build/h_power/bad/power_missing/power_TT_quarter.json
   report.json without the item drop/VSS
   FAIL: build/h_power/bad/signoff/report.json has no item drop/VSS in its ir check
   --odb 5_route.odb instead of 6_final.odb
   FAIL: build/signoff_r12/report.json was not made from build/flow_r12/results/asap7/dasyure_eq/base/5_route.odb
