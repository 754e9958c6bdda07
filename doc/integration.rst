=====================================
Dasyure-EQ integration notes
=====================================

Dasyure-EQ is delivered as one flat ASAP7 hard macro with its six SRAMs inside. These notes give what the
modem's top level receives and what it must provide. The ports and their behaviour are specified in the
Dasyure-EQ interface document. Every figure below names the run that made it, and the run records hold the
reports.

Views
=====

``make views`` writes the hand-off views from the ECO's final database into ``build/views/``. The views that a
rebuild must repeat are also committed in ``views/``, and every whole sign-off run compares them with the ones it
has just built. The committed views are those of release 1.0.1 (commit f4e9378; the views were committed in
64ef3ea), built in run r20 (run record "r20: release 1.0.1 from a clean checkout, and its views") and rebuilt byte
for byte by run r21, ``make signoff`` from a clean checkout of f4e9378, which signed the release off (run record
"r21: release 1.0.1 signed off from a clean checkout of its views"). Their LEF and pin order equal release 1.0's,
and their Liberty differs at the ports, which now see the port buffers. Release 1.0's views, built in run r17, stay
at commit 48e9beb. A rebuild repeats the committed views only as far as it repeats the route: r19, r20 and r21
routed alike on two machines. The port buffers took release 1.0's route-dependent hold buffers away from the pins,
but they do not make the views independent of the route: run r22 routed r21's global route a second time with the
router's net order seeded (run record "r22: two routes of release 1.0.1's global route compared"), and the Liberty
views written from that route differ from the committed ones far beyond the sign-off rebuild tolerance of 1% or
0.5 ps. The ``clk`` insertion moved by up to 10.5 ps at SS and 10.3 ps at FF, and the entries measured against
``clk`` with it (the sample inputs' constraints by up to 6.1 ps); the register port's entries moved by up to 2.0
ps, and an output pin's capacitance by up to 0.033 fF of 0.12 fF. On that route the ECO's clock round also took
a delay buffer out of the port registers' branch (48.0 ps from the mean against its 45 ps threshold; r21: 43.9
ps). A top level that receives views from a build whose route differs must take them as a new timing model, not
as a repeat of release 1.0.1's.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``dasyure_eq.gds``
     - layout, standard cells and SRAM abstracts merged
     - the flow's last step
   * - ``dasyure_eq.lef``
     - abstract with the 258 signal pins on M5 and the supply pins on M9
     - OpenROAD's ``write_abstract_lef``
   * - ``dasyure_eq_ss.lib``, ``dasyure_eq_ff.lib``
     - timing models at SS 0.63 V 100 C and FF, with the outline as their area
     - ``write_timing_model``, one session for each corner
   * - ``dasyure_eq.v``
     - gate netlist with the scan chains
     - ``write_verilog``
   * - ``dasyure_eq_ss.spef``, ``dasyure_eq_ff.spef``
     - extracted parasitics
     - OpenRCX with the kit's rules
   * - ``dasyure_eq.sdc``
     - functional constraints as the top applies them, clock tree built
     - the committed SDC, read on the routed block and written out
   * - ``dasyure_eq_pins.txt``
     - the placed pin order, west to east
     - from the database
   * - ``dasyure_eq_scan.txt``
     - scan chains, shift-mode settings and every scan flop in shift order
     - ``scripts/views/scan_description.tcl``
   * - ``dasyure_eq_area.csv``
     - cells and area by unit, frozen netlist against the final database
     - ``scripts/views/area_by_unit.tcl``
   * - ``dasyure_eq_power.csv``, ``dasyure_eq_ir.csv``, ``dasyure_eq_supply_points.csv``
     - power at full load, 25% load and idle, worst static IR drop of each rail, and the feed points that the
       drop assumes
     - ``scripts/views/power_table.py``, from the own power check and the sign-off run

The SRAMs are the kit's example memories. Every figure that depends on their timing or power is an estimate
until the memories of the product replace them.

Timing models
-------------

