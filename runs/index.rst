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

Records
=======

- :doc:`first_placement`: r01, the first synthesis and placement at 16 lanes.
- :doc:`r02_lanes`: r02, a second placement at 16 lanes and the choice of LANES = 8.
- :doc:`r03_placement_8_lanes`: the first placement at 8 lanes.
- :doc:`flow_checks`: the flow's own checks, each seen to fail on a bad input.
