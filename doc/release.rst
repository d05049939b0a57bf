Release 1.0
===========

Release 1.0 of Sitatunga-ZDEC is commit 488e189. It was built by one
``make release JOBS=11 THREADS=8`` in a clean clone of that commit with an
empty HOME on 2026-12-24, which passed every step in 85 minutes
(``runs/16_release_1_0.rst``, ``runs/signoff/release_1_0.txt``). The
release number stands in ``RELEASE``.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of the release run
     - Signed off
   * - ``zdec_lane``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
     - yes
   * - ``zdec``
     - SIGNOFF OPEN, 28 checks passed, goals open, 5 not applicable
     - no

The top passes every check of sign-off but its goals: setup +45.6 ps at SS,
hold +12.7 ps at FF, IR drop 1.81% VDD and 1.63% VSS, 368.0 mW, DRC, LVS,
routing, crossings, equivalence, gate simulation, coverage (95.0% lines,
94.0% branches) and mutants (26 of 30, 18 of 20 in control logic). The
lane gives setup +52.3 ps, hold +6.1 ps, 0.28% IR drop and 58.35 mW. Both
outlines meet their die-area goals (41,742 um2 against 41,950 for the lane,
326,938 um2 against 328,600 for the top). The power and IR figures rest on
the memories' typical-only views and are estimates.

Open items
----------

These stand in ``signoff/pending`` at the release commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``zdec:goals:bench_checker_bytes_per_cycle``
     - 6.414 bytes a cycle against 7.9
     - Nearly all of the workload is in frames of several units, and a
       frame runs one executor at a time (``runs/12_sustained_rate.rst``).
       The calibrated rate model found no structure within the fixed parts
       that reaches 7.9 on the workload. Its best, with overlapped
       executors, lanes released before their window is forwarded and
       cut-through forwarding, gives 7.835 (``runs/15_rate_model.rst``).
       The design plan was therefore not changed.
   * - ``long_frame_rate``
     - 7.057 bytes a cycle on the 1 MiB frame against 7.9
     - The same executor limit. The model's overlapped structures reach
       8.00 here, but not on the workload.

The pending row at the release commit quotes the model's structure C4
(7.64). Structures C8 and C9 were added to the model after the release run,
and the row now quotes C9.

Weaknesses that are not open items stay listed in *Verification*: three
survivor proofs and the proof of the output port's clear rest on stated
assumptions, five of the latter are still readings (chiefly the executor's
bound on the words it writes for a unit), the engine-level effect of mutant
``zdec_lit_decoder.sv:1283`` is not proved, run exec_queue cannot see a
slowdown shared by all lanes, and sign-off does not check the router's
warning of slow edges among the lanes (``runs/11_top_via_stacks.rst``).

Package
-------

``make release`` writes ``build/zdec-release-1.0/`` and its archive. The
package holds ``handoff/`` (for each level the GDS, final DEF, LEF abstract,
Liberty at SS, TT and FF, netlist, SPEF a corner, SDC a mode, scan chains
and pin order, with ``MANIFEST.txt`` listing every file with its size and
SHA-256, the commit, the tools' versions and the sign-off verdicts), the
documents, ``signoff/pending``, both sign-off reports, ``runs/signoff.csv``,
``verdicts.txt`` and ``release.log`` with each step's start and duration.
What the chip needs to place and time the block is in *Chip integration*.

Not run for the release: the protocol models (``make model``, whose model
checker is not installed on this machine) and the rate model, a study
rather than a check of the design.
