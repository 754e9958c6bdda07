=====================================
r07: own checks on the placed design
=====================================

The project's own checks (scripts/checks) ran on the 8-lane placed database of r03 (RTL 320c196, flow of
commit 17adc6d, ``3_place.odb`` with parasitics estimated from placement), and once each on an input made wrong
on purpose. The power figures rest on placement parasitics, no clock tree and typical-only SRAM views, so they
are estimates until the routed database is measured. Operand isolation was measured on the RTL workload run.

1. Scan shift (scripts/checks/scan_shift.py)
--------------------------------------------------------------------------------

Bad input: the netlist written from the database, with the scan input of the 500th scan flop tied low
(tests/checks/cut_scan_chain.py).

::

    python3 tests/checks/cut_scan_chain.py build/checks/scan/netlist.v build/checks/bad/cut_netlist.v
    cut the chain at \u_engine/gen_lane[0].u_lane/gen_store[0].gen_entries.entry[105]$_DFF_P_, whose scan input \u_engine/gen_lane[5].u_lane/_00579_  is now tied low

    python3 scripts/checks/scan_shift.py --odb build/checks/dev16/3_place.odb --work build/checks/scan_cut \
      --netlist build/checks/bad/cut_netlist.v          # exit 1
    chain 7: before edge 1100 the output is 1, expected 0
    chain 7: before edge 1103 the output is 1, expected 0
    chain 7: before edge 1106 the output is 1, expected 0
    chain 0: 1100 flops, 256 bits arrived after 1100 edges
    ...
    FAIL: chain 7 of 1099 flops: 128 of 256 bits wrong, 0 unknown
    ...
    FIGURE scan_chains_passing 11
    FIGURE scan_shift_edges 1100
    FAIL: 1 of 12 chains shift wrongly
    PENDING: scan_shift  11 of 12 chains shift correctly in 3_place.odb
    FAIL: scan shift simulation

The same database without the cut passed: all 12 chains (1,100 and 11 x 1,099 flops, chain 0 not
inverted, the others inverted) delivered 256 bits after exactly their length, in 4 min 45 s of Icarus.

2. Reset and unknown outputs (scripts/checks/reset_x.py)
--------------------------------------------------------------------------------

Bad input: rtl/intake.sv with the reset of `position` removed (tests/checks/replace_text.py).

::

    python3 tests/checks/replace_text.py rtl/intake.sv build/checks/bad/intake.sv "position  <= 8'd0;" ""
    python3 scripts/checks/reset_x.py --work build/checks/reset_x_bad \
      --replace rtl/intake.sv=build/checks/bad/intake.sv  # exit 1
    FAIL: smp_ready is x at 205.800 ns
    FAIL: smp_ready is x at 206.976 ns
    ...
    FIGURE reset_x_samples 833
    FIGURE reset_x_unknown 506
    PENDING: reset_x  506 unknown output samples after the resets with intake.sv
    FAIL: outputs unknown after the resets

Unchanged RTL: FIGURE reset_x_unknown 0, PASS (ID read back as 0x44510001).

3. Power ratios (scripts/checks/power_ratio.py)
--------------------------------------------------------------------------------

Bad input: build/checks/bad/slvt8.odb, the 8-lane placed database with every cell moved to its SLVT twin
(tests/checks/slvt_database.tcl), which keeps the function and raises leakage.

