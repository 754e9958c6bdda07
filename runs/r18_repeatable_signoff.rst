========================================================================================
r18: make signoff from a clean checkout, with the flow's address-space randomization off
========================================================================================

r18 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 3b4a434, with build/ linked
to an empty folder, started at 20:52:41 and ended at 01:03:00 (4 h 10 min). It ran the flow to GDS, the ECO
stage, the views, the whole sign-off command on the ECO's database, the own checks, the power table and the
models' accuracy. ``signoff/pending`` was empty, and the committed views were those of release 1.0 (r17's).

Commit 3b4a434 differs from release 1.0 (48e9beb) in the Makefile, which now runs the flow's tools and the
views' sessions under ``setarch -R`` (address-space randomization off), and in r17's run record. The RTL, the
constraints, the flow's settings and hooks and the sign-off configuration are those of release 1.0.

The whole sign-off run inside ``make signoff`` ended, in the tool's words::

   PASS  rebuilt      5 of 5 items passed, 0 s
   ...
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dasyure_eq: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed (`The own checks`_). This is the first run in which ``make signoff`` from a clean
checkout gives ``SIGNOFF PASS`` by itself, with no sign-off row in ``signoff/pending``. The ``runs/signoff.csv``
that it recorded is byte-equal to the committed one (r17's), so the commit does not change.

The reason is that the build repeated r17's: from the detailed route on, every database is byte-equal to r17's,
and so are the LEF, both Liberty views, the netlist, the SDC, the pin order and the scan description
(`Repeat test`_).

Stage times and memory
======================

From the stage stamps and the flow's logs. Peak memory is the largest resident size that ``/usr/bin/time`` gives
for each step of a flow stage; for the views, the sign-off command and the own checks it is the largest process
that a sampler saw, reading every 10 s through the whole run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4 min 28 s
     - 0.9 GB
   * - floorplan
     - 1 min 38 s
     - 1.3 GB
   * - placement, scan stitching and the scan enable tree
     - 10 min 43 s
     - 2.1 GB
   * - clock tree, leaf span copies and the tree reports
     - 9 min 32 s
     - 2.7 GB
   * - global route and its repair
     - 16 min 21 s
     - 3.9 GB
   * - detailed route
     - 1 h 42 min 11 s
     - 35.8 GB
   * - fill, final report and GDS
     - 6 min 37 s
     - 4.4 GB
   * - ECO (two rounds, final report and GDS)
     - 21 min 5 s
     - 10.2 GB (sampler)
   * - views
     - 6 min 50 s
     - 3.2 GB (sampler)
   * - sign-off command at ``-j 8``
     - 22 min 3 s
     - 15.8 GB (sampler, a Python process)
   * - own checks
     - 42 min
     - 11.9 GB (sampler, a Python process, 6 s after the sign-off command's report was written, so possibly
       still the sign-off command's; 9.5 GB from 00:14:30 on)
   * - power table and models' accuracy
     - 6 min 34 s
     - 1.9 GB (sampler)

The flow reached GDS in 2 h 31 min, 13 min more than r17. The least free memory that the sampler saw in the whole
run was 10.5 GB, during the detailed route. From 20:53 to 21:23 a second flow run (the repeat
test's ``flow_a``, 8 threads) ran beside it from global placement to the global route, and from 21:37 to 22:00
the pin access test (4 threads, then 1) ran beside the detailed route, so placement, the clock tree, the global
route and the detailed route shared the machine; their times are not a measure of the flow alone. The detailed
route (35.8 GB) is the run's largest process.

Repeat test
===========

r17's record found that two builds of one checkout give the same netlist, placement, tree and route guides, but
databases that differ from global placement on, and routes that differ from the detailed route's first pass on.
Two runs to global placement under ``setarch -R`` had then given databases equal to each other and to r17's.
This run tests the whole flow under ``setarch -R``.

Three builds are compared, all at 8 threads:

- r17: ``make signoff`` of 3f0d24d, randomization on;
- ``flow_a``: the same flow inputs, under ``setarch -R``, run to global placement in the previous session and
  from there to the global route beside r18;
- r18: ``make signoff`` of 3b4a434, under ``setarch -R`` by the Makefile.

Each stage's result was compared by ``scripts/repeat/compare_builds.sh`` (``cmp``, and for a GDS the SHA-256 of
``scripts/repeat/gds_hash.py`` with the header dates masked):

.. list-table::
   :header-rows: 1

   * - Stage result
     - ``flow_a`` against r17
     - r18 against r17
   * - ``1_2_yosys.v``, ``1_synth.sdc``, ``1_synth.odb``, floorplan databases
     - equal
     - equal
   * - ``3_3_place_gp.odb``, ``3_4_place_resized.odb``, ``3_5_place_dp.odb``, ``3_place.odb``
     - equal
     - equal
   * - ``4_cts.odb``
     - equal
     - equal
   * - ``5_1_grt.odb``
     - differ (122,789,811 against 122,789,791 bytes)
     - differ (122,789,795 bytes)
   * - ``5_2_route.odb``, ``5_route.odb``, ``6_final.odb``
     - not run
     - equal
   * - ECO's ``6_final.odb``
     - not run
     - equal
   * - GDS (flow's and ECO's)
     - not run
     - equal once the dates in the library and structure headers (235 records) are masked
   * - views: LEF, SS and FF Liberty, netlist, SDC, pin order, scan description, area table
     - not run
     - equal
   * - views: SPEF
     - not run
     - differ only in the ``*DATE`` line

So, under ``setarch -R``, the databases repeat from synthesis through the clock tree; r17, with randomization
on, happened to give the same ones, where the rerun of r17's record with randomization on had not. The three
global route databases all differ in a few bytes. Their dumps by ``scripts/repeat/dump_odb.py`` (122,988 nets and
126,511 instances each), compared by ``diff``, show what does and does not differ:

- every net with its sign type and the order of its connections, the wire length and the number of route guides,
  and every instance with its master, location and orientation: equal in all three;
- the pin access pattern index of each instance and the preferred access points of each pin: r18 equal to r17;
  in ``flow_a`` two buffers made by the global route's repair (``clone20540`` in orientation MX and
  ``clone20574`` in R0) have their pattern indices 2 and 3 swapped, so the two patterns were numbered in the
  other order. Their access points are the same.

``pin_access`` alone, run twice from r18's ``4_cts.odb`` at 4 threads under ``setarch -R`` by a one-off script
(read the database, ``pin_access``, write each instance's index), gave the same index for every instance (6 min
each). What makes the remaining bytes of the global route databases differ, and the order of the two patterns in
``flow_a``, was not found.

The comparison scripts were seen to report a difference: ``compare_builds.sh`` exits 1 on these databases (the
global route rows), ``gds_hash.py`` gives another hash for a copy of the GDS with one byte changed and stops on a
copy cut off after 1 MB (``bad record length``), and ``dump_odb.py`` gave the two swapped lines above.

The detailed route then read r18's global route database and printed r17's log line for line (pin access, track
assignment, every iteration's violations by layer, 666,617 um), and wrote a byte-equal ``5_2_route.odb``. Where
r15 and r17, both with randomization on, had parted in the first pass, r18 did not. One repeat is not a proof,
and the global route's few differing bytes show that the databases are not yet fully fixed by their inputs;
the Makefile keeps ``setarch -R`` because every run under it so far (three to the clock tree, one through the
whole flow) repeated.

CI on commit f285ba9 (``.ci/run`` in a fresh clone in another folder, empty environment, 8 threads, 1,016 s,
passed) ran the flow to global placement under ``setarch -R`` as well; its ``1_synth.odb``, ``2_floorplan.odb`` and
``3_3_place_gp.odb`` are byte-equal to r18's.

Where the system refuses ``setarch -R`` (some containers do), the Makefile says so in a warning and the flow
runs with randomization on; a build there may then not repeat, as before.

The whole sign-off run
======================

Every group passed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  crossings    6 of 6 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  slack        42 of 42 items passed, 323 s
   PASS  corners      11 of 11 items passed, 324 s
   PASS  exceptions   3 of 3 items passed, 586 s
   PASS  clocks       16 of 16 items passed, 586 s
   PASS  constrained  19 of 19 items passed, 586 s
   PASS  sdc          23 of 23 items passed, 587 s
   PASS  power        4 of 4 items passed, 655 s
   PASS  ir           2 of 2 items passed, 816 s
   PASS  macros       11 of 11 items passed, 823 s
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  routing      6 of 6 items passed, 1167 s
   PASS  mutants      2 of 2 items passed, 1209 s
   PASS  rtl          7 of 7 items passed, 1323 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dasyure_eq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The equivalence group passed with the tool's own note that 50 of 33,410 compare points rest on 20,000 random
cycles rather than a full proof (as in r17). Its ``report.json`` was compared with r17's, field by field: 41 of
1,376 fields differ, and of those 27 are group times, 6 are texts that name the build folder, one is the RTL
simulation's time, two are the hashes of the committed Liberty views (r17's run read r16's) and one the hash of
the GDS (header dates); the rest are ``[[rebuilt]]``'s item and group status and the verdict, which r17 failed
and r18 passes. Every figure of the design is the same as r17's.

The release run (commit 4dc83f1)
================================

Commit 4dc83f1 adds this record, r18's layout picture, the comparison scripts and the README's figures from r18;
the flow reads none of them, so r18's build is also its build. ``signoff run signoff/dasyure_eq.toml --release -j
8 --out build/signoff_release`` ran on r18's build at that commit from 01:06 to 01:26 (1,198 s), with nothing
else on the machine::

   PASS  rebuilt      5 of 5 items passed, 0 s
   ...
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dasyure_eq: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``report.json`` gives ``verdict`` PASS and ``release`` true, and its figures line equals that of the run of
make signoff.

Figures against r12
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r17
     - r18
   * - Verdict of make signoff
     - FAIL on three pending rows
     - FAIL, ``[[rebuilt]]`` only (r16's views)
     - PASS
   * - Setup WNS at SS
     - +6.46 ps
     - +17.1 ps
     - +17.1 ps
   * - Hold WNS at FF
     - +0.18 ps
     - +10.7 ps
     - +10.7 ps
   * - Port skew, ``clk``, at SS and FF
     - 60.4 ps at SS, 1 of 247 over 58.8
     - 19.3 ps, 22.7 ps
     - 19.3 ps, 22.7 ps
   * - Clock pin slew at typical
     - 60.87 ps, 2 pins over 60
     - 44.3 ps
     - 44.3 ps
   * - Worst slew at SS
     - 0.331 ns on scan enable pins, 16 over 0.32
     - 0.253 ns; scan enable 0.208 ns
     - 0.253 ns; scan enable 0.208 ns
   * - IR drop VDD, VSS
     - 0.88%, 1.22%
     - 0.67%, 1.88%
     - 0.67%, 1.88%
   * - DRC
     - 0 judged, 61,292 stock-class markers in 17 rules
     - 0 judged, 59,569 in 17 rules
     - 0 judged, 59,569 in 17 rules (79 of 392 windows)
   * - LVS
     - pass
     - pass
     - pass
   * - Wire length
     - 656,170 um
     - 666,617 um
     - 666,617 um
   * - Placed cells, cell area
     - 122,144, 15,744 um2
     - 122,834, 15,734 um2
     - 122,834, 15,734 um2
   * - Power, workload at typical
     - 43.77 mW
     - 43.80 mW
     - 43.80 mW

The targets table of r17's record holds for r18 unchanged: the design's figures are the same, from a byte-equal
database.

The own checks
==============

``make checks`` on the ECO's database printed::

   utilization at floorplan 54.05% of a 272.700 x 135.270 um core
   scan chains: lengths [900, 900, 900, 900, 900, 900, 899, 899, 899, 899, 899, 899], 10794 scan flops
   PASS: floorplan and scan checks
   FIGURE gated_flop_share_pct 97.69
   FIGURE slvt_cell_share_pct 0.72
   PASS: clock gating and SLVT share
   FIGURE reset_x_unknown 0
   PASS: no control output unknown after the resets          (RTL, 833 samples)
   PASS: no control output unknown after the resets          (synthesized netlist, 833 samples)
   FIGURE operand_toggle_discarded_pct 0.00
   PASS: operand isolation on RTL
   PASS: operand isolation on 6_final.odb
   PASS: scan shift through 12 chains of 899 to 900 flops
   FIGURE power_idle_ratio_ss_pct 10.80
   FIGURE power_quarter_ratio_ss_pct 32.57
   FIGURE power_idle_ratio_tt_pct 5.47
   FIGURE power_quarter_ratio_tt_pct 29.18
   PASS: standard-cell power ratios

(the two reset lines are the check on RTL and on the synthesized netlist; the bracketed notes are added here).
Every figure equals r17's. The power and IR table read 32.3/16.9/11.8 mW at SS (full, 25%, idle) and the drop VDD 4.72 mV
(0.67%), VSS 13.1 mV (1.88%), as in r17.

.. image:: img/r18_layout.png
   :width: 600
   :alt: Routed layout of r18

Not done
========

- Why the three global route databases differ in a few bytes was not found. The detailed route did not depend
  on it in r18, but a later build could.
- ``setarch -R`` fixes the address layout of a process, not the order of threads. The flow's multithreaded steps
  repeated here at 8 threads; nothing shows that they must.
- The stage times of r18 are longer than r17's because other runs shared the machine from 20:53 to 22:00.
