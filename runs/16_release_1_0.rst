Release 1.0 run
===============

We ran ``make release JOBS=11 THREADS=8`` once in a clean clone of commit
488e189 with an empty HOME, on 2026-12-24. It rebuilt both levels from the
committed files to GDS and views, ran the whole sign-off of the lane and of
the top with ``RECORD=1``, the project's own checks and their bad-input
tests, the survivors' proofs and their bad copies, ``make handoff`` and the
package. Every step passed, and the run took 85 minutes, 83 of them in
``make signoff`` (``runs/signoff/release_1_0.txt``).

The RTL, constraints and layout scripts are those of commit f893b0b, whose
clean sign-off was the last before. The later commits changed the GDS merge
(no dates in the records), the hand-off, CI, the release script, proofs and
documents. The layout repeated exactly at eight threads: both runs give the
same figures, and ``runs/signoff.csv`` was rewritten with the same values.
The merged GDS of both levels was byte for byte the same as a merge of the
same databases made earlier that day.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean sign-off of f893b0b
     - Release 1.0 (488e189)
   * - lane verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - top verdict
     - SIGNOFF OPEN, 28 passed, goals open
     - SIGNOFF OPEN, 28 passed, goals open
   * - setup, lane / top (SS)
     - +52.3 / +45.6 ps
     - +52.3 / +45.6 ps
   * - hold, lane / top (FF)
     - +6.1 / +12.7 ps
     - +6.1 / +12.7 ps
   * - IR drop, lane / top (VDD)
     - 0.28% / 1.81%
     - 0.28% / 1.81%
   * - power, lane / top
     - 58.35 / 368.0 mW
     - 58.35 / 368.0 mW
   * - die area, lane / top
     - 41,742 / 326,938 um2
     - 41,742 / 326,938 um2, both goals met (41,950 and 328,600)
   * - coverage, top (lines / branches)
     - 95.0% / 94.0%
     - 95.0% / 94.0%
   * - mutants, top (all / control)
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - ``bench_checker_bytes_per_cycle``
     - 6.414
     - 6.414 (open, goal 7.9)
   * - long frame
     - 7.057
     - 7.057
   * - survivors' proofs
     - 19, 19 bad copies failing
     - 25, 25 bad copies failing

The own checks gave what they gave on layout run 19: flat timing setup
+26.0 ps at SS and hold +6.3 ps at FF, SLVT 4.8% in the lane and 2.1% at
the top, all 28 scan chains shifting, every control output known after
reset, the bump points matching the final DEF, and run exec_queue_long at
0.986 of its bound.

The package is ``build/zdec-release-1.0/`` with its archive (297 MB). It
holds the hand-off of both levels with its manifest, the documents,
``signoff/pending``, both sign-off reports, ``runs/signoff.csv`` and the
release log.

Not done in this run: ``make model`` (its model checker is not installed
on this machine) and ``make rate-model``, which is a study and not a check
of the design. The top is not signed off, because the sustained rate stays
open (``runs/15_rate_model.rst``).
