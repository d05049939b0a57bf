Top IR drop and lane-crossing slew (runs 13 and 14)
===================================================

Run 12 left two checks open at the top: ``ir`` (2.52% VDD, 2.26% VSS
against 2%) and ``electrical`` (one slew pin at 0.334 ns against 0.32 ns).
Both were traced in the reports of sign-off runs s6ir and s6t before any
change was made. The lane and the RTL are unchanged (lane run 08, RTL
freeze 7a220d5).

Where the drop lay
------------------

Sign-off's ``ir/VDD.current.csv`` and ``ir/VDD.voltage.csv`` of run s6ir
were read segment by segment. The worst point of each rail is a lane's
supply node, and the top's own cells beside the lanes read no more than
7 mV. Each lane's current enters the grid at the middle of each of its M5
strap pins (the pins run the lane's full height, so the middle is the same
height on every strap, 102.06 um above the lane's origin). In lane 3, each
VDD strap took about 2.4 mA at that point, and 1.6 mA of it ran 1.3 um of
0.12 um M5 (0.463 ohm a square in sign-off, 3.9 ohm/um) to the nearest via
stack, which has five V5 cuts at 11.8 ohm each. The two lane rows stand
214.11 um apart, 33.45 M8 pitches of 6.4 um, so one row had VDD close to
the pin middle and the other VSS: 1.0 um from the nearest VDD stack in the
north row (2.52%) and 1.3 um from the nearest VSS stack in the south row
(2.26%). The mesh of M8 and M9 between the bumps and the lanes accounts for
about half of the drop.

Where the slew came from
------------------------

The failing net of run 12 (``net9558``, a BUFx16f in the row channel to an
AO221 in the south strip) read 5.6 kohm in sign-off's extraction and
3.2 kohm in the flow's, on the same database and the same extraction rules.
The largest resistor in sign-off's SPEF is a 108 um M7 piece at 1,360 ohm,
12.5 ohm/um, which is the least-width resistance: the extractor that
sign-off runs gives the 0.16 um wires of the wide rule no credit for their
width. The rule cost about four M7 tracks a net over the lanes, and the net
was routed 40 um round with M6 jogs.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router setup / hold (ps)
     - Sign-off slew, worst pin (SS)
     - Sign-off IR VDD / VSS
   * - 12
     - (before)
     - +12.5 / +13.5
     - 0.334 ns, 1 pin over
     - 2.52% / 2.26%
   * - 13A
     - M8 pairs straddle the lanes' pin middles in both rows (pitch
       6.488 um, 33 steps between the rows), 1.0 um between VSS and VDD;
       M7 wires of 0.16 um kept
     - +21.0 / +13.5
     - 0.347 ns, 1 pin over
     - 2.07% / not run
   * - 13
     - as 13A, with the least M7 width and one free track on each side
       for nets spanning over 150 um
     - +11.2 / +13.5
     - 0.229 ns, none over
     - 2.07% / 1.82%
   * - 14
     - as 13, with M8 and M9 straps alternating VSS and VDD at 1.0 um
       spacing (M8 pitch 5.222 um for a pair, 41 steps between the rows;
       M9 5.2 um)
     - +12.8 / +5.4
     - 0.231 ns, none over
     - 1.69% / 1.64%

Runs 13A and 13 were built from the same working copy in separate build
folders at 8 threads and judged with ``signoff run --only
slack,electrical,power,ir`` on copies of the build (s13a, s13; run
14 likewise as s14), with the
lanes at the 58.13 mW of lane_full3 through ``power.macro_mw`` in a copy of
the configuration (a run with ``--only`` does not take the lanes' own
power). Run 13's sign-off timing: setup +21.4 ps (SS), hold +13.9 ps (FF),
all 36 slack items passed; slew worst 0.229 ns at SS on
``rebuffer7845/A``, all 14 electrical items passed.

In run 13 the remaining VDD drop at lane 3 was mostly in the one stack
above the pin middle: its first V5 cut carried 0.78 mA (9 mV at 11.8 ohm),
with 1.9 mA on the 0.55 um of M5 below it. Run 14 puts a second stack of
each rail 3.1 um from the pin middle and gives M8 and M9 62% of the area
for 49%.

