First routes of the lane
========================

The lane from run 02's tree through global and detailed routing, RTL of
05:44, 8 threads. We judged the global route first and routed in detail only
once it had no overflow and setup was met.

Global route
------------

With 0.25 of capacity held back on M2 to M5, five gcell edges ended over
the adjusted capacity, all horizontal and all in the middle of the logic
between the memory columns, around x = 71 to 80 um and y = 56 to 76 um.
Every one still had free tracks.

M4 had room to spare, so we gave it back part of its share (0.15) and kept
M2 at 0.25 for pin access. Two edges on M3 were then left over the adjusted
capacity, again with free tracks, so no edge is short of real tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage with M4 at 0.15
   * - M2
     - 22.7%
   * - M3
     - 29.0%
   * - M4
     - 39.4%
   * - M5
     - 19.9%

Detailed route and its fix
--------------------------

Detailed routing took 25 s at 8 threads and left 6 violations, all M4
spacing between a memory pin and the obstruction of the bank below it, at
the east or west edge of banks 1 to 3 of both columns (for example
``u_hist_bank_1.u_macro/rd_out[0]`` at y = 114.72 um). The router's own
lines are in the tools' log excerpts, under Routing.

The stacked banks of both columns abutted, and the lowest pin of banks 1 to
3 sits on the shared edge. We now leave six M4 tracks (0.288 um) between
stacked banks (``bank_gap`` in the lane settings), which keeps the banks on
the M4 grid and adds 0.86 um to the least core height. The route after that
change had no violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Banks abutted
     - Banks 0.288 um apart
   * - setup WNS / TNS at SS, global route (ps)
     - 0.0 / 0.0
     - +0.3 / 0.0
   * - hold WNS at FF, global route (ps)
     - +7.9
     - +6.5
   * - router violations
     - 6
     - 0
   * - wire length
     - 
     - 604,825 um

Also fixed in this run: the scan stitching left the buffer that had driven
each ``scan_out`` bit in the RTL, with its net still named after the port.
The netlist then renamed that net while the SPEF kept its name. The
stitching now removes every cell that is left without a load.
