Both levels to GDS with the project's own checks
================================================

The flow of run 04 with the memory buffers two levels up (run 02), the
top's hold margin at 15 ps and the top redone whenever the lane's views
change. The RTL was a snapshot of the working tree at 06:08. ``make
layout`` took 7.5 minutes at 8 threads from synthesis to both GDS files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup WNS / TNS at SS (ps)
     - +5.3 / 0
     - -258.7 / -101,761
   * - hold WNS at FF (ps)
     - +6.5
     - +11.2
   * - hold buffers from the tree on
     - 3,739
     - 4,362
   * - router violations
     - 0
     - 0
   * - wire length
     - 604,885 um
     - 906,895 um
   * - SLVT share of logic cells (final DEF)
     - 4.2%
     - 10.4%
   * - utilization
     - 53.9%
     - 79.7%

The equivalence checker proved the routed lane netlist equal to the RTL,
with the 13 memories compared at their pins and the taps, fill and decap
cells left out. Its verdict is in the tools' log excerpts, under
Equivalence.

Flat timing
-----------

The top and its six lanes, each lane from its own netlist and SPEF, timed
flat in the router:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func, SS
     - -303.2 / -81,783
     - +21.5 / 0
   * - func, FF
     - +226.7 / 0
     - -1.1 / -1.2
   * - shift, SS
     - +5,486.8 / 0
     - -442.3 / -3,488
   * - shift, FF
     - +6,145.1 / 0
     - -292.7 / -2,351

- Setup at SS fails on the same paths as the top alone: the reset inputs
  against their one-period bound, which starts at the mean clock arrival
  of about 700 ps, and ``u_final.hash``.
- Hold at FF misses by 1.1 ps at ``m_axis_tdata[34]``. Flat, the mean
  clock arrival that the port budget counts from includes the lanes' 87,000
  registers, which are clocked about 60 ps after the top's own.
- Every hold miss in shift mode crosses between ``clk`` and ``pclk``: the
  first stage of 13 synchronizers (at the D pin, which shift does not use)
  and ``scan_out[27]``, the end of the ``pclk`` chain, whose output delay
  counts from ``clk``. The ``pclk`` tree is 196 ps deep and the ``clk`` tree
  about 700 ps, and the shift constraints give the two clocks no relation.

OpenSTA ran the same script but passed 4.8 GB while it read the functional
SDC, and we stopped it there. The router took under a minute and 2.7 GB a
session.

Simulations of the final netlists
---------------------------------

.. code-block:: text

   scan_shift: 28 chains of up to 3649 flops, 3713 cycles
   scan_shift: all 28 chains shift, 67 to 3649 flops
   reset_xcheck: every control output known from the reset window on

A copy of the top netlist with two scan inputs of one lane swapped failed
with "carries the stream of scan_in[...]", one with a scan input tied low
failed too, and one with ``apb_pready`` left floating failed the reset
check.

Not checked
-----------

- Sign-off itself, DRC and LVS on the GDS, IR drop and power. The memories
  have no GDS and stand in the merged GDS as empty cells.
- Timing at TT, and the views of the top against its own layout.
- The top netlist against the RTL.
