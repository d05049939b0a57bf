Offsets checked against the window size
=======================================

An offset above the window of a frame whose window is below 8 KiB, but
within the frame's output so far, was decoded instead of being reported
corrupt. The resolve pass of the sequences decoder compared every offset
with 8,192 bytes. It now compares it with the window size that a
compressed unit carries on ``blk_size`` as its block size limit (commit
bc367bd), and both levels were laid out and signed off again.

Cases
-----

Five format cases of ``make repair-format-test`` cover the check (commit
e95cad9). Their frames are written by our own block writer, because
libzstd decodes the two with an offset beyond the window.

.. list-table::
   :header-rows: 1

   * - Case
     - Frame
     - e4be787
     - bc367bd
   * - ``offset_over_window``
     - 1 KiB window, two raw blocks of 1,000 bytes, a match at offset 1,500
     - code 0, 2,020 bytes
     - code 2
   * - ``offset_over_window_literals``
     - 1 KiB window, a raw block of 100 bytes, 1,000 literals and a match
       at offset 1,025
     - code 0, 1,120 bytes
     - code 2
   * - ``offset_at_window``, ``offset_at_window_literals``
     - the same frames at offset 1,024
     - code 0
     - code 0
   * - ``offset_single_segment``
     - single segment, content size 1,500, a match at offset 1,400
     - code 0
     - code 0

``make rate-profile`` gives the same figures as before: 7.397 bytes a cycle
on the workload, 7.439 on the long frame and 0.970 Huffman lookups a cycle.

Layout
------

Both levels were laid out from the committed files of commit bc367bd
(layout runs 31 and 32, ``make layout THREADS=8``, 26 minutes). The lane
synthesized to 78,796 cells and came out 0.162 um narrower, at 204.444 x
204.660 um (41,842 um2), and the top at 660.528 x 495.990 um (327,615 um2).
The supply bump points were regenerated for that outline (commit da8bfee).
The channels between the lanes are 9.972 um between columns and 9.990 um
between rows.

The whole sign-off of both levels ran in a clean clone with ``make signoff
RECORD=1 JOBS=10 THREADS=8``. The lane passed (SIGNOFF PASS, 28 passed).
The top failed one check besides its goals:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4858 s
           fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm'
           at (377.23, 270.49) in zdec, (377.27, 270.49) in zdec, (591.64, 245.92)
           in zdec and 29 more; stock blocks have none

Every marker lies inside a lane, at the same lane position (x = 141.74 um,
y = 161.6 to 200 um), which is the west pin face of the LL table. The lane's
M5 straps keep their 5.4 um pitch from the core's west edge, while the
north band of memories is placed from the east edge, so the narrower lane
moved a strap onto that pin face (141.72 to 141.84 um against a face at
141.716 um). The memory grid dropped M4 to M5 vias from that strap onto the
LL table's supply bars, and their M4 lies 39 nm from the wires that end on
the pins. The lane's own DRC, which sign-off runs on 89 of its 441
windows, did not sample that spot. The top's, on 670 of 3,350 windows,
found it in four lanes.

A new ECO stage of the lane on the routed database (``flow/lane/eco.tcl``,
commit 0b95e32) takes out every M4 to M5 supply via within 0.1 um inside a
memory's pin face. It took out 55 vias, all at the LL table's west face,
and the supply check of the stage found every shape of VDD and VSS
connected. The lane's netlist, abstract and timing views came out byte for
byte the same, so the top was not laid out again, and only its GDS was
merged again with the new lane.

The lane's whole sign-off was then made again on commit 0b95e32, with the
lane's ECO stage (``signoff run signoff/zdec_lane.toml --record`` in a
clean clone whose build folder took the stages of runs 31 and 32, so that
only the lane's ECO, final, view and GDS stages and the top's final and GDS
stages ran). The top's DRC and LVS ran again with the new lane GDS
(``--only drc,lvs``), and its ``levels`` check on the lane's new report.
All three passed. The DRC drew the same 670 windows as before, and the five
that held the markers have none now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, run 29
     - Lane, run 31
     - Top, run 30
     - Top, run 32
   * - setup, router (SS)
     - +8.9 ps
     - +20.6 ps
     - +45.1 ps
     - +70.1 ps
   * - hold, router (FF)
     - +5.1 ps
     - +5.6 ps
     - +22.2 ps
     - +21.6 ps
   * - setup, sign-off (SS)
     - +22.2 ps
     - +56.7 ps
     - +60.3 ps
     - +88.1 ps
   * - hold, sign-off (FF)
     - +5.1 ps
     - +5.5 ps
     - +21.6 ps
     - +20.7 ps
   * - IR drop
     - 0.46%
     - 0.41%
     - 1.90% VDD, 1.85% VSS
     - 1.90% VDD, 1.85% VSS
   * - power
     - 60.8 mW
     - 60.5 mW
     - 383.2 mW
     - 381.8 mW
   * - die
     - 41,875 um2
     - 41,842 um2
     - 328,213 um2
     - 327,615 um2
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (before and after the ECO)
     - SIGNOFF OPEN, goals
     - drc failed before the ECO; with the ECO lane, drc and lvs pass, so
       every check but the goals passes

The lane's figures are the same before and after the ECO stage. Coverage
(94.5% lines and 94.9% branches in the lane, 94.9% and 94.1% at the top)
and mutants (26 of 30, control 16 of 20, in the lane, 27 of 30 and 18 of
20 at the top) did not change, and the survivors are the same mutants, one
of them now at ``zdec_lane.sv:908``. The lock check passed in this clone.

The project's own checks on runs 31 and 32, before the ECO stage, which
changed no netlist, abstract or timing view: flat timing setup +41.2 ps at
SS and hold +5.6 ps at FF, the scan shift through all 28 chains, the
four-state reset check, SLVT 4.8% in the lane and 3.1% at the top, and
``make exec-queue-long`` at 0.967 of its bound. The bump-point check failed
on the old points and passes on the regenerated ones. Excerpts are in
``runs/signoff/offset_0b95e32.txt``.

Not done
--------

- The whole of ``make ci`` ran on commit 350846b (all 32 steps passed in
  66 minutes 55 seconds on 7 cores), not on the final commit. The later
  steps ``eq-lane`` and ``eq-lane-bad`` passed on their own in a clean
  clone after ``make ci-flow``.
- The top's whole run was not repeated after the ECO stage. Only the
  checks that read the lane's GDS or report (DRC, LVS and levels) ran
  again, since the top's own database, netlist and parasitics came out
  byte for byte the same.
- The floorplan still places the north band of memories from the east edge
  and the straps from the west edge, so the ECO stage is what keeps the
  vias off the pin faces.
