Floorplan derivation
~~~~~~~~~~~~~~~~~~~~

The floorplan scripts derive every size below from the netlist and the kit's
views when they run, and print each step. The figures here are those steps
as the scripts printed them for the lane's layout run 18 and the top's
layout run 19, both built in the clean clone of commit f893b0b that was
signed off. They move with each synthesis.

Memories and their pins
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Memory
     - Size (um)
     - Signal pins
     - Per lane
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 139
     - 12
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 75
     - 1

All signal pins of both shapes lie on the west edge on M4 in R0, and the
memories block M1 to M4 over their whole outline. A pin can therefore only
leave on M4 into the space beside its face and then turn onto the vertical
M3 and M5 tracks there. The memories of one lane cover 12 x 702.24 +
351.12 = 8,778 um2.

Escape gaps
^^^^^^^^^^^

A gap of width w holds w / 0.036 M3 tracks and w / 0.048 M5 tracks, which is
48.6 tracks per um. We let the signals of a pin face take at most half of
them, so a gap must be at least N / 24.3 um wide for N signals. The script
rounds each gap up to four sites (0.216 um).

.. list-table::
   :header-rows: 1

   * - Pin face
     - Signals
     - Least width (um)
     - Gap (um)
   * - one 256x64
     - 139
     - 5.72
     - 5.832
   * - two 256x64 facing each other
     - 278
     - 11.44
     - 11.448
   * - the 256x32
     - 75
     - 3.09
     - 3.240

The three gaps of the north band are shared by two faces each: history
bank 3 with Huffman table 0, Huffman table 1 with the LL table, and the ML
table with literal buffer bank 3. The banks below them in both columns face
the logic alone. Every gap is cut out of the rows and covered by a hard
placement blockage, so no cell, tap or endcap stands in it. A further ring of
2 um around each memory stays free of rows for the memory's power grid.

Lane outline
^^^^^^^^^^^^

The placed utilization, with cells, taps and macros over the core, is held
at 54%. The synthesized cell area A grows by scan flops, taps and repair
buffers before placement is done, which the script allows for with a factor
of 1.2, so the core area is

   (1.2 A + 8,778 um2) / 0.54

Two limits come from the memories:

- Height: four stacked banks (168 um), three gaps of six M4 tracks between
  them (0.288 um each), the 2 um ring and ten rows (2.7 um) below each
  column, so that the M2 rails pass under the column and join its M5 straps
  to the rest of the grid. This gives 173.56 um.
- Width: six memory widths across the north band and the two columns, three
  double gaps and four sites of rounding, 6 x 16.72 + 3 x 11.448 + 0.216 =
  134.9 um.

The height is set first, as the larger of the square root of the core area
and 173.56 um, and the width then gives the target utilization. The columns
fix the height only while the placed cells cover less than about 0.54 x
173.56^2 - 8,778 = 7,490 um2. Above that the lane grows square, and below it
the lane is narrower than it is tall. The floorplan check allows width over
height from 0.85 to 1.15 as near-square, and utilization within 3 points of
54%.

In layout run 18 the lane's synthesis gives the steps below, so the lane is
square and the memory limits do not bind.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - synthesized cell area A
     - 11,052.6 um2
   * - placed cell area, 1.2 A
     - 13,263.2 um2
   * - core area, (1.2 A + 8,778 um2) / 0.54
     - 40,817.0 um2, side 202.03 um
   * - least size from the memories
     - 134.88 x 173.56 um
   * - core, rounded to sites and rows
     - 202.068 x 202.230 um (width over height 0.999)
   * - die, with 1.08 um on each side
     - 204.228 x 204.390 um
   * - utilization
     - 53.9% with 1.2 A, 54.1% as placed

Sign-off measures 13,228 um2 of cell area in the final lane, within 0.3% of
the estimate that the factor gives.

Lane pins
^^^^^^^^^

The lane has 440 signal pins, all on the south edge on M5, in the order
``clk`` and ``rst_n``, block port, ring in, output port, ring out, counters
and scan, from west to east. They are spread over the logic between the
escape gaps of the two columns, from 23.63 to 180.58 um at the core width of
202.07 um (layout run 18). That is 156.94 um, or 0.357 um and about seven
M5 tracks a pin. A pin that would fall under a supply strap moves east by
whole tracks, and no two pins stand closer than two tracks.

Top outline and channels
^^^^^^^^^^^^^^^^^^^^^^^^

With a lane die of W x H (the core and 1.08 um on each side), the top core
needs at least

- width: 20 um west margin + 3W + 2 x 10 um channels + 5 um east margin,
- height: 40 um south strip + 2H + 10 um channel + 5 um north margin.

The core is then stretched to 4:3. When the width binds, the extra height
goes to the south strip, and when the height binds, the extra width goes to
the west margin. For the lane of layout run 18 (204.228 x 204.390 um) the
lanes need 657.68 x 463.78 um. Three quarters of that width is 493.26 um, so
the width binds, the south strip grows to 69.48 um and the west margin stays
at 20 um. Rounded to sites and rows the core is 657.72 x 493.29 um, and the
die is 659.88 x 495.45 um (layout run 19). The top's synthesized cells cover
5,722 um2, 7.7% of the 73,994 um2 outside the lanes.

The top's signal pins are spread evenly along their edges (layout run 19).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Span (um)
     - Spacing (um)
   * - 147 of the input stream
     - south, M5
     - 21.1 to 329.9
     - 2.10
   * - 149 of the output stream
     - south, M5
     - 329.9 to 653.8
     - 2.17
   * - 144 of APB, interrupt, clocks, resets and scan
     - west, M4
     - 1.1 to 275.0
     - 1.90

The channels carry only clock and repeater buffers. They hold soft
blockages, so placement keeps logic out while repair may still put buffers
there. A channel of 10 um holds 208 vertical M5 tracks and 156 vertical M7
tracks. The north row's ports reach the south strip over the south row on
M6 and M7, above the lanes' own M1 to M5.

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Straps
     - IR-drop share
   * - Lane
     - M1, M2 rails, M5 straps, which are the supply pins
     - 0.12 um, 5.4 um pitch
     - 1.0% (7 mV at 0.7 V)
   * - Top
     - M1, M2 rails and M5 straps outside the lanes, M8 and M9 over all
     - M8 1.6 um, a pair every 5.229 um, M9 1.6 um, a pair every 5.2 um
     - 2.0% (14 mV at 0.7 V)

The lane's M5 straps cross the memories and join their M4 supply bars. The
straps keep their pitch from the core's west edge, so a strap can run along
a memory's pin face, and its vias then land within 40 nm of the wires on the
pins. The lane's ECO stage on the routed database takes out every M4 to M5
supply via within 0.1 um inside a pin face (``flow/lane/eco.tcl``). The bar
keeps its vias to the straps further in. At
the top, the M8 straps reach each lane's M5 pins through stacked vias. The
vias from M5 up to M8 take a cut pitch of 0.078 um and those from M8 to M9
one of 0.114 um, which the kit's spacing rules for V6 and V8 accept. The
straps of a pair carry VSS and VDD 1.0 um apart, and the M8 pitch divides
the distance between the lane rows (layout run 19). The drops that sign-off
measured on this grid are given with the power figures earlier in the plan.
They are estimates, because the memories' power rests on their typical-only
views.