The models are written from constraints without a driving cell on the ports, so the top adds its own driver's
delay once. Their area is the macro's outline, 37,774 um2. Each model was timed against the flat routed block of
r20 under the same port budgets (``make views-accuracy``, method in the run record "Hand-off views of r12:
outline area and timing accuracy"). Without derates on either side the input checks agree exactly and the
output checks within 0.4 ps, apart from output hold. ``write_timing_model`` leaves the block's derates out,
however, so the models carry none, and the SRAMs' extra 10% is missing as well. The top must put the block's
cell derates on the macro's instance (``set_timing_derate -early -cell_delay 0.95`` and ``-late -cell_delay
1.05``). Output setup is then within 0.4 ps of the flat block. The other checks stay optimistic, and the top
must keep these margins at the macro's ports (r20, worst over the port groups; r17's for release 1.0 were 39, 27
and 46 ps at SS):

.. list-table::
   :header-rows: 1

   * - Check at the macro's ports
     - SS
     - FF
   * - input setup
     - 44 ps
     - 26 ps
   * - input hold
     - 27 ps
     - 16 ps
   * - output hold
     - 48 ps
     - 29 ps

The inputs stay optimistic because a setup or hold value folds the data and clock delays into one number, which
a derate on the instance cannot split. Output hold stays optimistic because each clock-to-output arc keeps only
the latest path to its port. The midpoint of the ``clk`` insertion range in each model lies 25 ps above the flat
block's mean arrival at SS and 27 ps at FF (r17: within 5 and 8 ps), and for ``clk_reg`` within 2 ps. Scan
ports, resets, shift mode and the typical corner were not compared.

Placement at the top
====================

The macro is 274.86 um by 137.43 um, long edge south, placed in R0 so that its pins face south. Every signal
pin sits on the south edge in the order of the neighbours' port lists. From west to east come the sample input,
the clocks and resets, the register port, the scan ports and the LLR output. The top should place the sample
source and the channel decoder south of the macro. The block's rows stop 1.08 um inside its outline, so the top
needs no halo for the block's sake.

From release 1.0.1 every signal port other than ``clk`` and ``clk_reg`` is buffered inside the macro by one
``BUFx4f`` fixed in the lowest row under its pin, with about a micron of wire between them, and repair changes
neither that buffer nor that wire. The pin capacitance of an input in the Liberty views is therefore the buffer's
input pin and that wire, and an output is driven by the buffer. ``reg_wdata[31:26]`` reach nothing and are not
buffered. The register port's capture and launch flops sit in the rows just north of their buffers.

The macro uses M1 to M7 for its signals and M7 to M9 for its supply. The top routes nothing over the macro on
M1 to M7. Its own supply mesh may cross the macro on M8 and M9 only on the macro's straps, with the same nets,
because M8 and M9 carry the macro's supply.

Supply
======

The macro has one supply, VDD with VSS. Its supply pins are its M9 straps, 2 um wide, every 8 um for each net
(strap centres: VSS from x = 5.08 um, VDD from x = 9.08 um). M8 straps at the same pitch close the mesh, and M7
straps every 10 um for each net carry it down to the rails. The block's own static IR drop is computed with the
feed at the modem's supply bumps over the block.

- Each net's bumps sit on a 50 um square grid over the block. VDD bumps are at x = 15 + 50i and y = 18 + 50j um
  in the macro's coordinates, and VSS bumps are offset by 25 um in both directions.
- Each bump lands on the nearest M9 strap of its net, at three points 6 um apart.
- Each SRAM draws its Liberty power plus 2 mW for each P SRAM and 1 mW for each window SRAM in this analysis.

The limit of 2% of the supply on each rail is the block's share. The top's bump map can put either net on the
first bump, so the drop was computed at both phases, at typical with 43.8 mW at the bench's workload (r20):

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
   * - as above (VDD 54 feed points, VSS 30)
     - 4.77 mV, 0.68% of 0.7 V
     - 7.72 mV, 1.10%
   * - swapped, VSS at x = 15 + 50i and y = 18 + 50j um (VDD 30 feed points, VSS 54)
     - 8.34 mV, 1.19%
     - 5.98 mV, 0.85%

The worst points lie at the burst control's clock buffers near the south-west window SRAMs. The top's drop from
its bumps to these straps comes on top of it, so a top with sparser bumps must repeat the analysis with its own
feed points.

Power
=====