Run 14's sign-off with ``--only`` (s14, commit 681fb87), from its report:

.. code-block:: text

    PASS  power        4 of 4 items passed, 1144 s
    PASS  electrical   13 of 13 items passed, 1268 s
    PASS  slack        36 of 36 items passed, 1269 s
    PASS  ir           2 of 2 items passed, 2409 s
    slack pass setup/func/SS 0.027866 ns (at least 0), rst_n to u_reset.core_rst_n[10]$_DFF_P_/D
    slack pass hold/func/FF 0.002554 ns (at least 0), s_axis_tvalid to u_parser.capture_valid$_SDFF_PP0_/D
    electrical pass slew/func/SS 0 pins over; worst remap10433/A 0.2311 ns (at most 0.32)
    ir pass drop/VDD 1.6894 % (at most 2), 11.8 mV at u_lane_3 (553.927, 388.398)
    ir pass drop/VSS 1.6367 % (at most 2), 11.5 mV at u_lane_2 (548.666, 174.281)
    figures: power_mw=366.43 period_ns=1.176 setup_slack_ns=0.027866 hold_slack_ns=0.002554

Hold at FF is met by 2.6 ps, against 13.9 ps in run 13: the router's own
timer read +5.4 ps after routing, above the 5 ps margin of the repair round
on the routed database, so that round changed nothing.

The grid script's check was run once with the M8 offset moved by 0.4 um
(a copy of the script, on run 14's floorplan) and stopped as it should:

.. code-block:: text

    pdn: VSS M8 strap 0.101 um from the lane pin middle at 172.7965 um
    Error: pdn.tcl, 97 pdn: VSS M8 strap 0.101 um from the lane pin middle at 172.7965 um

Whole run top_full4
-------------------

Run 14 then went through a whole sign-off run with ``--record`` at 3 jobs
(top_full4, on a copy of commit 5c0d625). The 24 checks that ended all
passed, ``ir`` among them with the lanes' own power from lane_full3
(``runs/signoff/top_full4_partial.txt``). Its ``drc`` went through the
layout in 660 windows, one job each, and had done 107 in 90 minutes, so the
run was stopped before ``rtl``, ``mutants``, ``drc``, ``goals``, ``levels``
and ``record`` ended, and no row was recorded. ``drc`` was then run alone
at 14 jobs (top_drc, 66 minutes), and failed two rules, all at the
stacked vias from the M8 straps down to the M5 straps:

.. code-block:: text

    FAIL  drc          3 of 5 items passed, 3953 s
            fail rule/M6.W.2: 4906 of 'Max. vertical width of M6 : 640nm' at (271.38, 40.95) in zdec, (276.78, 40.95) in zdec, (271.57, 43.55) in zdec and 4903 more; stock blocks have none
            fail rule/V7.M7.EN.1: 766 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (347.17, 59.99) in zdec, (341.77, 59.99) in zdec, (336.37, 59.99) in zdec and 763 more; stock blocks have none
            note: the deck ran on 660 of the die's 3300 windows; --seed draws others

The stack's M6 pad takes the height of the 1.6 um M8 strap, against the
0.64 um that M6 allows across its direction. Every earlier top layout had
the same stacks; none of its drc runs had ended. A stack held to the allowed
pad height would keep about two of the five V5 cuts that carry the lanes' current, so
the repair has to be judged against ``ir`` too; it was not tried, and the
item is open as ``zdec:drc``.

Not checked
-----------

Runs 13A and 13 had no ``drc``, ``lvs`` or other checks beyond those
named. Run 14's whole sign-off is recorded separately (top_full4). Flat
timing on run 14 (``make flat-timing``) meets setup and misses hold on
input-port paths only (-23.1 ps at FF, -38.5 ps at SS), listed as
``flat_timing``. Why the spaced rule also kept the router from the detours
of run 12 was not analysed beyond the routes of the one failing net.
