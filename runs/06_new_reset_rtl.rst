Both levels on the RTL with the new reset bypass
================================================

The flow of run 05 with the top's global-route adjustments taken from its
congestion (M4 and M6 at 0.15), on a snapshot of the working tree at 06:37.
That RTL moves the scan-mode reset bypass in front of the last reset flop
and samples the lane inputs without enables, and the lane budgets are
600 ps in and 950 ps out. ``make layout`` took 5.5 minutes at 8 threads.
The pictures in ``doc/images`` come from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, run 05
     - Lane, run 06
     - Top, run 05
     - Top, run 06
   * - setup WNS / TNS at SS (ps)
     - +5.3 / 0
     - +1.6 / 0
     - -258.7 / -101,761
     - -104.9 / -105
   * - hold WNS at FF (ps)
     - +6.5
     - +3.1
     - +11.2
     - +1.8
   * - hold buffers from the tree on
     - 3,739
     - 4,228
     - 4,362
     - 6,161
   * - gcell edges over the adjusted capacity, all with free tracks
     - 8
     - 17
     - 81
     - 19
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - wire length (um)
     - 604,885
     - 629,281
     - 906,895
     - 831,747
   * - SLVT share of logic cells
     - 4.2%
     - 5.2%
     - 10.4%
     - 4.0%
   * - utilization
     - 53.9%
     - 54.1%
     - 79.7%
     - 79.7%

The reset group no longer fails. The one endpoint left at the top is the
first flop of the ``pclk`` scan chain, a synchronizer's first stage, whose
``SI`` is reached from ``scan_in[27]``. That input is timed against ``clk``
(353 ps from the mean arrival of about 770 ps) and the path then falls
under the one-period bound from ``clk`` to ``pclk``, which leaves it 15 ps.
In functional mode ``scan_en`` is 0 and the path carries nothing, so this
is for the constraints to settle.

The lane's hold slack fell from +6.5 to +3.1 ps between its repaired
estimate and extraction, inside the 5 ps margin.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share, final DEF
     - lane 5.2%, top 4.0%, pass
   * - router's check of the final databases, fill included
     - 0 violations at both levels
   * - stage check of the final databases (constraints, endpoints, macros,
       supplies)
     - pass at both levels
   * - routed lane against the RTL
     - equivalent
   * - scan shift, 28 chains, 68 to 3,751 flops
     - pass
   * - reset, control outputs known
     - pass
   * - flat timing, func SS
     - setup -48.8 ps (the ``scan_in[27]`` path), hold -9.2 ps
   * - flat timing, func FF
     - setup +269.1 ps, hold -20.6 / -380.6 ps
   * - flat timing, shift SS
     - setup +4,376.6 ps, hold -514.9 ps
   * - flat timing, shift FF
     - setup +5,654.4 ps, hold -336.6 ps
   * - tests of the four checks
     - pass

Every functional hold miss in flat timing is at the top's stream inputs
(76 ends at FF, all in ``u_parser``: ``capture_data``, ``capture_keep``,
``capture_valid``, ``capture_last`` and ``s_axis_tready``). Their input
delay counts from the mean clock arrival, which flat timing takes over the
lanes' 87,000 registers as well as the top's own, so the reference moves
against the top alone, where these ends meet hold. No path inside a lane
misses in flat timing. The shift-mode misses are the ``clk`` to ``pclk``
crossings of run 05.

Not checked: sign-off, DRC and LVS decks, IR drop, power, TT timing and
the top netlist against the RTL.