The block's power was computed on the routed netlist of r20 with extracted parasitics and the activity of the
bench's workload, quarter-load and idle runs, and ``dasyure_eq_power.csv`` holds the full split (method in the
run record "Power and IR drop table for the top level"). The standard cells' figures are measured. The SRAMs'
figures come from views characterized at 0.7 V 25 C only and are used at SS as well, so every figure that
includes them is an estimate. These views charge the same energy on every clock edge whether the memory is
enabled or not, which makes up most of the SRAMs' idle power.

.. list-table::
   :header-rows: 1

   * - Corner
     - Load
     - Block (mW, est.)
     - Standard cells (mW)
     - of which leakage (mW)
     - SRAMs (mW, est.)
   * - SS 0.63 V 100 C
     - full
     - 32.3
     - 17.8
     - 0.81
     - 14.5
   * - SS 0.63 V 100 C
     - 25%
     - 16.9
     - 5.79
     - 0.87
     - 11.1
   * - SS 0.63 V 100 C
     - idle
     - 11.8
     - 1.92
     - 1.04
     - 9.92
   * - typical
     - full
     - 35.8
     - 21.3
     - 0.09
     - 14.5
   * - typical
     - 25%
     - 17.3
     - 6.24
     - 0.09
     - 11.1
   * - typical
     - idle
     - 11.1
     - 1.20
     - 0.11
     - 9.92

The SRAMs leak 0.77 mW in every row, their 25 C figure. At SS 100 C they will leak more.

Clocks and resets
=================

``clk`` (850 MHz) and ``clk_reg`` (200 MHz) are asynchronous to each other. The port budgets count from the mean
clock arrival at the block's registers, so the top balances its own port registers to these insertion delays
(r20, sign-off's mean clock arrival at the registers):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 402 ps
     - 233 ps
   * - ``clk_reg``
     - 142 ps
     - 79 ps

Both clocks must run during a reset and for four edges after it. The top drives each reset asynchronously, and
each is synchronized inside. A compute reset (``rst_n``) alone discards every burst in flight, LLR beats already
sent included. Afterwards ``smp_ready`` stays low until software restores the configuration and sets the enable
bit, so the sample source must restart at a burst boundary and the channel decoder must drop a burst whose eight
beats did not all arrive. A register reset (``rst_reg_n``) alone resets the register port and leaves the compute
side and its bursts untouched.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, at most
   * - ``smp_valid``, ``smp_data``, ``smp_tag`` in, ``smp_ready`` out
     - ``clk``
     - 470 ps
   * - ``llr_ready`` in, ``llr_valid``, ``llr_data``, ``llr_tag`` out
     - ``clk``
     - 530 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - 2,500 ps
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk`` (``scan_out[11]``: ``clk_reg``)
     - 30% of the period

Every budget counts from the mean clock arrival above, with no minimum delay outside the block. The register
port's signals cross to ``clk`` through synchronizers and must stay stable while ``reg_req`` is high.

Test
====

Scan runs at 100 MHz on 12 chains of 899 or 900 flops, 10,794 scan flops in all (r17). ``dasyure_eq_scan.txt`` is
written from the final database and lists each chain's ports, length, polarity and clock domains, and every flop
in shift order with its polarity. The tester holds these levels while shifting:

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
   * - ``scan_en``
     - 1, which selects the scan input of every scan flop and opens all 213 clock gates
   * - ``clk``, ``clk_reg``
     - 100 MHz, in phase
   * - ``rst_n``, ``rst_reg_n``
     - 1 (both resets are active low)

The tester takes 30% of the 10 ns period on each side of the scan ports. The kit's scan flop has only an
inverted output, so every flop inverts the bit it passes on, and the chains of 900 flops come out true and those
of 899 inverted. Chain 11 runs through its ``clk`` flops, the lockup latch ``scan_lockup_11``, which is open while
``clk`` is low, and the 73 ``clk_reg`` flops. Every chain starts and ends on an ungated flop. The four reset
synchronizer flops are not scanned. The paths between ``clk`` and ``clk_reg`` are timed only as asynchronous
crossings, so a capture must pulse one clock at a time.

Area
====

``dasyure_eq_area.csv`` splits cells and area by unit (run record "Area by unit: frozen netlist and r12"). In r17
the lanes take 38.9% of the cell and SRAM area, the SRAMs 27.3%, the gain unit 10.7% and the filter 9.1%. The
cells that the flow adds (hold, repair, clock tree, scan enable tree, port and scan buffers) are 7.2%.
