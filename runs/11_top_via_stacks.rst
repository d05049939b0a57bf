Top via stacks from M8 to M5 (runs 15 to 17)
============================================

Run 14 passed every check of the top's whole sign-off that ended, and
``drc`` alone (top_drc) then failed two rules at the via stacks between the
M8 straps and the M5 straps. The lane and the RTL are unchanged (lane run
08, RTL freeze 7a220d5).

Cause
-----

Run 14's grid database was read stack by stack. The grid generator joins
each M5 strap (0.12 um) to each M8 strap of its rail (1.6 um) by three
arrays on one centre: V5 and V6 in 20 rows and V7 in 21 rows at the
0.078 um cut pitch, across the whole height of the M8 strap. This gives
two faults:

- The M6 pad between V5 and V6 is 1.536 um tall. M6 runs horizontally, and
  the kit allows it at most 0.64 um across its direction (M6.W.2, 4,906
  markers).
- The M7 pad of the V7 array is exactly as wide as the cut and ends flush
  with the last cut, where the V6 array's M7 pad ends 28 nm short of it.
  The end cut then has no 11 nm of M7 on either pair of opposite sides
  (V7.M7.EN.1, 766 markers).

Limiting the array to the pad height would keep 8 of the 20 cuts a layer,
and each lane's current reaches the M8 mesh through the stack nearest the
middle of its M5 pins, so the stack's resistance enters the drop directly.
Narrower M8 straps with the same cuts are ruled out by M8.S.8, which asks
1.0 um between any M8 shapes with edges of 1 um or more.

Fix
---

``flow/top/via_stacks.tcl`` replaces every generated stack after the grid
is built (22,719 stacks on both rails). The new stack keeps the cut pitch
and puts the V5 and V6 cuts in groups, each on its own M6 pad under
0.64 um, with one M7 pad that runs 11 nm beyond the first and last cut. V7
sits on the V6 positions. The script stops on a pad over the limit or of
a height that M6.W.3 forbids (an even multiple of 32 nm), when a rail's
vias do not form whole stacks, and when any grid fill on M6 or M7 is left
outside a stack. ``check_power_grid`` finds both rails connected
afterwards. It took three runs:

- Run 15 (commit 7acecd8) replaced the vias alone, with 40 nm between the
  M6 pads. Its drc (s15drc) no longer showed V7.M7.EN.1, but M6.W.2 stood
  at 4,990 markers, each 1.568 um tall: the grid also draws an M6 fill
  shape across every stack, as tall as its array, which joined the new
  pads again.
- Run 16 removed those fills too. The router then ended with 44,748 M6
  spacing violations, two a stack: the technology LEF's M6 spacing table
  asks 0.072 um beside shapes over 33 nm wide, where the deck's M6.S.1
  asks 32 nm.
- Run 17 sets the pads 0.072 um apart. Under a full 1.6 um strap this
  gives groups of 7, 6 and 6 rows, 19 cuts a layer against the grid's 20
  (V5, V6) and 21 (V7), with pads of 0.522 and 0.444 um. Stacks under the
  shorter overlaps at strap ends get fewer groups.

Results
-------

Run 17 was rebuilt on 2026-12-23 from the committed files, in the working
folder and again by ``make signoff RECORD=1 JOBS=14`` in a clean clone of
commit f83693d (the same RTL, flow and grid as 563b4b2). Both gave the same
final DEF, with the router's figures and cell count of the first run 17. The clean clone's whole sign-off of the top is the
source of the run 17 column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (681fb87)
     - Run 15 (7acecd8)
     - Run 17 (563b4b2)
   * - router setup / hold (ps)
     - +12.8 / +5.4
     - +34.8 / +13.5
     - +32.7 / +5.7
   * - router violations
     - 0
     - 0
     - 0
   * - sign-off setup SS / hold FF (ps)
     - +27.9 / +2.6 (s14)
     - +18.8 / +13.8 (s15)
     - +19.8 / +1.7 (whole run)
   * - worst slew (ns)
     - 0.231
     - 0.233
     - 0.232
   * - IR drop VDD / VSS
     - 1.69% / 1.64%
     - 1.69% / 1.61%
     - 1.72% / 1.64%
   * - power (mW)
     - 366.4
     - 366.5
     - 366.4
   * - drc (660 of 3,300 windows)
     - M6.W.2 4,906, V7.M7.EN.1 766 (top_drc)
     - M6.W.2 4,990 (s15drc)
     - no judged marker; 367,027 markers in 14 rules that stock blocks
       break too

