=====================================
Dasyure-EQ runs
=====================================

Each run that decided something has a record below. Timing is setup at SS 0.63 V 100 C in the functional
constraints, with scan flops, clock gates, 5% derates and 35 ps uncertainty. Hold before the clock tree is
taken with ideal clocks and is only a guide. Areas are standard cells without the six SRAMs (5,921 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - LANES
     - Stage reached
     - Cells
     - Area um2
     - WNS ps
     - TNS ns
     - Hold WNS ps
     - Overflow
     - DRC
   * - r01
     - 85d9930
     - 16
     - detailed placement
     - 165,527 (synthesis)
     - 19,486 (synthesis)
     - -45.1
     - -8.3
     -
     -
     -
   * - r02
     - 85d9930
     - 16
     - detailed placement
     - 175,515
     - 21,154
     - -143.3
     - -232.1
     - -14.4
     -
     -
   * - r03
     - 320c196
     - 8
     - detailed placement
     - 122,490
     - 15,013
     - -142.2
     - -169.5
     - -15.2
     -
     -
   * - r04
     - 85d9930
     - 16
     - clock tree
     - 190,982
     - 21,734 (before repair)
     - -76.4 (flow SDC)
     - -127.8
     - -115.2
     -
     -
   * - r05
     - 320c196
     - 8
     - global route
     - 131,629 (clock tree)
     - 16,133 (clock tree)
     - -131.1 (flow SDC)
     - -158.3 (clock tree)
     - 20.0
     - 0
     - 36,448 (first routing iteration)

   * - r06
     - 7051194
     - 8
     - detailed placement
     - 114,509
     -
     - -45.1
     - -0.5
     -
     -
     -
   * - r08
     - 7051194
     - 8
     - global route
     - 122,418
     - 15,718
     - +8.7 (flow SDC)
     - 0.0
     - 15.3
     - 0
     -
   * - r09
     - 7051194
     - 8
     - GDS, whole sign-off run
     - 126,095
     - 15,718
     - +4.9
     - 0.0
     - +5.1 (shift mode -280.5)
     - 0
     - 0 router, 6 deck markers
   * - r10
     - 7051194
     - 8
     - ECO stopped in detailed route
     -
     -
     -
     -
     -
     -
     - 1,336,811 at 40% of the first pass
   * - r11
     - 7051194
     - 8
     - GDS, timing sign-off checks
     - 125,772
     -
     - +13.5
     - 0.0
     - +1.6
     - 0
     - 0 router
   * - r12
     - 7051194
     - 8
     - GDS, whole sign-off run, own checks
     - 125,821
     - 15,744
     - +6.46
     - 0.0
     - +0.18
     - 0
     - 0 router, 0 deck
   * - r13
     - 7051194
     - 8
     - ``make signoff`` from a clean checkout
     - 125,772
     - 15,709
     - +13.9
     - 0.0
     - +1.35
     - 0
     - 0 router, 6 deck

   * - r14
     - 7051194
     - 8
     - global route
     -
     - 15,841
     - +14.5 (flow SDC)
     - 0.0
     - +12.0
     - 0
     -

   * - r15
     - 7051194
     - 8
     - ``make signoff`` from a clean checkout (18c63f5), stopped at LVS of the ECO's GDS
     - 122,834
     - 15,734
     - +18.8 (ECO's extraction)
     - 0.0
     - +10.5 (ECO's extraction)
     - 0
     - 0 router
   * - r16
     - 7051194
     - 8
     - r15's build continued at d23a3f8: ECO, views, whole sign-off run, own checks
     - 122,834
     - 15,734
     - +18.8
     - 0.0
     - +10.5
     - 0
     - 0 router, 0 deck
   * - r17
     - 7051194
     - 8
     - ``make signoff`` from a clean checkout (3f0d24d), then the release run at 48e9beb: release 1.0
     - 122,834
     - 15,734
     - +17.1
     - 0.0
     - +10.7
     - 0
     - 0 router, 0 deck
   * - r18
     - 7051194
     - 8
     - ``make signoff`` from a clean checkout (3b4a434), ``SIGNOFF PASS`` in the run itself; r17's route repeated
     - 122,834
     - 15,734
     - +17.1
     - 0.0
     - +10.7
     - 0
     - 0 router, 0 deck
   * - r19
     - 7051194
     - 8
     - release 1.0.1 flow (4a8d311) from a clean checkout; recorded to the detailed route
     - not read
     - not read
     - +15.0 (global route)
     - 0.0 (global route)
     - +20.0 (global route)
     - 0
     - 0 router
   * - r20
     - 7051194
     - 8
     - release 1.0.1 (268fb12, ECO at ce8d6f6) from a clean checkout, signed off but for release 1.0's views
     - 122,504
     - 15,722
     - +18.5
     - 0.0
     - +12.4
     - 0
     - 0 router, deck pass
   * - r21
     - 7051194
     - 8
     - release 1.0.1 (f4e9378) from a clean checkout, signed off, views rebuilt byte for byte
     - 122,504
     - 15,722
     - +18.5
     - 0.0
     - +12.4
     - 0
     - 0 router, deck pass
   * - r22
     - 7051194
     - 8
     - r21's global route routed again with a router seed; views against release 1.0.1's: beyond tolerance
     - 122,504
     - 15,722
     - +17.7 (before the ECO)
     - 0.0
     - +10.2 (before the ECO)
     - 0
     - 0 router

``signoff.csv`` holds the main figures of the last recorded sign-off run. It is written by
``signoff run signoff/dasyure_eq.toml --record`` (r17, the whole run inside ``make signoff``; r18's run recorded
the same file byte for byte) and is not edited by hand.

Records
=======

- :doc:`first_placement`: r01, the first synthesis and placement at 16 lanes.
- :doc:`r02_lanes`: r02, a second placement at 16 lanes and the choice of LANES = 8.
- :doc:`r03_placement_8_lanes`: the first placement at 8 lanes.
- :doc:`r04_clock_tree_16_lanes`: the first clock tree, at 16 lanes, and its hold misses.
- :doc:`r05_clock_tree_8_lanes`: the clock tree and global route at 8 lanes, with SRAM clock buffers, grouped chains and the shift-mode crossing exceptions.
- :doc:`flow_checks`: the flow's own checks, each seen to fail on a bad input.
- :doc:`r06_engine_paths`: r06, the engine's long paths closed in the RTL.
- :doc:`r07_own_checks`: r07, the project's own checks on the 8-lane placed database, each also seen to fail.
- :doc:`r08_clock_tree_global_route`: r08, the clock tree and global route of the r06 RTL, which meet setup and hold, and the SRAM clock buffers moved to the SRAM pins.
- :doc:`mutant_survivors`: the survivors of the mutant draw and the tests they needed.
- :doc:`r09_first_full_pass`: r09, the first routed database and GDS, and its first whole sign-off run.
- :doc:`r10_eco_attempt`: r10, the first ECO attempt on the routed database, stopped in its detailed route.
- :doc:`r11_tree_fixes`: r11, the port register step in the tree stage and the slew margin at the global route, routed and timed.
- :doc:`r12_supply_grid`: r12, the denser supply grid, the port register step aimed at the furthest register and a 35% slew margin; IR drop and DRC pass.
- :doc:`r13_clean_signoff`: r13, the first ``make signoff`` in one go from a clean checkout (commit eb88af0), with every check reporting.
- :doc:`r14_closure_causes`: r14, the sign-off misses of r12 fixed at their causes (chain ends, scan enable tree, leaf span, port budget reference), the ECO's route tried on r12, the route's repeatability and the DRC classes.
- :doc:`views_accuracy`: the hand-off timing models of r12 against the flat block, and their outline area.
- :doc:`area_by_unit`: cells and area by unit, frozen netlist against r12.
- :doc:`power_table`: power and IR drop of r12 for the top level.
- :doc:`r15_r16_clean_closure`: r15 and r16, ``make signoff`` from a clean checkout with the ECO stage; every sign-off item passes, and the three stale pending rows are removed.
- :doc:`r17_release_1_0`: r17, ``make signoff`` from a clean checkout of 3f0d24d and the release run at 48e9beb (release 1.0, ``SIGNOFF PASS``); the router repeat test.
- :doc:`r18_repeatable_signoff`: r18, ``make signoff`` from a clean checkout of 3b4a434 with the flow's address-space randomization off: ``SIGNOFF PASS`` in the run itself, the route and views of r17 repeated byte for byte.
- :doc:`r19_port_boundary`: r19, the release 1.0.1 flow with fixed port buffers, from a clean checkout of 4a8d311; recorded to the end of the detailed route.
- :doc:`release_1_1_crossings`: release 1.1's trip counts moved behind the configuration gate, and the crossings check that fails on the earlier patch and passes on the mend.
- :doc:`r20_release_1_0_1`: r20, release 1.0.1 from a clean checkout: the route repeats r19's on another machine, the ECO leaves it alone, every sign-off item but the old views passes, IR at both bump phases; its views become release 1.0.1's.
- :doc:`r21_release_1_0_1_signed_off`: r21, ``make signoff`` from a clean checkout of f4e9378, the first commit with release 1.0.1's views: ``SIGNOFF PASS`` with ``[[rebuilt]]``, every own check passing, the views rebuilt byte for byte, and the release run on the same build; release 1.0.1 is f4e9378.
- :doc:`r22_route_repeat`: r22, ``make route-repeat`` on r21's build: a second route of the same global route with a router seed; its views differ from release 1.0.1's up to 27 times ``[[rebuilt]]``'s allowance (the clock tree's insertion by up to 10.5 ps), and its ECO takes the other branch of the clock round.
