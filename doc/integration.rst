Chip integration
================

``zdec`` is a hardened block of 659.88 x 495.45 um (layout run 19) with six
lanes and 78 memories inside. The chip places two copies, each between the
ingest DMA and the log parser, which abut its south edge. Both copies are
the same block and use the same views. What the ports do is specified in
*Interface of zdec*. This note gives what the chip needs to place, feed and
time the block. Figures come from the sign-off of commit f893b0b in a clean
clone, with the lane's layout run 18 and the top's layout run 19, unless
another run is named. The release run of release 1.0 (commit 488e189)
rebuilt the same layouts and gave the same figures, and its package holds
the views that this note describes.

The lane is signed off (SIGNOFF PASS). The top is not signed off, because
its sustained rate is open (see *Open items*).

Placement and pins
------------------

Each copy is placed in R0 with its south edge against the two neighbours.
The input stream takes the west half of the south edge, facing the ingest
DMA, and the output stream the east half, facing the log parser. A
mirrored copy would reverse the bit order along that edge or move the
streams off it, so neither copy is mirrored.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
     - Spacing (um)
   * - ``s_axis_tdata[0]`` to ``s_axis_tready`` (147)
     - south
     - M5
     - 22.1 to 328.9
     - 2.10
   * - ``m_axis_tdata[0]`` to ``m_axis_tready`` (149)
     - south
     - M5
     - 331.0 to 652.7
     - 2.17
   * - ``apb_pclk`` to ``scan_out[27]`` (144)
     - west
     - M4
     - 2.0 to 274.0
     - 1.90
   * - ``VDD``, ``VSS``
     - over the whole block
     - M9
     - 126 straps a rail
     - see *Power grid*

Within each stream the data bits come first from bit 0 at the west end,
then the keep bits, the other sideband bits and the handshake. The west
edge runs from south to north through the APB port, ``irq``, ``clk``,
``rst_n`` and the scan ports. Every signal pin is a 0.024 x 0.084 um shape
at the die edge. The order itself is given in *Interface of zdec*, section
Pin order.

``build/handoff/zdec/zdec_pins.tsv`` lists every signal pin, one a line,
with its edge, layer, position and name. ``make handoff`` writes it from
the final DEF, so it matches the layout in the package.

The top routes signals on M2 to M7 over its cells' M1 and carries its
supply on M8 and M9. Its abstract therefore blocks M1 to M7 for the routing
and M8 and M9 for the grid, each over the whole outline, and the chip may
connect only to the pins. No chip wire may cross the block on any layer up
to M9.

Power grid
----------

