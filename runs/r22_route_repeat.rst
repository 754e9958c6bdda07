=======================================================
r22: two routes of release 1.0.1's global route compared
=======================================================

r22 is ``make route-repeat`` on r21's build (:doc:`r21_release_1_0_1_signed_off`), in a checkout of 61f4b06, whose
flow and view scripts equal those of release 1.0.1 (f4e9378). It copies r21's flow folder, keeps its global route
(``5_1_grt.odb``) and routes it again with the router's net order seeded (``OR_SEED=7``, ``OR_K=1``, 8 threads),
then runs the ECO, writes views of its own and compares their Liberty figures with the committed views, which r21
rebuilt byte for byte. It started at 07:21:55 on the machine of r20 and r21 (15 cores at 2.6 GHz, Intel Xeon with
AVX-512), with nothing else beside it during its first detailed route.

The result: **the two routes' views differ far beyond** ``[[rebuilt]]``'s **tolerance of 1% or 0.5 ps**, and the
ECO's clock round takes the other branch on the second route. Release 1.0.1's port boundary does not make the
views independent of the detailed route. It repeats only where the route repeats, as r19, r20 and r21 did.

The second route
================

The seed makes the route differ from the first pass on. Both routes end with no violation and within 0.11% of
each other's wire length::

   r21 (no seed)   Number of violations = 37355, 5053, 3662, 166, 7, 5, 5, 0
                   Total wire length = 662173 um
   r22 (seed 7)    Number of violations = 37659, 5384, 4093, 175, 9, 4, 4, 1, 1, 1, 1, 0
                   Total wire length = 662895 um
                   Elapsed time: 2:23:37[h:]min:sec. ... Peak memory: 37782980KB.

The flow's report on the second route (``6_report.log`` of the base variant) gives setup +17.7 ps (r21: +18.5) and
the ECO's first report hold +10.2 ps (r21: +12.4), both at TNS 0.

The ECO takes the other branch
==============================

The ECO's clock round moves the port registers' clock branch only when its furthest register is more than 45 ps
from the mean of all registers, since any change in that round routes the whole block again. r21 measured 43.9 ps
and changed nothing. On the second route the same measure read 48.0 ps::

   ECO: furthest port register 48.0 ps from the mean of all registers
   Port registers: 234 port registers on clk at 453.1 ps, all registers at 437.4 ps
   Port registers: branch clkbuf_regs_0_clk behind 13 delay buffers of 18.5 ps, 1 taken out, furthest port register then 34.4 ps from the mean
   ECO: 1 instances added or changed
   ECO: wires of 122581 nets cleared, the block is routed again

So the routed figure that the threshold reads moved by 4.1 ps between two routes of one global route, and r21's
figure lay 1.1 ps under the threshold. A rebuild whose route differs can therefore take a delay buffer out of the
port registers' branch, a step of 13.6 ps in their clock arrival, and route the whole block a third time. The
threshold was set at three quarters of the port skew limit to keep such a choice rare; it is not far enough from
where this design's routes fall.

The views of the second route before the ECO
============================================

Since the ECO's clock round changed nothing on r21 (its final database equals the flow's final database byte for
byte), the views written from the second route's flow database (``base/6_final.odb``) are what the ECO would have
handed off had it made r21's choice. They separate the route's own effect from the ECO's choice. The SS and FF
Liberty views, the LEF, the pin order and the scan description were written from it by the Makefile's view rules
(``VIEWS_ODB`` set to that database, ``VIEWS_THREADS=3``) beside the ECO's second route, 10:12 to 10:30.

The LEF and the pin order equal the committed ones byte for byte; the scan description differs only in its first
line, which names the database it was written from. ``signoff run signoff/dasyure_eq.toml --only rebuilt -D
flow=build/route_repeat/flow -D variant=base -D views=build/route_repeat/views_noeco``::

   FAIL  rebuilt      2 of 5 items passed, 0 s
           fail views/dasyure_eq_ss.lib: 376 entries differ from build/route_repeat/views_noeco/dasyure_eq_ss.lib:
             dasyure_eq/clk/timing/cell_rise/values (471.92429 against 480.89233),
             dasyure_eq/clk/timing/cell_fall/values (508.96899 against 519.51355), ... and 371 more
           fail views/dasyure_eq_ff.lib: 448 entries differ from build/route_repeat/views_noeco/dasyure_eq_ff.lib:
             dasyure_eq/clk/timing/cell_rise/values (302.02887 against 310.72766),
             dasyure_eq/clk_reg/timing/cell_rise/values (66.35332 against 67.20906), ... and 443 more
           fail views/dasyure_eq_scan.txt: differs from build/route_repeat/views_noeco/dasyure_eq_scan.txt

