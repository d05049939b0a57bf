Step C4: resolve pass and overlapped executors
==============================================

We built step C4 of the design plan (section Rate steps) on the P3h design.
The sequences decoder now resolves every record's offset in phase 2 and
makes the executor's checks there, so a unit hands on its window description
and final offsets before its executor ends, and the next unit's executor
starts on them while the window is still arriving. The sustained rate went
from 7.358 to 7.397 bytes a cycle and the long frame from 7.252 to 7.439.

Rates
-----

Each figure is from ``make rate-profile`` on the commit named, that is both
runs of the top-level testbench with BENCH PASS. The model figures are the
rows of ``make rate-model`` (run record 17, section Step C4 as built).

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Workload (model)
     - Long frame (model)
   * - P3h
     - df8a2ec
     - 7.358 (7.432)
     - 7.252 (7.296)
   * - C4 as built
     - 69464cd
     - 7.397 (7.405)
     - 7.439 (7.468)
   * - C4, tried: recent bytes reloaded at any byte count
     - not committed
     - 7.429
     - 7.495
   * - C4, tried: output port takes the next word at the write port (P4)
     - not committed
     - 7.400
     - 7.439

The later commits of this step (5d49f06, bd54085) change no rate. The
first version of the executor held a first word that it shares with its
predecessor back until the predecessor's last word arrived, and wrote the
words behind it first. It gave 7.140 on the workload, because the ring
sender and the output port then read those words back from the history ring
behind the running executor instead of taking them at its write port. A
unit that starts inside a word now copies nothing until its predecessor's
last words are loaded, which gave 7.432 / 7.495 with the reload at any byte
count. That reload cost the executor 1,181 cells (make synth-unit), so the
first 16 bytes of a unit on a word boundary now go in whole words, and the
reload is a shift of 0, 8 or 16 bytes.

Faults found on the way
-----------------------

- The chain test (make chain-test) found that a unit starting inside a word
  and ending 8,192 bytes later, 1,025 words with the last in the slot of the
  first, described its window from the slot after its first word. The next
  lane put every inherited word one slot too high, and a first match into
  that window read wrong bytes. This was in release 1.0 too, and no case of
  the locked testbench meets it. Fixed in commit a0dabfc.
- On the P3h design the chain case ``errors`` stopped behind a block that
  decodes to 8,200 bytes. With C4 the lane finds that size before the
  offsets go, and the case passes.
- A resolve stage without its output register failed the locked case
  ``errors`` at packet 16. A failed unit left its last record in the decoding
  engine, and the next unit on the lane resolved that stale record. The
  stage now resolves only while its decoder decodes, and drops what a failed
  unit left (commit 5d49f06).
- With the lanes of commit bd54085 the top's grid script stopped: 41 M8
  pitches rounded to the database unit fall 15 nm short of the lane row gap,
  so the second row's strap pair missed its pin middle by more than the
  script's 10 nm. The grid is now shifted by half the shortfall (commit
  4f6404a).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit (make synth-unit, SS)
     - P3h (cells, worst slack)
     - C4 (cells, worst slack)
   * - ``zdec_exec``
     - 21,648, -95.7 ps
     - 21,760, -62.8 ps
   * - ``zdec_seq_decoder``
     - 19,301, -105.2 ps
     - 19,963, -131.5 ps, in the decoding engine's bit window, not the resolve pass
   * - ``zdec_ring_sender``
     - 2,943
     - 2,638
   * - ``zdec_lane`` (make synth-lane)
     - 79,154
     - 78,920

The executor and sequences decoder figures are of commit 69464cd, the lane's
of commit bd54085.

Tests
-----

- The locked testbench passes at both levels on every commit of the step
  (``signoff run --only bench``, 16 of 16 and 14 of 14).
- The chain test (tests/chain, a second top-level testbench with random
  output back-pressure) passes its five cases from commit 69464cd on and is
  in CI.
- The survivor proofs pass with their broken copies on commit bd54085 (25
  and 25). Two of their facts are read rather than proved (*Verification*,
  section Clear of the output port).
- The late-order test no longer compiles, because the late order is gone.
  It is listed in signoff/pending and left out of CI.
- The unit testbench of the sequences decoder (tb/unit/seq_tb.sv) was not
  run. It checks offset values, which the decoder no longer gives.

Layout and sign-off
-------------------

The lane of commit bd54085 came out at 204.552 x 204.660 um, within its
goal, after the resolve pass took its position from the decoder's match sum
and the executor's byte count became a word count (the outline was
204.714 x 204.930 um, 41,952 um2, before). Layout runs 25 and 26 are of
commit a4ca280, which adds the sequences engine's fix and changes no outline.
Its whole sign-off (``make signoff RECORD=1 JOBS=10 THREADS=8`` in a clone,
excerpt in ``signoff/step_c4.txt``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - P3h (b9cbe1f)
     - C4 (a4ca280, top on 2839407)
   * - lane verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - top verdict
     - SIGNOFF OPEN, 28 passed, goals open
     - SIGNOFF OPEN, 28 passed, goals open on the sustained rate
   * - setup, lane / top (SS)
     - +47.4 / +21.2 ps
     - +40.8 / +48.0 ps
   * - hold, lane / top (FF)
     - +5.5 / +19.8 ps
     - +4.9 / +18.7 ps
   * - IR drop, lane / top (VDD)
     - 0.44% / 1.84%
     - 0.39% / 1.89%
   * - power, lane / top
     - 58.82 / 371.4 mW
     - 60.42 / 380.9 mW
   * - die area, lane / top
     - 41,875 / 328,213 um2
     - 41,864 / 327,954 um2, both goals met
   * - synthesized cells, lane
     - 79,141
     - 79,142
   * - coverage, lane / top (lines, branches)
     - 94.5, 94.7 / 95.0, 94.1%
     - 94.5, 94.9 / 95.0, 94.2%
   * - mutants, lane / top
     - 26 / 26 of 30
     - 26 / 27 of 30 (control 16 and 18 of 20)
   * - flat timing (make flat-timing)
     - +18.4 ps SS, +5.6 ps FF
     - +30.9 ps SS, +5.0 ps FF
   * - SLVT share, lane / top
     - 5.0% / 2.3%
     - 6.4% / 2.6%

The scan shift through all 28 chains, the four-state reset check and
``make exec-queue-long`` (0.967 of its bound, the first pass of that open
check) passed. The check of the supply feed points failed on the old points,
which were regenerated for the new outline in commit 2839407 and then
matched; the top's sign-off ran on them. The goals check stays open on
``bench_checker_bytes_per_cycle`` (7.397 against 7.9), so the top is not
signed off.

The equivalence check of the placed lane against the RTL, part of CI's flow
step, gave no answer on this RTL (see signoff/pending), while the
synthesized netlist proved equivalent. It is left out of CI and listed.

What was not run: the whole sign-off after commit 2839407 changes only
documents, records, pictures and CI's flow step; ``make release``; the
review of the rewritten plan sections.
