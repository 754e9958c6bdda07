Flow checks on bad inputs
=========================

The flow's own checks were each run once on an input made wrong on purpose,
from the first placement of the full RTL (``3_3_place_gp.odb``), to show that
they fail. The bad inputs were made by hand in the build folder and are not
kept.

Pin order
---------

``scripts/flow/check_floorplan.py`` was given a copy of ``flow/pin_order.txt``
with ``smp_data[4]`` and ``smp_data[5]`` swapped. It failed with exit code 1::

   FAIL: pin 9 from the west is smp_data[4], the written order has smp_data[5]
   1 floorplan and scan checks failed

On the unchanged order file the same database passed::

   utilization at floorplan 54.01% of a 307.800 x 152.820 um core
   scan chains: lengths [1100, 1099, 1099, 1099, 1099, 1099, 1099, 1099, 1099, 1099, 1099, 1099], 13189 scan flops
   PASS: floorplan and scan checks

Constraints
-----------

``scripts/flow/check_placed.tcl`` was given a copy of the SDC with
``smp_valid`` misspelt and with the output delays of ``llr_data`` and
``llr_tag`` left out. It failed with exit code 1::

   FAIL: get_ports smp_vaild matches nothing
   Warning: There are 99 unconstrained endpoints.
   FAIL: check_setup reports unconstrained endpoints, unclocked registers, loops or clock faults

Macros and supplies
-------------------

The same check was given a copy of the database in which ``u_window1`` was
unfixed and moved over ``u_window0``, the VDD pin of ``u_engine/u_pram1/u_ram``
was disconnected, and so was the VSS pin of one standard cell. It failed with
exit code 1::

   FAIL: Macro u_window1/u_ram is PLACED, not fixed
   FAIL: Macros u_window0/u_ram and u_window1/u_ram overlap
   FAIL: Supply pin _0770_/VSS is not on a GROUND net
   FAIL: Supply pin u_engine/u_pram1/u_ram/VDD is not on a POWER net

On the unchanged SDC and database the check passed in all three modes.

Not covered
-----------

In shift mode the check reads the SDC for names only. OpenSTA passes no clock
edge through an ICG whose SE pin is held at 1, so every gated register reads
as unclocked there, and the shift mode's endpoints are left to sign-off.
