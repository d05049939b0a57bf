Top fixes for sign-off (runs 09 to 11)
======================================

The whole sign-off of run 08 failed five checks at the top: ``structure``,
``crossings``, ``electrical`` (slew), ``slack`` (one hold path in shift) and
``ir``. The lane was left as it was in run 08 and passed its whole run
(lane_full3). Each top run below was rebuilt from the floorplan on the
same RTL, and the fast checks ran with ``--only`` on a copy of the build.

Structure, crossings and hold
-----------------------------

The 32 unread APB bits (byte offset and the write-data bits that no
register takes) are listed under ``[[allow]]``. The crossings are listed by
scheme: the snapshot handshake, the status FIFO's Gray pointers, its
overflow flag and clear toggle as synchronizers, the register-file reads of
snapshots and FIFO entries as qualified, and both resets and the reset
crossings between the two sides of the FIFO as reset schemes. One entry is
taken on its reason alone. Synthesis maps the scan bypass in front of the
core reset's last flop to an OA222 with a consensus term, so ``rst_n`` still
reaches those flops and the port-ready and valid registers in structure,
although with ``scan_mode`` at 0 the output is the synchronized reset alone.

The shift-mode hold miss (``rst_n`` into its synchronizer, -7.0 ps) was
false in the functional SDC, which is the one the flow repairs. Hold from
both resets is now timed there too.

.. code-block:: text

    run 09   PASS  structure    7 of 7 items passed
    run 09b  PASS  crossings    10 of 10 items passed
             note: listed with a reason, and not verified: other/rst_n
    run 09b  PASS  slack        36 of 36 items passed
             figures: setup_slack_ns=0.024596 hold_slack_ns=0.000303

Slew on lane-crossing nets
--------------------------

The slew misses are on nets from a north-row lane to the merge in the south
strip. A repeater in the row channel drives about 207 um of M7 over a
south-row lane, where no cell can stand. Extraction read 2.8 kohm and
55 fF on such a net, and sign-off 0.349 ns of slew against 0.32 ns, where
the router's timer read 0.20 ns on the same parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Pins over 0.32 ns (sign-off, SS)
   * - 08
     - none
     - 4, worst 0.365 ns
   * - 09
     - 20% slew margin in the repair at global route
     - 1, worst 0.349 ns
   * - 09b
     - rule of twice the M6 and M7 width on nets spanning 150 um
     - 0 (the rule was routed tapered to the least width)
   * - 10
     - denser M8 straps (below)
     - 4, worst 0.357 ns
   * - 11
     - M7 wires of 0.16 um and repair rounds on the routed database
     - 1, worst 0.365 ns
   * - 12
     - denser M9 straps (below)
     - 1, worst 0.334 ns

The kit has no M7 width between 0.032 and 0.16 um, so a rule of twice the
width is routed tapered over its whole length, and run 09b's clean result
came from the routes alone. In run 11 the wide rule holds (168 um of
90 mm tapered), but the one failing net was taken round to 400 um and read
5.9 kohm in sign-off's extraction against 3.4 kohm in the flow's. The repair
rounds on the routed database capped their own slew margin at 8% and left
three pins at their limits. The item stays open with this figure.

Setup on the finalizer
----------------------

The finalizer's carry paths into ``u_final.hash[59:63]`` moved with the
routes in the south strip: +15.3 ps in run 09, +23.6 ps in run 10, and
-60.6 ps with M5 straps every 2.7 um (tried, not kept) and -48.3 ps with
the wide M7 rule (run 10c). The repair rounds on the routed database
(run 11) took the second back to +12.2 ps in the router's timer and +14.0 ps
in sign-off's (run s4).

Power grid
----------

Sign-off now feeds the top at the chip's bumps (16 um pads, each rail on a
50 um pitch, VSS staggered by 25 um), three points on the M9 strap under
each pad, 130 pads a rail. The points are written by
``scripts/bump_sources.py`` from the final DEF into
``signoff/zdec_bumps.toml``, and ``make check-bump-sources`` fails when the
committed list no longer matches the layout.

The drop was estimated with the router's grid analysis on run 10's
database, with the workload's instance powers from sign-off's power check
and each lane at the 58.1 mW of its own run. The estimate read 1.08% with
every M9 strap fed, where sign-off had read 5.92% on run 08, so it is used
to compare grids only.

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimated drop at the bumps
   * - M5 every 5.4 um, M8 pairs every 20 um (run 08)
     - 1.95%
   * - M8 pairs every 10 um
     - 0.98%
   * - M8 pairs every 6.4 um (kit's least pitch for 1.6 um straps)
     - 0.69%
   * - as above, M5 every 2.7 um
     - 0.58%

Run 10 and later take M8 pairs every 6.4 um. The denser M5 straps cost the
finalizer 80 ps and were not kept, and a wider M9 did not move the
estimate.

Sign-off read far more than the estimate, all of it worst at the lanes'
centres, where it places each lane's own power:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid and feed
     - VDD
     - VSS
     - Sign-off run
   * - 08
     - M8 pairs every 20 um, M9 every 25 um, every M9 strap fed
     - 5.92%
     - 4.35%
     - top_full2
   * - 11
     - M8 pairs every 6.4 um, three points on one strap under each pad
     - 4.12%
     - 3.13%
     - top_full3
   * - 12
     - M9 pairs every 6.4 um too, every strap of the pad's rail under it fed
     - 2.52%
     - 2.26%
     - s6ir

A run with ``--only`` does not take the lanes' own power, so run s6ir read
the lanes at the 58.13 mW of lane_full3 through ``power.macro_mw`` in a copy
of the configuration. The committed configuration leaves it to the whole
run. In run 11 the largest currents were on M9 beside the feed points
(about 5 mA in each 5 um piece of a 1.6 um strap), which led to run 12.
The item stays open at 2.52%. How much of what is left lies in the M8 and
M9 mesh and how much in the via stacks and the lanes' 0.12 um M5 pins was
not separated.

Flat timing
-----------

``make flat-timing`` on run 12 meets setup in both modes and misses hold on
paths from input ports only: -6.5 ps at FF on ``s_axis_tdata`` into the
parser, and at SS -10.5 ps (functional) and -32.9 ps (shift) from ``rst_n``
into the reset synchronizer. Sign-off's timer, which counts the port budgets
from the mean clock arrival, meets the same paths. The difference in the
port reference was not analysed, and the item stays open.

Not checked
-----------

Run 12 has not had a whole sign-off run, only ``ir`` and ``power`` (s6ir)
and ``slack`` and ``electrical`` (s6t: setup +14.5 ps, hold +13.1 ps, one
slew pin at 0.334 ns). The 09b and 10 layouts were not run
through ``drc``, ``lvs`` or ``ir``.
