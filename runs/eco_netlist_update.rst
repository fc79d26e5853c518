Netlist update trial on the 1.1 database
========================================

The release 1.2 ECO needs the 1.1 database to take on a changed netlist without moving or
removing its cells. The layout tool's netlist update was tried on the final 1.1 database, rebuilt
from commit c69c684's flow (setup +4.1 ps and hold +6.0 ps after routing, as released), with two
netlists and 4 threads.

.. list-table::
   :header-rows: 1

   * - Netlist given
     - Nets with other pins
     - Cells before and after
   * - 1.1 synthesized netlist (no scan flops, no tree or repair buffers)
     - 30,113
     - 478,895 and 475,851
   * - the final database's own netlist
     - 0
     - 478,895 and 478,895

The synthesized netlist takes the scan chains, the clock tree and the repair buffers out, so it
can't serve an ECO that must keep placement and logic. The database's own netlist passes through
unchanged, so the ECO patches that netlist (``eco/patch_netlist.py``) and gives the result to the
update. Nothing of 1.2 was built in this trial.