``scripts/views/liberty_difference.py views build/route_repeat/views_noeco --by-port 16`` (excerpt, entry names
shortened and columns headed; a share is the
difference divided by the 1% or 0.5 ps allowance, so 1 is the tolerance and 0.1 the aim)::

   SS: 8920 figures compared, 4369 differ
     largest share of the allowance: 27.295 at reg_rdata[14]/capacitance (0.122 against 0.1553)
     largest time difference: 10.5446 ps at clk/timing()#1/cell_fall (508.96899 against 519.51355)
      share  beyond of differing  port    entry kind
     27.295     6 of   11  reg_rdata[]      capacitance                 (0.122 against 0.1553)
     20.219     7 of   17  llr_data[]       capacitance                 (0.137 against 0.1093)
      9.275     5 of    6  smp_tag[]        fall_constraint/values      (-63.93936 against -69.86946)
      8.365    90 of   96  smp_data[]       fall_constraint/values      (-66.81949 against -72.40907)
      4.009    39 of   52  reg_wdata[]      rise_constraint/values      (3.36 against 5.36471)
      2.970    14 of   24  scan_in[]        fall_constraint/values      (-152.18431 against -156.70378)
      2.645    15 of   16  reg_addr[]       rise_constraint/values      (13.51974 against 14.84235)
      2.072     1 of    2  clk              cell_fall/values            (508.96899 against 519.51355)
   FF: 8920 figures compared, 4338 differ
     largest share of the allowance: 27.295 at reg_rdata[14]/capacitance (0.122 against 0.1553)
     largest time difference: 10.3159 ps at clk/timing()#1/cell_fall (317.26776 against 327.58368)
      8.913     2 of    2  smp_valid        rise_constraint/values      (73.65596 against 67.09123)
      7.081     4 of    4  scan_en          fall_constraint/values      (119.68228 against 128.1572)
      5.398    95 of   96  smp_data[]       rise_constraint/values      (-106.90066 against -112.67078)
      3.251     2 of    2  clk              cell_fall/values            (317.26776 against 327.58368)

The full output is in ``build/route_repeat/liberty_difference_noeco.txt`` of the run; the script's
``--by-port`` listing was added for this record. Given the committed views twice it reports every figure equal;
given an SS view cut off after 5,000 bytes it names 2,813 entries that stand in one file only and exits with 1.
``scripts/repeat/spef_difference.py``, also added for this record, exits with 1 on a parasitics file cut off
after 2,000 bytes ("no nets read").

What differs, and why
=====================