::

    CHECK_ODB=build/checks/db8/3_place.odb BAD_ODB=build/checks/bad/slvt8.odb \
      openroad -no_splash -no_init -exit tests/checks/slvt_database.tcl
    moved 121633 cells to SLVT
    python3 scripts/checks/power_ratio.py --odb build/checks/bad/slvt8.odb --work build/checks/power8_slvt --threads 4

    (exit 1, 30 min with 4 threads)
    database slvt8.odb, parasitics estimated from placement
    SS 0.63 V 100 C, workload: standard cells 26.404 mW (7.820 mW leakage), macros 12.328 mW, 100.0% of pins annotated
    SS 0.63 V 100 C, quarter: standard cells 13.383 mW (8.426 mW leakage), macros 11.069 mW, 100.0% of pins annotated
    SS 0.63 V 100 C, idle: standard cells 11.473 mW (11.139 mW leakage), macros 9.923 mW, 100.0% of pins annotated
    FIGURE power_idle_ratio_ss_pct 43.45
    FIGURE power_quarter_ratio_ss_pct 50.68
    typical, workload: standard cells 21.368 mW (1.287 mW leakage), macros 12.845 mW, 100.0% of pins annotated
    typical, quarter: standard cells 6.741 mW (1.387 mW leakage), macros 11.069 mW, 100.0% of pins annotated
    typical, idle: standard cells 2.192 mW (1.848 mW leakage), macros 9.923 mW, 100.0% of pins annotated
    FIGURE power_idle_ratio_tt_pct 10.26
    FIGURE power_quarter_ratio_tt_pct 31.55
    PENDING: power_idle_ratio  43.4% of full load at SS 0.63 V 100 C, slvt8.odb with estimated parasitics
    PENDING: power_quarter_ratio  50.7% of full load at SS 0.63 V 100 C, slvt8.odb with estimated parasitics
    FAIL: 2 power ratios above their limits

A first attempt used the database with the engine's clock gates bypassed (ungated8.odb, as in 4 below).
The check failed there too, but on the bench and not on a ratio: without its gates the engine no longer
holds its registers, and the netlist workload run stopped with
`BENCH FAIL at 15944.796 ns: LLR mismatch: burst 0 ... beat 0 ... LLR 0 got 0 expected 15` and
`FAIL: the netlist workload run failed, see .../power8_bad/workload.log`. Clock gates in this design are
functional enables, so that input cannot show the ratio logic.

The unchanged 8-lane database passed (31 min with 2 threads)::

    python3 scripts/checks/power_ratio.py --odb build/checks/db8/3_place.odb --work build/checks/power8 --threads 2
    database 3_place.odb, parasitics estimated from placement
    SS 0.63 V 100 C, workload: standard cells 14.116 mW (0.715 mW leakage), macros 11.731 mW, 100.0% of pins annotated
    SS 0.63 V 100 C, quarter: standard cells 4.379 mW (0.760 mW leakage), macros 11.069 mW, 100.0% of pins annotated
    SS 0.63 V 100 C, idle: standard cells 1.186 mW (0.924 mW leakage), macros 9.923 mW, 100.0% of pins annotated
    FIGURE power_idle_ratio_ss_pct 8.41
    FIGURE power_quarter_ratio_ss_pct 31.02
    typical, workload: standard cells 16.960 mW (0.075 mW leakage), macros 12.535 mW, 100.0% of pins annotated
    typical, quarter: standard cells 4.616 mW (0.080 mW leakage), macros 11.069 mW, 100.0% of pins annotated
    typical, idle: standard cells 0.414 mW (0.100 mW leakage), macros 9.923 mW, 100.0% of pins annotated
    FIGURE power_idle_ratio_tt_pct 2.44
    FIGURE power_quarter_ratio_tt_pct 27.22
    PASS: standard-cell power ratios

The 16-lane development database (22% SLVT after placement) failed on its own at SS, on leakage::

    python3 scripts/checks/power_ratio.py --odb build/checks/dev16/3_place.odb --work build/checks/power16 \
      --threads 2 --replace rtl/dasyure_pkg.sv=build/checks/rtl16/rtl/dasyure_pkg.sv    # exit 1
    SS 0.63 V 100 C, workload: standard cells 21.840 mW (2.732 mW leakage), ...
    SS 0.63 V 100 C, quarter: standard cells 8.052 mW (2.965 mW leakage), ...
    SS 0.63 V 100 C, idle: standard cells 4.394 mW (4.131 mW leakage), ...
    FIGURE power_idle_ratio_ss_pct 20.12
    FIGURE power_quarter_ratio_ss_pct 36.87
    FIGURE power_idle_ratio_tt_pct 4.03
    FIGURE power_quarter_ratio_tt_pct 28.06
    PENDING: power_idle_ratio  20.1% of full load at SS 0.63 V 100 C, 3_place.odb with estimated parasitics
    FAIL: 1 power ratios above their limits