Run s15 is ``signoff run --only slack,electrical,power,ir`` on a copy of
the working tree with ``macro_mw.zdec_lane = 58.13`` (lane_full3's power)
added to the copy's configuration, as for s14:

.. code-block:: text

    PASS  power        4 of 4 items passed, 527 s
    PASS  electrical   13 of 13 items passed, 536 s
    PASS  slack        36 of 36 items passed, 538 s
    PASS  ir           2 of 2 items passed, 1855 s
    slack setup/func/SS 0.018777 ns (at least 0), rst_n to u_reset.core_rst_n[10]$_DFF_P_/D
    slack hold/func/FF 0.013751 ns (at least 0), u_parser.after_copy[0]$_DFFE_PP_/QN to u_group_fifo.entry[0][58]$_DFFE_PP_/SI
    ir drop/VDD 1.6901 % (at most 2), 11.8 mV at u_lane_3 (553.927, 388.398)
    ir drop/VSS 1.6061 % (at most 2), 11.2 mV at u_lane_2 (548.666, 174.281)
    electrical slew/func/SS 0 pins over; worst remap10433/A 0.2331 ns (at most 0.32)

The whole run on run 17 (``runs/signoff/top_clean_f83693d.txt``) passed
27 checks, levels among them with the lane's run from the same clone, and
left goals open on the sustained rate. Its drc failed one item only, the
pending row of the earlier DRC fault, under which nothing failed:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 4496 s
            fail pending/*: nothing fails under the pending row zdec:drc: remove the row
            note: the deck ran on 660 of the die's 3300 windows; --seed draws others
            note: 367027 markers lie in 14 rules that stock blocks break too, and are not judged
    slack hold/func/FF 0.001679 ns (at least 0), s_axis_tdata[32] to u_parser.capture_data[32]$_DFFE_PP_/D
    ir drop/VDD 1.7153 % (at most 2), 12 mV at u_lane_3 (553.927, 388.398)

With that row removed (commit 81a3c35), a second whole run on the same
build (``runs/signoff/top_81a3c35.txt``) passed drc (3 of 3 items) and
ended SIGNOFF OPEN: 28 passed, goals open on the sustained rate.

The routes moved with the new obstructions on M6 and M7, which accounts
for the router's better setup figure; the same rst_n path to the reset
synchronizer is still the worst setup path in sign-off. Hold at FF is now
set by the input port s_axis_tdata into the parser's capture register
(+1.7 ps), against +13.8 ps in s15.

Own checks on run 17 (``runs/signoff/top_run17_own_checks.txt``): SLVT
2.2% top and 4.4% lane, scan shift through all 28 chains, four-state reset
check and bump-point check passed. Flat timing met setup (+37.6 ps SS) and
register hold (+6.4 ps FF) and missed hold on input-port paths (-21.5 ps
FF, -35.1 ps SS) until its port reference was taken over the top's own
registers, as in the top's timing with each lane as a block; it then meets
hold in both modes (+1.5 ps FF, +14.8 ps SS).

Not checked
-----------

The stacks' resistance was not read apart from the whole drop. ``drc``
samples 660 of the die's 3,300 windows, and no other draw was run. The
router warns of slow edges from switching neighbours on about 20,000 pins
among the lanes; sign-off has no check of coupling, and the warning was not
analysed (``tools/log_excerpts.rst``).