- **The clock tree's insertion.** The ``clk`` insertion arcs moved by 9.0 and 10.5 ps at SS (1.9% and 2.1%) and
  by 8.7 and 10.3 ps at FF. Every entry measured against ``clk`` carries that move: the sample inputs' setup and
  hold constraints (5.6 to 6.1 ps), the LLR outputs' delays (5 to 6 ps), the scan inputs'. The tree's nets were
  routed differently. ``scripts/repeat/spef_difference.py`` on the two SS parasitics files (r21's
  ``build/views/dasyure_eq_ss.spef`` and the second route's)::

     clock nets: 1367 nets, total 4.4415 against 4.4658; each net's difference: median 2.96%, largest 26.38%, 79.9% of nets beyond 1%
     all nets: 122585 nets, total 115.0042 against 115.1583; each net's difference: median 5.77%, largest 905.00%, 82.7% of nets beyond 1%

  The clock nets' total capacitance differs by 0.5%, but four in five clock nets differ by more than 1%, and
  the insertion to a given register adds the differences of the dozen or so nets on its way.
- **The register port.** Its clock ``clk_reg`` moved by 0.9 ps at FF, and the port's inputs by up to 2.0 ps
  (``reg_wdata``) and 1.3 ps (``reg_addr``). The fixed port buffers removed release 1.0's 15 to 17 um of
  route-dependent wire, but the path from the buffer to the capture flop and the ``clk_reg`` branch are still
  routed, and 1.3 to 2 ps is 3 to 4 times the 0.5 ps allowance.
- **The output pins' capacitance.** An output port's capacitance in these views is the wire between its fixed
  port buffer and the pin, 0.11 to 0.16 fF, and the router draws that access differently on another route
  (0.122 against 0.155 fF at ``reg_rdata[14]``). 1% of it is 0.0012 fF, less than any difference of access
  route.

None of these is a hold buffer or a loose boundary cell as in release 1.0; each is the route itself. A
boundary can shorten the routed wire at the pins but cannot take the clock tree's routed insertion out of a
timing model, and the tolerance of 1% or 0.5 ps on a 500 ps insertion and on 0.12 fF of wire holds only when
the route repeats.

The whole repeat
================

The ECO's second route (the whole block routed again after the delay buffer came out, 8 threads, no seed)
started at 09:54 beside the views above, reached 42.5 GB in its progress lines, and ended with no violation::

   Number of violations = 37119, 4744, 3690, 141, 10, 5, 5, 0
   Total wire length = 662190 um

The ECO's timing rounds then changed nothing, and its report gave setup +10.2 ps and hold +6.4 ps (r21: +18.5 and
+12.4), both at TNS 0. ``make route-repeat`` wrote the views and ended at 12:25:52 with exit status 2, as its
comparison failed (the Liberty comparison ran before the ``--by-port`` listing was committed, so it gives the
largest differences only)::

   SS: 8920 figures compared, 4286 differ
     largest share of the allowance: 26.262 at smp_data[8]/fall_constraint (-63.80198 against -47.04613)
     largest time difference: 20.8730 ps at clk/timing()#1/cell_fall (508.96899 against 488.09601)
   FF: 8920 figures compared, 4229 differ
     largest share of the allowance: 26.431 at llr_ready/fall_constraint (40.83681 against 54.05243)
     largest time difference: 13.2156 ps at llr_ready/fall_constraint (40.83681 against 54.05243)
   FAIL  rebuilt      2 of 5 items passed, 0 s
           fail views/dasyure_eq_ss.lib: 525 entries differ ... dasyure_eq/clk/timing/cell_fall/values (508.96899 against 488.09601) and 520 more
           fail views/dasyure_eq_ff.lib: 515 entries differ ... dasyure_eq/llr_ready/timing/rise_constraint/values (151.08327 against 140.05196) and 510 more
           fail views/dasyure_eq_scan.txt: differs from build/route_repeat/views/dasyure_eq_scan.txt
   SIGNOFF FAIL dasyure_eq (not signed off): 0 passed; failed: rebuilt; ...

With the delay buffer out, the ``clk`` insertion fell by 20.9 ps at SS, and the sample and LLR handshake
constraints moved by up to 16.8 ps. The scan description was not compared beyond the verdict; on the views
before the ECO it differed only in the line that names its database, and the one written here names
``build/route_repeat/flow``'s database too. The whole run took 5 h 4 min, two detailed routes of the block
included.

What follows from it
====================

- ``[[rebuilt]]`` passes on a rebuild only where the detailed route repeats. It did at 8 threads on this kind of
  machine for r19, r20 and r21, and did not on the other machine that built release 1.0 (its first pass ended
  with 37,847 violations against 37,858). That is all the repeatability the README claims.
- The ECO's clock-round threshold must move off the routed figure: a choice that routes the whole block again
  should be made before the route, on the clock tree's database, with the branch built short enough that the
  routed figure stays well inside 45 ps at every corner (the FF port skew of 54.4 ps against 58.8, listed in the
  README, has the same cause). That is a flow change and so a new release with its own rebuild; it is not made
  here.
- Whether the route fails to repeat across machines because of the machine (its processor and the library code
  paths it selects) or because of the run's surroundings (the checkout's path, the environment) is not known. A
  first pass alone (about 40 minutes) from another checkout path on this machine would tell the second cheaply;
  it was not run.

Not run or not read
===================

- The per-port listing of the whole repeat's views, and its parasitics comparison (the Makefile's recipe gained
  both after the run had started).
- No layout picture of the second route was drawn: the machine's memory was taken by the ECO's route, and at
  the picture's scale it would show r21's placement, which the second route shares (``runs/img/r20_units_final.png``).
- The whole repeat's own checks and full sign-off run (only ``[[rebuilt]]`` was run on it).
- Only the Liberty views, the LEF, the pin order and the scan description were written from the second route;
  its Verilog, SDC, GDS, area table and SPEF comparison (beyond the capacitance counts above) were not.