The chip connects its supply to the M9 straps, which are the block's
supply pins. The straps that the block carries are these (layout run 19):

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a rail (um)
     - VSS to VDD (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - 0.27 between centres
     - rails of the top's cells, along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 0.072 between edges
     - straps of the top's cells outside the lanes, and the lanes' supply pins
   * - M8
     - horizontal
     - 1.6
     - 5.229
     - 1.0 between edges
     - 94 straps a rail over the whole block
   * - M9
     - vertical
     - 1.6
     - 5.2
     - 1.0 between edges
     - 126 straps a rail over the whole block, the supply pins

The M8 pitch is derived from the lanes. It is the distance between the two
lane rows' supply pin middles (172.66 and 387.04 um) divided into 41 steps,
so each row's middle lies between a VSS and a VDD strap, about 0.5 um from
each. The M8 straps reach the lanes' M5 pins through stacked vias.

Supply feed
-----------

The static IR-drop limit is 3% a rail, shared between the levels because
their drops add: 1.0% inside a lane and 2.0% in the top's grid. The chip's
grid and package outside the block are not part of this budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - lane (layout run 18)
     - 1.0%
     - 0.28%
     - 0.26%
   * - top (layout run 19)
     - 2.0%
     - 1.81% (12.7 mV)
     - 1.63% (11.4 mV)

These figures hold only if the chip feeds the block as sign-off does.
Sign-off takes the supply in at the chip's bumps, which are 16 um pads with
each rail on a 50 um pitch in x and y, and the VSS pads staggered by 25 um
in both from the VDD pads. The pads stand on a 25 um grid centred on the
die, which gives 130 pads a rail on this outline, with the first VDD pad
centred at (17.44, 10.225) um. Each pad feeds every M9 strap of its rail
that lies under it, at nine points 1.75 um apart along the pad, which makes
3,240 points a rail.

``scripts/bump_sources.py`` writes these points from the final DEF into
``signoff/zdec_bumps.toml``, which sign-off reads. ``make
check-bump-sources`` fails when that file no longer matches the DEF. It
passed on layout run 19. A chip that places its bumps elsewhere, further
apart, or feeds the block through its own grid instead of at the M9 straps
must repeat the IR-drop analysis with its own feed.

A copy takes 368.0 mW at TT with the activity of the sustained workload,
each lane counted at its own run's 58.35 mW.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``pclk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Both clocks are timed with 30 ps setup and 10 ps hold uncertainty and a 5%
derate on cells and wires. ``clk`` and ``pclk`` meet only at synchronizers
and at the status FIFO's Gray pointers, so the chip needs no timing between
them.

The port budgets below count from the clock inside the block, at the
register whose clock arrives nearest the mean arrival of the top's
registers. The chip must clock the neighbours' registers in step with the
block's port registers, or the difference is lost from the budgets. Their
mean clock arrival is given below, and their skew is at most 25.3 ps
(``clk`` at SS).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, 743 port registers
     - 700.6
     - 532.9
     - 436.4
   * - ``pclk``, 49 port registers
     - 179.4
     - 137.0
     - 112.8

``rst_n`` resets the core logic and ``apb_presetn`` the APB logic, both
active low. Either may change at any time. A two-stage synchronizer in the
block takes each into its own clock domain, where it asserts and releases
in step with that clock, so the chip need not time the resets against the
clocks. Both clocks must run while a reset is asserted, for at least four
cycles of each. Each reset may be asserted and released alone while the
other domain runs, so the two resets need no order of release. What each
reset does at the ports is given in *Interface of zdec*, section Resets.

In functional mode each reset is bounded by one core period (1,176 ps) to
its synchronizers, with hold timed from a zero input delay. In test,
``scan_mode`` bypasses the synchronizers, so the tester drives both resets
in step with the clocks, at the shift budgets below.

Port budgets
------------

Each figure is the time that the chip may take outside the block, from the
neighbour's register to the pin for an input and from the pin to the
neighbour's register for an output. Every minimum delay is 0,
so hold is timed from a zero delay. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 3 fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - functional
     - input stream (``s_axis_*``)
     - ``clk``
     - 530
     - 470 (``s_axis_tready``)
   * - functional
     - output stream (``m_axis_*``)
     - ``clk``
     - 530 (``m_axis_tready``)
     - 470
   * - functional
     - APB (``apb_*``) and ``irq``
     - ``pclk``
     - 5,000
     - 5,000
   * - functional
     - ``scan_en``, ``scan_mode``, ``scan_in[26:0]``, ``scan_out[26:0]``
     - ``clk``
     - 353 (30%)
     - 353 (30%)
   * - functional
     - ``scan_in[27]``, ``scan_out[27]``
     - ``pclk``
     - 3,000 (30%)
     - 3,000 (30%)
   * - functional
     - ``rst_n``
     - ``clk``
     - 0, and at most 1,176 to the synchronizers
     -
   * - functional
     - ``apb_presetn``
     - ``pclk``
     - 0, and at most 1,176 to the synchronizers
     -
   * - shift
     - ``rst_n``, both streams, ``scan_en``, ``scan_mode``, ``scan_in[26:0]``, ``scan_out[26:0]``
     - ``clk``
     - 3,000
     - 3,000
   * - shift
     - ``apb_presetn``, APB, ``irq``, ``scan_in[27]``, ``scan_out[27]``
     - ``pclk``
     - 3,000
     - 3,000

``scan_en`` and ``scan_mode`` must be held at 0 in functional mode, as
timing assumes.

Scan
----

Each copy has 28 chains. Lane n carries chains 4n to 4n+3 on
``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]``, and the top's own registers
are on chains 24 to 27. Chain 27 holds the ``pclk`` registers and shifts on
``apb_pclk``, and every other chain shifts on ``clk``. Chains are stitched by
location within one clock domain and end on no synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Scan flops a chain
   * - 0 to 23 (lanes)
     - ``clk``
     - 3,828 or 3,829
   * - 24 to 26 (top)
     - ``clk``
     - 3,168
   * - 27 (top)
     - ``pclk``
     - 68

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1.
``make scan-shift`` simulates the final netlists of both levels through all
28 chains. On layout run 19 all 28 chains shifted, in a run of 3,893
cycles.

The kit's scan flop has only an inverted output, so every hop inverts. A
register at position k of its chain holds the bit shifted in, inverted k
times, and a chain of n registers gives its input at ``scan_out`` inverted n
times. ``scan_chains.tsv`` of each level lists the chain, position,
inversion count, register and clock domain of every scan flop, for the
pattern tools.

