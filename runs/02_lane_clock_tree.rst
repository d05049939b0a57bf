Lane clock tree and the memory clock pins
=========================================

We built the lane's clock tree four ways and compared the hold repair that
followed. The RTL was the snapshot of 05:44. Three trials used the same
placement, with the bank gap of run 03, and repaired setup with ``scan_en``
held at 0 and hold with it free. The trial with the memories on the nearest
leaf net ran earlier, on the placement without the gap and with ``scan_en``
free for setup repair too. The tree was bounded to 30 ps of skew and
estimated on M5 every time.

.. list-table::
   :header-rows: 1

   * - Memory clock pins
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
     - Largest clock slew at a register (ps, SS)
   * - left on the tree builder's own macro tree
     - +1.5
     - +5.4
     - 1,487
     - 125
   * - taken off, each on the nearest leaf net
     - -29.0
     - +1.2
     - about 8,000
     - 44.8
   * - taken off, own buffer from the net above the nearest leaf buffer
     - +2.1
     - +6.1
     - 3,617
     - 38
   * - taken off, own buffer from two levels above the nearest leaf buffer
     - +1.4
     - +6.0
     - 2,733
     - 38

Cause
-----

Hung straight on a leaf net, a memory can be 137 um from the leaf buffer
(the history banks share one gated clock whose registers sit near bank 0),
and the bank 3 clock arrived at 572 ps against 250 to 290 ps at the
registers. Hold repair then started from 1,443 failing ends and took about
8,000 buffers, so that trial went no further than the tree step.

With a buffer of its own placed just outside the pin face, each memory
sits at the depth of the registers. One level above the leaf it still
arrived 0 to 60 ps after the registers, because of the wire from the parent
net, and the inputs took 939 buffers in the first hold pass. Two levels up
it arrives a little before them and that pass took 345.

The tree builder's own macro tree gave the fewest hold buffers here, but
its clock reached a register at 125 ps of slew at SS. Sign-off allows
60 ps at TT, and we did not time that tree at TT. We kept the memories off
the tree with their own buffer two levels up (``flow/common/clock.tcl``).

The tree builder's own summaries of both trees are in the tools' log
excerpts, under Clock tree. With the memories off the tree the registers
were clocked at 286 to 294 ps, and with them on it at 312 to 319 ps.

Note that most hold buffers in every trial go to scan shift paths, which
are repaired with ``scan_en`` free. Their count moves by several hundred
between trees of the same settings, so the comparison above only holds for
the first, functional pass.

An earlier trial that left ``scan_en`` free for setup repair too lost
70 ps on the paths from ``scan_en`` into the clock gates, which the
functional port budget of 776 ps makes late but which never switch at
speed. Setup is now repaired in functional mode only.
