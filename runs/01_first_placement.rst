First synthesis and placement of both levels
============================================

The first synthesis of the full RTL and the first placement of both levels, at the slow corner with ideal clocks, placement parasitics and hold not yet repaired. The RTL was a snapshot of the working tree at 05:26 on the day of the trial netlist, before the lane files were first committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - synthesized cells
     - 70,491 (13,978 registers)
     - 38,301 (9,751 registers)
   * - core
     - 192 x 192 um
     - 638 x 478 um
   * - placed instances
     - 77,108 (3,178 taps, 13 macros)
     - 63,296 of its own
   * - setup WNS / TNS at SS
     - -35.4 / -1,485 ps
     - -140.4 / -140 ps
   * - hold WNS at FF
     - -11.2 ps
     - +1.8 ps
   * - SLVT share
     - 5.2%
     - 1.6%
   * - utilization
     - 52.8%
     - 79.4% (lanes included)

Cause and decisions
-------------------

- The lane is 2.5 times the plan's 28,000 instances. The two decoders take most of it: the literal decoder about 31,000 cells (its 256-entry weight buffer and two stream engines with 128-to-1 selects) and the sequence decoder about 18,000 (three table builders that each hold their normalized counts). Synthesis stays under the size bar (1.5 times 56,000), and the outline is re-derived from this synthesis, as the plan allows.
- Lane count (review finding R9): six lanes give about 525,000 placed instances. Eight would move further from the 186,000 of the estimate, so six are kept.
- Lane inputs miss the lane's internal share of the input budget by up to 62 ps, because `blk_valid` and the ring handshake drive wide register enables through logic. The inputs are to be registered first.
- At the top, `rst_n` reached about 10,000 reset pins through logic against its one-period bound, although scan_mode is held at 0. The reset structure is to be fixed at its cause.
- A first timing-driven repair swapped cells freely to SLVT and passed 30% of instances. Repair now keeps the threshold voltage, then runs a swap-only pass and power recovery.

Not run: the clock tree, global routing (so escape gaps and channels were not judged by congestion), hold repair, DRC and IR drop.