Views
-----

Every view is built by make from a clean checkout into ``build/``. The lane's
views come from its routed database and feed every stage of the top.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``build/zdec``)
     - Lane (``build/zdec_lane``)
     - Used for
   * - abstract (LEF)
     - ``zdec.lef``
     - ``zdec_lane.lef``
     - placement, pin access, blockages
   * - timing views (Liberty)
     - ``zdec_ss.lib``, ``zdec_tt.lib``, ``zdec_ff.lib``
     - ``zdec_lane_ss.lib``, ``zdec_lane_tt.lib``, ``zdec_lane_ff.lib``
     - timing of the level above with the block as one cell
   * - netlist
     - ``zdec.v``
     - ``zdec_lane.v``
     - gate simulation, equivalence, flat timing
   * - parasitics (SPEF)
     - ``zdec_ss.spef``, ``zdec_tt.spef``, ``zdec_ff.spef``
     - ``zdec_lane_ss.spef``, ``zdec_lane_tt.spef``, ``zdec_lane_ff.spef``
     - flat timing
   * - constraints (SDC)
     - ``constraints/zdec_func.sdc``, ``zdec_shift.sdc``
     - ``constraints/zdec_lane_func.sdc``, ``zdec_lane_shift.sdc``
     - timing of each mode
   * - layout (GDS, DEF)
     - ``final/zdec.gds`` with the lanes merged, ``final/zdec.def``
     - ``final/zdec_lane.gds``, ``final/zdec_lane.def``
     - chip assembly
   * - scan chains
     - ``scan_chains.tsv``
     - ``scan_chains.tsv``
     - shift patterns

The GDS holds the 78 memories as empty cells named ``fakeram_256x64`` and
``fakeram7_256x32``, and the chip fills them from the memory release.

Each Liberty view is written in a session that holds its corner alone, so
that no other corner's delays leak into it, from the routed database and
that corner's SPEF. The view is written with the functional SDC after its
driving cells are taken off, because the timing model would otherwise count
that cell into every arc, and the chip drives the pins itself. The views
therefore model functional mode only. The chip should time setup with the SS
view and hold with the FF view, and time shift mode flat.

For the final check across the levels, ``make flat-timing`` reads both
final netlists, the top's SPEF and each lane's SPEF under its instance path,
at SS and FF in both modes. The port budgets then count from the top's
registers alone, as in the top's timing with each lane as a cell. The lanes'
registers would otherwise move the reference earlier by their shorter clock
latency (386 ps against 409 ps at FF on layout run 17).

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup at SS
     - Hold at FF
   * - sign-off, lanes as Liberty cells, functional
     - +45.6 ps
     - +12.7 ps
   * - ``make flat-timing``, functional (layout run 19)
     - +26.0 ps
     - +6.3 ps
   * - ``make flat-timing``, shift (layout run 19)
     - +222.9 ps
     - +6.3 ps
   * - lane sign-off, functional (layout run 18)
     - +52.3 ps
     - +6.1 ps

The memories have typical views only. Every corner reads them with a derate
of 10%, twice that of the cells. The lane's timing on the paths that reach
a memory, the flat timing of those paths, the power of both levels (58.3 mW
a lane, 45.8 mW of it in the memories) and the IR drops of both levels rest
on these views and are estimates.

Hand-off package
----------------

``make handoff`` and ``make release`` build the package in
``build/handoff/``, with a folder for each level and the pin order file in
``build/handoff/zdec/``. The package's manifest lists every file with its
size and SHA-256.

Open items
----------

- The sustained rate is 6.41 bytes a cycle at the checker against the goal
  of 7.9, and the long-frame rate 7.06. Both stand in ``signoff/pending``.
  A frame of several units runs one executor at a time, and an 8 KiB unit
  takes 1,147 executor cycles and 17 of handoff against the 1,037 that the
  throughput budget allows.
- The top is therefore not signed off. Its whole sign-off run gives SIGNOFF
  OPEN with 28 checks passed and only the goals open. The hand-off comes
  from this best routed database.

Some checks cover the block only in part:

- DRC ran on 660 of the top's 3,300 windows and on 89 of the lane's 441,
  with no judged marker. No run has checked the whole block.
- The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal
  and vias to the cells' pins, with the memories as their LEF pins, and
  extracted no device.
- The router warns of slow edges from switching neighbours among the lanes,
  which sign-off does not check.
