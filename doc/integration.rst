Chip integration
================

``zdec`` is placed twice on the chip, each copy between the ingest DMA and
the log parser, which abut its south edge. Both streams leave the block on
its south edge in the neighbours' pin order, and the APB port, the interrupt,
the clocks, the resets and scan leave on its west edge. What the ports do is
specified in *Interface of zdec*, and this note covers only the views and
how they are used.

Views
-----

Every view is built by make from a clean checkout into ``build/``. The
lane's views are made from its placed database until the lane is routed,
and then from the routed one.

.. list-table::
   :header-rows: 1

   * - View
     - Lane (``build/zdec_lane``)
     - Top (``build/zdec``)
     - Used for
   * - Abstract (LEF)
     - ``zdec_lane.lef``
     - from the routed top
     - placement of the block, pin access, blockages on M1 to M5 (lane) or M7 (top)
   * - Timing view (Liberty)
     - ``zdec_lane_ss.lib``, ``zdec_lane_tt.lib``, ``zdec_lane_ff.lib``
     - from the routed top
     - timing of the level above at the SS, TT and FF corners
   * - Netlist
     - from the last database
     - from the last database
     - gate simulation, equivalence, flat timing
   * - Parasitics (SPEF)
     - from sign-off extraction
     - from sign-off extraction
     - flat timing across the levels
   * - Constraints (SDC)
     - ``constraints/zdec_lane_func.sdc``, ``zdec_lane_shift.sdc``
     - ``constraints/zdec_func.sdc``, ``zdec_shift.sdc``
     - timing of each mode
   * - Scan chains
     - ``scan_chains.tsv``
     - ``scan_chains.tsv``
     - shift patterns
   * - Layout (GDS)
     - from the routed lane
     - from the routed top, lanes merged
     - chip assembly

Each timing view is written in a session that holds its corner alone, so
that no other corner's delays leak into it. The view is written after the
ports' driving cell is taken off, because the timing model would otherwise
count that cell into every arc, and the level above drives the pins itself.

Flat timing across the levels (``make flat-timing``) reads each level's
final netlist and parasitics, the lanes by instance path. The top's port
budgets count from the register whose clock arrives nearest the mean
arrival of the top's own registers, as in the top's timing with each lane
as a block; the lanes' registers are left out of that mean, which would
otherwise move the reference earlier by the lanes' shorter clock latency
(386 ps against 409 ps at FF on layout run 17).

Boundary budgets
----------------

The top's port budgets are the specification's. They count from the mean
clock arrival at the registers behind the ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 530
     - 470
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 5,000
     - 5,000
   * - ``scan_*`` in functional mode
     - ``clk``
     - 353 (30%)
     - 353 (30%)
   * - every port in shift mode
     - ``clk`` or ``pclk``
     - 3,000
     - 3,000

The neighbours drive every input with a ``BUFx2_ASAP7_75t_R`` and load every
output with 3 fF. ``rst_n`` and ``apb_presetn`` are asynchronous. Each is
bounded by one core period to its synchronizers and has no hold check.

Every lane port is a register on both sides, so the top's wire between two
lanes has the rest of the cycle. We give each lane 294 ps inside it on each
side of a hop, which leaves 1,176 - 2 x 294 - 30 = 558 ps of the core
period for the top's wire and repeaters. The lane pins therefore carry 882 ps
of input and output delay. A lane's scan chain may cross three lanes to the
top's west edge, where 353 ps lie outside, so the lane keeps 400 ps inside
and its scan pins carry 776 ps.

Power
-----

The top carries its supply on M8 and M9, with M9 straps 1.6 um wide. The
chip feeds each rail at the bumps, 16 um pads on a 50 um pitch for each rail,
through the M9 straps under each pad. The 3% IR-drop budget of a rail is
shared: 2.0% in the top's grid and 1.0% inside a lane. The chip's own grid
down to the bumps is outside this budget.

Scan
----

Each copy has 28 chains: four in each lane on ``scan_in[4n+3:4n]`` and
``scan_out[4n+3:4n]`` for lane n, and four of the top's own on bits 27 to 24,
of which bit 27 holds the ``pclk`` registers. Chains are stitched by
location within one clock domain and end on no synchronizer's first stage.
``scan_en`` reaches the registers through a buffer tree.

The kit's scan flop has only an inverted output, so every hop inverts. A
register at position k of its chain holds the bit shifted in, inverted k
times, and a chain of n registers gives its input at ``scan_out`` inverted n
times. ``scan_chains.tsv`` lists the chain, the position, that count and
the register of every scan flop, for the pattern tools.