4. Clock gating and SLVT share (scripts/checks/clock_gating.tcl)
--------------------------------------------------------------------------------

Bad input: a copy of the database with every clock gate under u_engine bypassed and every buffer and
inverter moved to SLVT (tests/checks/ungated_database.tcl).

::

    CHECK_ODB=build/checks/dev16/3_place.odb BAD_ODB=build/checks/bad/ungated.odb \
      openroad -no_splash -no_init -exit tests/checks/ungated_database.tcl
    bypassed 241 engine clock gates, moved 21600 repeaters to SLVT
    CHECK_ODB=build/checks/bad/ungated.odb openroad -no_splash -no_init -exit scripts/checks/clock_gating.tcl  # exit 1
    flops clocked from gate: 1958
    flops clocked from port: 11235
    FIGURE gated_flop_share_pct 14.84
    cells 162951, SLVT 57921
    FIGURE slvt_cell_share_pct 35.55
    FAIL: 14.84% of flops are behind clock gates, at least 90.0% required
    PENDING: clock_gating_share  14.8% of 13193 flops behind clock gates in ungated.odb
    FAIL: 35.55% of cells are SLVT, at most 25.0% allowed
    PENDING: slvt_share  35.5% of 162951 cells are SLVT in ungated.odb

A missing database also fails: `FAIL: ORD-0007`, exit 1.

5. Operand isolation (scripts/checks/operand_isolation.py)
--------------------------------------------------------------------------------

Bad input: rtl/lane.sv with the clock gate of operand B always enabled.

::

    python3 tests/checks/replace_text.py rtl/lane.sv build/checks/bad/lane.sv ".enable(ctrl.op_b | rst)," ".enable(1'b1),"
    python3 scripts/checks/operand_isolation.py --work build/checks/isolation_bad --threads 2 \
      --replace rtl/lane.sv=build/checks/bad/lane.sv    # exit 1
    workload window 958 to 148888 ns, 125790 cycles
    lane: 8 multiplier(s), 727040 products kept, 279280 discarded, operands toggled in 34053 discarded cycles (12.19%)
    gain: 1 multiplier(s), 45450 products kept, 80340 discarded, operands toggled in 0 discarded cycles (0.00%)
    wide: 1 multiplier(s), 49460 products kept, 76330 discarded, operands toggled in 0 discarded cycles (0.00%)
    filter: 1 multiplier(s), 4640 products kept, 121150 discarded, operands toggled in 0 discarded cycles (0.00%)
    demapper: 1 multiplier(s), 1160 products kept, 124630 discarded, operands toggled in 10 discarded cycles (0.01%)
    FIGURE operand_toggle_discarded_pct 5.00
    PENDING: operand_isolation  operands toggle in 5.0% of discarded cycles over the RTL workload run, most in the lane multipliers
    FAIL: operands toggle in 5.00% of discarded cycles, under 2.0% required

Unchanged RTL: FIGURE operand_toggle_discarded_pct 0.00, PASS.

Passing figures on the 8-lane placed database
--------------------------------------------------------------------------------

::

    | Check | Figure | Value |
    |---|---|---|
    | scan_shift.py | scan_chains_passing (7 x 877, 5 x 876 flops) | 12 |
    | reset_x.py, RTL as Yosys elaborates it | reset_x_unknown | 0 |
    | reset_x.py --netlist 1_2_yosys.v (8 lanes) | reset_x_unknown | 0 |
    | power_ratio.py | power_idle_ratio_ss_pct / _tt_pct | 8.41 / 2.44 |
    | power_ratio.py | power_quarter_ratio_ss_pct / _tt_pct | 31.02 / 27.22 |
    | clock_gating.tcl | gated_flop_share_pct | 97.63 |
    | clock_gating.tcl | slvt_cell_share_pct | 0.72 |
    | operand_isolation.py (RTL workload run) | operand_toggle_discarded_pct | 0.00 |
