Both levels to GDS
==================

The first run of both levels through routing, fill, extraction, views and
the GDS merge, RTL of 05:44, 8 threads for each layout step. The lane took
about 12 minutes from synthesis to GDS and the top about 3 more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup WNS / TNS at SS, extracted (ps)
     - +5.3 / 0
     - -336.3 / -217,081
   * - hold WNS at FF, extracted (ps)
     - +6.7
     - -8.1
   * - router violations
     - 0
     - 0
   * - wire length
     - 604,825 um
     - 921,968 um
   * - SLVT share (report of the stage)
     - 5.2%
     - 7.7%
   * - utilization
     - 54.2%
     - 79.8% (lanes included)

Top clock tree
--------------

The tree builder balanced the top's registers to the lanes' own tree delay
from their Liberty (237 to 329 ps at SS). The lanes' clock pins arrive at
390 to 407 ps, so the top's registers sit at about 735 ps. The tree
builder's summary therefore gives 412 to 745 ps and a skew of 333 ps, which
is the distance between the lanes' pins and the top's registers and is
meant.

What fails at the top
---------------------

- The reset inputs. ``rst_n`` has an input delay of 0 from the mean clock
  arrival and a bound of one period that ignores clock latency, so its
  path starts at about 735 ps and has 440 ps for a tree of about 10,000
  reset pins. This group has the worst setup slack (-336 ps). It belongs
  to the constraints and the reset structure, not to the layout.
- ``u_final.hash`` in the xxHash finalizer, a chain of full adders that
  misses by 175 ps, and about 60 ps on ``u_checker`` and on one lane input
  (``blk_data``).
- Hold: one scan hop (``u_checker`` to ``u_final``) at -8 ps after
  extraction, which the 5 ps hold margin did not cover. The top's margin is
  now 15 ps.

Not run in this pass: flat timing, the scan and reset simulations and
sign-off. The lane's three views were written one corner a session from
the functional SDC without ``set_driving_cell``.
