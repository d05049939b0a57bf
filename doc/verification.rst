Verification
============

The top-level testbench ``zdec_tb`` drives one instance of ``zdec`` (``dut``) from the vector files of the reference model in ``tests/cases`` and checks everything that *Interface of zdec* makes visible at the ports: the output packets, the status entries, the registers, the interrupt and the behaviour of each reset. It was written from that page and from the data flow and throughput sections of *Sitatunga-ZDEC design plan*, without the RTL. It does not look inside the design.

Running the bench
-----------------

The bench is built with Verilator (``--binary --timing``) from the design files, ``rtl/zdec_pkg.sv`` first, the memory models in ``tb/models``, the kit's ICG cell model for the clock gate, and then the files listed in ``tb/bench.f``. Every run is started from the project root with one ``+test=NAME`` and ``+period_ns=1.176``, which sets the ``clk`` period. The APB clock runs at 10 ns. The run ``backpressure`` takes an optional ``+seed=N`` for its random stalls, and the bench uses its own generator, so a run is repeated exactly.

A run passes when its last line is ``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with the case, packet, beat or register and the values seen, and ends the run. A passing run also prints ``FIGURE cycles N`` with its length in ``clk`` cycles.

Checks in every run
-------------------

Output packets are compared beat by beat with ``NAME_out.hex``: ``m_axis_tuser``, ``m_axis_tkeep``, ``m_axis_tlast`` and every byte under tkeep. At a prefix line only the guaranteed bytes are compared, and the packet may then hold any bytes up to its tlast. We allow at most 8,192 bytes there, the largest block of a decoded frame.

The output stream is held to the AXI4-Stream rules of the contract:

- ``m_axis_tvalid`` never falls before its beat is taken, and the beat does not change while it waits;
- tkeep is contiguous from bit 0, 0xFFFF on every beat without tlast, and 0 only on a packet of one beat;
- tuser is constant over a packet.

The bench reads the status FIFO over APB while the stream runs and compares every entry, in order, with ``NAME_status.hex`` under its mask. The length field of every entry must equal the bytes of the packet seen for that frame, also where the mask leaves it out. To keep the FIFO from overflowing in these runs, ``m_axis_tready`` is held low while eight or more packets wait for their entries. At the end the FIFO must be empty, and a read of FIFO_DATA then returns 0 and removes nothing.

After the last frame the bench takes snapshots until the frame counters reach the number of frames, because the status may lag the output by several frames. The first STATUS read after a SNAPSHOT write must show SNAPSHOT_BUSY. The counters are then checked:

- FRAMES_DECODED to FRAMES_PASSED against the codes of the expected entries;
- CHECKER_BYTES, LANE_UNITS and LANE_HUF_LOOKUPS exactly against ``NAME_counts.hex`` when its line 7 marks the counts exact;
- CHECKER_BYTES at most 8 times CHECKER_CYCLES, and no busy-cycle counter above the cycles since the core reset.

Every APB access must complete with exactly one wait state and, on a listed address, without ``apb_pslverr``. ``irq`` must stay low while IRQ_EN is clear. A watchdog ends the run after 50,000 ``clk`` cycles without an input beat, output beat or status entry, and at a cycle limit set from the size of the case.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 46 28

   * - Run
     - Case
     - Checks beyond those of every run
     - Covers
   * - ``workload``
     - workload
     - Prints ``FIGURE checker_bytes_per_cycle`` from CHECKER_BYTES and CHECKER_CYCLES, which must agree within 5% with the rate measured from the first to the last decoded-data output beat. Prints ``FIGURE huffman_lookups_per_cycle``, the lowest LANE_HUF_LOOKUPS over LANE_HUF_CYCLES of the lanes that decoded four-stream literals, and fails when no lane did.
     - R5, R3, the sustained rate and power activity
   * - ``long_frame``
     - long_frame
     - Prints ``FIGURE long_frame_bytes_per_cycle`` with the same cross-check.
     - R5, C1, C2, C3
   * - ``formats``
     - formats
     - Every block kind, literal mode and sequence mode.
     - R1, R4, R12
   * - ``passthrough``
     - passthrough
     - Skippable, software and unrecognised packets, and decoding after an unrecognised magic number.
     - tuser 1 and 2, codes 4 to 6
   * - ``errors``
     - errors
     - Corrupt, truncated and checksum frames between valid ones, among them two Huffman trees that fail before their table is built, each in a block that is not the last of its frame. Counts are not exact for this case.
     - R7, C4, C5, M1
   * - ``order``
     - order
     - Frame order across all six lanes, multi-block frames, every history ring wrapped.
     - R2, R3, C1
   * - ``oversized``
     - oversized
     - Blocks whose literals and sequence bitstream exceed 8 KiB, with Huffman literals on every lane, and full blocks of Huffman literals alone on every lane.
     - R6
   * - ``exec_queue``
     - exec_queue
     - Each lane's LANE_EXEC_CYCLES against a bound computed from ``exec_queue_seq.hex``. The bench models phase 4 as the sequences decoder giving one record every two cycles into a queue of seven commands, and the executor taking one cycle for every 8 bytes of a command (at least one). The bound is that model plus 399 cycles a unit: the 383 cycles from the decoder's start to its first record with predefined tables (measured in simulation of the frozen RTL, not given by the specification), and the 16 cycles a block spends in the executor's start, flush and front end. Every lane's cycles beyond the model, divided by its units, must also lie within 40 cycles of the lowest lane's. The six lanes are one design and each runs a unit of the same structure, so they must agree. On the RTL they differ by 9 cycles a unit in ``exec_queue`` and in ``exec_queue_long``, and an executor whose queue holds one command fewer adds about 240 cycles a unit in ``exec_queue``. The run prints every lane's count, bound and excess, ``FIGURE exec_queue_cycles_of_bound`` with the highest ratio of count to bound, and ``FIGURE exec_queue_excess_spread`` with the difference between the highest and lowest excess.
     - the executor's command queue
   * - ``reset_core``
     - a, then b
     - ``rst_n`` is asserted alone with input and output beats in flight. Stream b is offered from the release on, so its first beat waits for the first cycle with ``s_axis_tready`` high. The output of a before the reset must be a prefix of its expectation, and b's packets, status entries and counters must be exact, with no stale entry.
     - R8, C6
   * - ``reset_apb``
     - a
     - ``apb_presetn`` is asserted alone in mid-traffic with IRQ_EN set. An access that reads CTRL starts in the first ``pclk`` cycle after the release and must return 0. The output must be exact. Entries after the reset must come in frame order, every frame whose packet ends more than 128 ``clk`` cycles after the release must have one, and the counters must cover all frames.
     - R8, C6
   * - ``backpressure``
     - formats
     - Random ``m_axis_tready`` with stalls of 20 to 80 cycles, random extra input gaps, and the status FIFO left unread. Afterwards FIFO_OVERFLOW must be set, FIFO_COUNT 16, the 16 entries those of frames 0 to 15, and a write of 1 to FIFO_OVERFLOW must clear it. The counters still count every frame.
     - M2, the full FIFO of *Requests that meet*
   * - ``registers``
     - formats
     - Reset values of ID, CONFIG, CTRL, STATUS and FIFO_DATA, ``apb_paddr[1:0]`` ignored, ``apb_pslverr`` and read data 0 on ten unmapped addresses, unmapped writes without effect, CTRL read back, counters at 0 before the first snapshot, ``irq`` with IRQ_EN set and with the FIFO drained, FIFO_OVERFLOW write-one-to-clear with bit 0 unaffected.
     - the register map

Rules read into the contract
----------------------------

The contract leaves a few numbers open that a testbench needs. The bench takes these:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Reason
   * - ``s_axis_tready`` and ``m_axis_tvalid`` may stay high for 4 ``clk`` edges after ``rst_n`` falls and must be low from the fifth on. They must be low at the first 2 edges after ``rst_n`` rises.
     - Reset assertion is synchronized, and the synchronizer has two stages.
   * - ``apb_pready`` must be low from the fifth ``pclk`` edge with ``apb_presetn`` low.
     - The same for the APB reset.
   * - Each reset is held for 5 ``pclk`` cycles.
     - At least four cycles of each clock.
   * - The first STATUS read after a SNAPSHOT write shows SNAPSHOT_BUSY.
     - The copy crosses into ``clk`` and back through two-stage synchronizers, which takes longer than one access.
   * - The undefined tail of a corrupt frame holds at most 8,192 bytes.
     - A decoded frame has blocks of at most 8 KiB.
   * - A status entry comes no earlier than 128 ``clk`` cycles before the end of its packet, while the output is not stalled.
     - Used only to decide which entries must survive an APB reset.

Not checked
-----------

- The bytes of the undefined tail after a corrupt block, beyond its length.
- The order of messages on each ring hop, and the lane ports in general. The top bench cannot see them, so that needs a lane-level bench.
- A SNAPSHOT write while SNAPSHOT_BUSY is high, and a FIFO_DATA read in the cycle in which an entry arrives. The second happens during the runs but is not forced.
- Two writers of one lane bank in one cycle, which shows at no port.
- Stale entries after an APB reset, beyond their order. A stale entry cannot be told from a late one, because the status may lag the output by an unspecified time.
- An APB access that is open while ``apb_presetn`` is low.
- Exact lane and checker counts of the errors case, and LANE_EXEC_CYCLES beyond the cycles since reset outside ``exec_queue``.
- A loss of executor rate that every lane shares. The lanes are compared with each other, and with one command fewer in every lane ``exec_queue`` passes at 0.982 of the bound.
- The bound of ``exec_queue`` with long matches of 90 bytes or more. Their records overflow into the record queue in the literal buffer, which then gives fewer than one record every two cycles until the decoder has finished (about 0.4 a cycle over the unit). The case ``exec_queue_long`` (96 to 112 bytes) failed the bound on lane 0 with 2,188 cycles against 1,998 until the sequences decoder let a record read go ahead of a record write (commit add1073). It now passes at 0.986 of the bound (1,963 cycles, simulator seed 1). ``exec_queue`` keeps its long matches to 80 to 86 bytes, and ``exec_queue_long`` stays out of the sign-off bench.
- The rate of a long frame of 1 KiB blocks (B1), for which there is no case yet.
- CTRL bits other than IRQ_EN, and writes to read-only registers.
- Unknown values, because Verilator simulates two states. The four-state reset simulation covers them after reset.
- Scan, which is held off in every run.

Checks of the bench
-------------------

Before the RTL was written, every run passed against a replay model of ``zdec`` that plays back the expected output and status of each case. The model was then broken in the ways below, one at a time, and each break was caught.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Caught by
   * - ``formats``
     - one output byte changed
     - data mismatch in packet 5, beat 824
   * - ``errors``
     - one output beat dropped
     - data mismatch in packet 6, beat 224
   * - ``errors``
     - tuser changed on one beat
     - tuser changed inside a packet
   * - ``reset_core``
     - one entry of a left in the FIFO by the core reset
     - b frame 0 status mismatch
   * - ``reset_core``
     - ``s_axis_tready`` left high during the reset
     - ``s_axis_tready`` high while the core is in reset
   * - ``backpressure``
     - ``m_axis_tvalid`` dropped while waiting
     - ``m_axis_tvalid`` fell before its beat was taken
   * - ``backpressure``
     - FIFO_OVERFLOW never set
     - FIFO_OVERFLOW 0 after 23 frames
   * - ``registers``
     - ``irq`` without IRQ_EN
     - ``irq`` high with IRQ_EN clear
   * - ``workload``
     - snapshot done within one access
     - SNAPSHOT_BUSY not set after a SNAPSHOT write
   * - ``formats``
     - status length one too high
     - frame 2 status mismatch
   * - ``order``
     - output stops in mid-case
     - no progress for 50000 cycles

The run ``exec_queue`` was checked on the RTL instead. In a copy of ``zdec_exec`` whose count of commands in flight always includes front end stage B, the queue holds one command fewer and no output changes. The other eleven runs still passed on that copy. ``exec_queue`` stays under its bound on every lane, because the sequences decoder drains its record queue before the copy starts.

Sign-off's mutant changes lane 5 alone. With the copy in lane 5 only, that lane runs 359 cycles beyond the model and the others 119 to 127, so ``exec_queue`` fails on the agreement between lanes:

.. code-block:: text

   lane 5: 1 units, LANE_EXEC_CYCLES 2147, bound 2187 (model 1788), excess 359.0 a unit
   FIGURE exec_queue_cycles_of_bound 0.982
   FIGURE exec_queue_excess_spread 240.0
   BENCH FAIL lane 5 is 359.0 cycles a unit beyond the model, over 40.0 above the lowest lane (119.0) (clk cycle 10496, 12343300 ps)

With the copy in every lane the lanes agree (358 to 361 cycles a unit), and the run passes. In ``exec_queue_long`` the copy in lane 5 adds only 26 cycles, because the record queue in the literal buffer sets the pace there, and that run passes with a spread of 28.

.. list-table::
   :header-rows: 1

   * - LANE_EXEC_CYCLES of the six lanes
     - RTL as built
     - one command fewer, before add1073
     - one command fewer, add1073
     - one command fewer in lane 5, add1073
   * - measured
     - 1,854 to 1,906
     - 2,333 to 2,399
     - 2,087 to 2,147
     - 1,854 to 2,147
   * - bound
     - 2,126 to 2,187
     - 2,126 to 2,187
     - 2,126 to 2,187
     - 2,126 to 2,187
   * - highest share of the bound
     - 0.872
     - 1.098
     - 0.982
     - 0.982
   * - cycles beyond the model
     - 118 to 127
     - 608 on lane 0, where the run ends
     - 358 to 361
     - 119 to 127, and 359 on lane 5
   * - result
     - passes
     - fails the bound
     - passes
     - fails the agreement

Surviving mutants
-----------------

Sign-off draws its mutants from the text of each expression, so the draws
change only where that text changes. The figures below are those of the
sign-off runs ``mut_top_1`` and ``mut_lane_1`` on commit add1073 with the
errors case of this section, compared with the clean-clone runs
``ci_zdec`` and ``ci_zdec_lane`` of commit e41780f. The last column is that of
the runs ``agree_top`` and ``agree_lane`` with the agreement check of
``exec_queue``, on the same RTL and the same draws. The lane's runs do not
include ``exec_queue``, and its verdicts did not change.

On commit 7d76d1b, in CI in a clean clone, the same mutants survive: 26 of 30 caught in the lane (control 16 of 20) and 27 of 30 at the top (control 18 of 20).

.. list-table::
   :header-rows: 1

   * - Draw
     - e41780f
     - add1073
     - agreement check
   * - top, all (bar 26 of 30)
     - 26 caught
     - 25 caught, the check fails
     - 26 caught
   * - top, control (bar 14 of 20)
     - 18 caught
     - 18 caught
     - 18 caught
   * - lane, all (bar 26 of 30)
     - 26 caught, 1 proved equivalent
     - 26 caught, 1 proved equivalent
     - 26 caught, 1 proved equivalent
   * - lane, control (bar 14 of 20)
     - 16 caught, 1 proved equivalent
     - 16 caught, 1 proved equivalent
     - 16 caught, 1 proved equivalent

The survivor that add1073 left at the top was ``zdec_exec.sv:226`` in lane
5, the count of commands in flight that always includes front end stage B.
It is the copy described under Checks of the bench, and ``exec_queue`` now
catches it by comparing the lanes' cycles beyond the model. The lane keeps
its eight survivors and the top its other five. The constant input bit of the loop multiplier's tree (``zdec_xxh_csa.sv:13``), a survivor of earlier draws at the top, is no longer drawn, and ``xxh_loop_tree`` still proves its invariant.

For twelve of the thirteen survivors we read in the RTL why no input
that the interface allows can change an output, and the other one costs
only cycles. Sign-off did not try the top's survivors for equivalence,
because the design is too large, and its proofs of the lane's survivors ran
out of time. The readings are not proofs, but most of them rest on an
invariant that one unit or a small group of units holds, and we have
proved these invariants (see Proofs of the readings). The last column of
the tables gives the status of each survivor. The mutated arm of three of
them (``zdec_lane.sv:908`` and ``zdec_fse_builder.sv:303`` of the lane, and
``zdec_lane_port_buffer.sv:38`` of the top) was read from sign-off's mutated
netlist.

We also applied every survivor by hand to a copy of its RTL file and ran the
twelve runs on it, and every run passed. Each copy changes every instance
of the module, which is more than the mutant does.

.. list-table:: Survivors at the top
   :header-rows: 1
   :widths: 25 50 25

   * - Mutant
     - Why no output can differ, or why it is open
     - Invariant
   * - ``zdec_lane_arbiter.sv:44``, bit 26 of the value that
       ``bank_wdata`` of lane 4's literal buffer takes when no client is
       granted the bank, inverted
     - The value reaches ``bank_wdata`` only when no client holds the bank,
       and ``bank_ce`` is then 0 (lines 32 to 50). The macro model writes and
       reads only with ``ce_in`` high, and ``bank_wdata`` drives nothing but
       the macro.
     - Proved by ``arbiter_bank_enable``, and ``ram_hold`` for the macro
       model. That ``bank_wdata`` drives only the macro is read.
   * - ``zdec_fse_builder.sv:391``, bit 3 of the next ``state`` of lane 1's
       offset builder stuck at 0 in S_NEXT
     - The value is used only in S_NEXT, where it is S_NEXT (6) or S_READ
       (7). Neither code has bit 3 set (lines 32 to 43).
     - Proved by ``fse_builder_next_state``.
   * - ``zdec_lane_port_buffer.sv:29``, ``skid_valid`` of lane 4's block
       buffer left out of the reset
     - ``out_valid`` and ``in_ready`` are 0 from the first edge in reset, so
       the running branch clears ``skid_valid`` at the second edge (lines 29
       to 44). The lane's reset is the synchronized core reset registered once
       more (``zdec_lane.sv:62``), and the interface holds it for at least
       four cycles (*Interface of zdec*, Resets).
     - Proved under assumption 1 by ``port_buffer_reset`` and
       ``reset_delay``.
   * - ``zdec_ring_sender.sv:241`` (control), ``snoop_data`` of lane 1
       loaded in every cycle
     - ``snoop_data`` is read only in the cycle after ``snoop_hit``
       (``snoop_take``, lines 233 to 241 and 278 to 280). It then holds the
       executor's write data of the hit cycle in the design and in the mutant.
     - Proved by ``ring_sender_snoop``.
   * - ``zdec_lane_port_buffer.sv:38`` (control), ``in_ready`` of lane 0's
       ring input buffer low whenever the head waits
     - The beats and their order do not change, and a beat that finds
       ``in_ready`` low waits in the sender's buffer, so the mutant costs only
       cycles. With all port buffers of every lane changed this way the
       workload took 169,807 cycles instead of 169,629, and ``long_frame``
       the same 153,634. Neither *Interface of zdec* nor the design plan
       bounds the ring's rate, so the testbench has no bound to check.
     - Caught outside sign-off by ``port_buffer_ready``, which proves the
       two-entry rule of the design plan on the RTL and fails on this
       change.

.. list-table:: Survivors of the lane
   :header-rows: 1
   :widths: 25 50 25

   * - Mutant
     - Why no output can differ, or why it is open
     - Invariant
   * - ``zdec_huf_fse_weights.sv:278``, ``norm`` updated during reset as if
       the decoder were running
     - ``norm`` is read only in CHECK, LOW_SYMBOLS and SPREAD (lines 386 to
       418). These follow a start in IDLE, which clears all 13 counts (line
       309), so a value written during reset is cleared before it is read.
     - Proved by ``fse_weights_norm``.
   * - ``zdec_lit_decoder.sv:833``, bit 7 of ``a_next_base`` set during reset
     - Engine A samples ``next_out_base`` only at its start
       (``zdec_huf_stream.sv:206`` to 229) and uses it only when
       ``next_valid`` was set. Every start of engine A follows STREAM_SETUP
       of the same unit, which either writes ``a_next_base`` with ``a_next``
       set (line 1160) or clears ``a_next`` (line 1137).
     - Proved by ``lit_decoder_next_base`` and ``huf_stream_next_base``.
   * - ``zdec_lane.sv:908``, the match for ``UNIT_RAW`` stuck at 1 in the
       ring sender's ``size_known``
     - In the mutated netlist this gives ``size_known`` 1 for every kind but
       compressed, which raw and RLE units have anyway. In the ring sender
       ``size_known`` is read only through ``go_early`` in TAIL_START
       (``zdec_ring_sender.sv:156`` and 451 to 456). In the lane,
       ``size_over`` and ``offsets_final`` read it only for a compressed
       unit (``zdec_lane.sv:919`` to 920 and 929), whose value the mutant
       does not change. Pass-through and abort units go from IDLE straight to
       FINISHED (line 349), and the parser sends no other kinds
       (``zdec_parser.sv:346``, 369 and 569 to 571).
     - Proved under assumptions 2 and 3 by ``ring_sender_tail_kind``. The
       proof does not need the parser's kinds.
   * - ``zdec_lane_output.sv:113``, ``!hist_req`` stuck at 1, so the error
       beat waits only for ``in_flight`` to reach 0
     - A read sets ``hist_req`` and adds one to ``in_flight`` at the same
       edge. ``in_flight`` falls only with the read's data, one cycle after
       the grant that clears ``hist_req`` (lines 57 to 69). ``hist_req`` high
       therefore implies ``in_flight`` above 0, and ``in_flight == 0`` alone
       is the same condition.
     - Proved with the history arbiter by ``lane_output_in_flight``.
   * - ``zdec_fse_builder.sv:303`` (control), the match for S_IDLE stuck at 1
       in the offset builder's ``symbol``
     - In the mutated netlist the S_IDLE arm (``symbol`` to 0 on ``start``)
       replaces the hold of ``symbol`` in the states that do not assign it.
       The sequences decoder raises a builder's ``start`` only with its
       ``build_active`` bit clear (``zdec_seq_decoder.sv:366``). That bit is
       set from the cycle after the start until the cycle after ``done`` or
       the abort (line 444), so ``start`` comes only while the builder is in
       S_IDLE.
     - Proved with the sequences decoder by
       ``seq_decoder_build_start``.
   * - ``zdec_lit_decoder.sv:1309`` (control), ``finished`` not set in FINISH
     - ``finished`` is used only in ``huf_state_ready`` (line 1364), as
       ``failed && finished``. A literals section that fails before its table
       is held then never shows the state as ready. The ring sender, waiting
       in HUFFMAN_WAIT, sends the kill without the empty Huffman head in front
       of it (``zdec_ring_sender.sv:364`` to 369). The next lane takes the
       kill in place of the rest of the handoff either way, and its unit ends
       with an error in a frame that is already corrupt.
     - Caught outside sign-off by ``lit_decoder_error_state``, which proves
       the design plan's rule for a section that fails before its state is
       ready and fails on this change. That no output of the engine differs
       is not proved. ``receiver_kill`` shows only that the next lane takes
       the kill in either order.
   * - ``zdec_lane.sv:474`` (control), ``exec_start`` cleared by
       ``unit_clear`` alone
     - The mutant can raise ``exec_start`` at the first reset edge, while
       ``unit_clear`` is still low, and ``unit_clear`` (set by that edge, line
       448) clears it at the second. The executor is in reset in that cycle,
       and the registers that its start loads without a reset
       (``zdec_exec.sv:266`` to 268) are loaded again at the unit's own start
       before they are used. The reset lasts at least four cycles.
     - The executor's part is proved by ``exec_start_reset``, and the
       reset's length at the lane by ``reset_delay`` under assumption 1.
       The lane's part is a reading.
   * - ``zdec_fse_builder.sv:306`` (control), ``mode == 2'd1`` stuck at 0 in
       the match-length builder's ``step``
     - ``step`` is read only through ``position_next`` in S_NEXT and S_WRITE
       (lines 249, 391 and 399). An RLE table goes from S_RLE back to S_IDLE
       without them, and every start in mode 0 or 2 loads ``step`` again
       (lines 318 and 325).
     - Proved by ``fse_builder_step``.

No run had a literals section fail before the two frames with broken
Huffman trees were added to the errors case, and these frames now reach
``zdec_lit_decoder.sv:1309``. With the mutant, the senders of lanes 5 and 3
dropped the empty Huffman head in front of their kill, and the errors run
still passed. This shows the reading above on one case, but does not prove
it.

The errors case gives 38 lane units in the design against 37 in the model
(7, 7, 6, 6, 6, 6 against 7, 6, 6, 6, 6, 6), and the case's counts are not
compared. The old errors case gave 31 against 30. We read the cause in
*Sitatunga-ZDEC design plan*, section Errors and truncation: a stream cut
inside a block sends the cut block as a unit and then an abort unit, while
the model counts the abort unit alone. We did not trace this unit by unit.

Proofs of the readings
~~~~~~~~~~~~~~~~~~~~~~

``make prove-survivors`` proves each invariant in the table below by
k-induction with SymbiYosys (mode prove, the SMT engine with Yices) on the
files of ``rtl/`` as they are. Each property is a checker in
``formal/survivors/`` that is bound into its unit with ``bind``, so that it
can read the unit's internal signals. Two proofs have a wrapper of their
own. That of the output port connects the port to the history arbiter as
client 8, as in the lane, and leaves the other clients free. That of the
reset block ties ``pclk`` to ``clk``, because nothing of ``pclk`` reaches
``core_rst_n``. The memory macros of the
literals and sequences decoders are black boxes with free outputs, so those
proofs hold for any table contents. Where a proof needs it, the unit starts
in reset. ``lane_output_clear`` is bound into the whole lane and is described
under Clear of the output port.
Each proof counts cycles of its unit's own clock, so it also holds behind the
lane's clock gates.

The target prints one line with PASS or FAIL for every property. It fails
when a proof fails, ends undecided or runs past its limit of 120 s. On
commit cd9629a with the checkers of the lane's clear added, the 25 proofs
took 63 s run one at a time (``SURVIVORS_JOBS=1``, 2 cores), and the
longest, ``ram_hold``, took 12 s.
Several checkers also assert the helper invariants that the induction needs
(for example that a builder out of S_IDLE has its ``build_active`` bit
set). These are proved with the rest.

``make prove-survivors-bad`` runs every proof once more on a copy in
``build/formal/survivors/bad`` that holds the bad input of the table. Every
one of the 25 runs ended with a counterexample to the property itself. Where
a helper invariant would fail first, the bad copy leaves the helper out. A
bad copy may edit more than one file.

.. list-table::
   :header-rows: 1
   :widths: 20 20 35 25

   * - Property
     - Unit
     - Invariant
     - Bad input
   * - ``arbiter_bank_enable``
     - ``zdec_lane_arbiter``, 4 clients
     - ``bank_ce[b]`` is high exactly when a client is granted bank b.
     - ``bank_ce`` set by default
   * - ``ram_hold``
     - ``zdec_ram_256x64`` with ``tb/models/fakeram_256x64.v``
     - With ``ce`` low, ``rdata`` and every word of the memory hold.
     - the model also writes on ``we_in`` alone
   * - ``fse_builder_next_state``
     - ``zdec_fse_builder``, offset table
     - After an edge in S_NEXT, bit 3 of ``state`` is 0.
     - S_NEXT goes on to S_WRITE (8)
   * - ``fse_builder_step``
     - ``zdec_fse_builder``, match-length table
     - In S_NEXT and S_WRITE, ``step`` was loaded by a start in mode 0 or 2
       after the last reset and after the last RLE start.
     - S_RLE goes on to S_NEXT
   * - ``port_buffer_reset``
     - ``zdec_lane_port_buffer``, 88 bits
     - After every reset edge ``out_valid`` and ``in_ready`` are 0 and
       ``head_free`` is 1, so the running branch clears ``skid_valid``.
     - ``out_valid`` left out of the reset
   * - ``port_buffer_ready``
     - ``zdec_lane_port_buffer``, 70 bits
     - Counted from the ports after a reset, the buffer holds at most two
       beats, ``out_valid`` is high while it holds one or more, and
       ``in_ready`` is high while it holds fewer than two.
     - ``in_ready`` cleared while the head waits, as in the mutant
       ``zdec_lane_port_buffer.sv:38`` (found at step 4 of 8)
   * - ``reset_delay``
     - ``zdec_reset``, 13 copies, ``pclk`` tied to ``clk``
     - With ``scan_mode`` low, every copy of ``core_rst_n`` equals the value
       of ``rst_n`` three cycles before.
     - ``core_open_next`` also takes ``rst_n`` directly
   * - ``xxh_loop_tree``
     - ``zdec_xxh``
     - From the first edge on, bit 0 of inputs b and c of ``u_level_2b`` in
       the loop multiplier is 0.
     - the checker asks for bit 2 of b
   * - ``ring_sender_snoop``
     - ``zdec_ring_sender``
     - With ``snoop_take`` high, ``snoop_hit`` was high in the cycle before,
       and ``snoop_data`` holds the ``exec_write_data`` of that cycle.
     - the checker compares with the previous ``snoop_data``
   * - ``ring_sender_tail_kind``
     - ``zdec_ring_sender``
     - In TAIL_START, and in every state but IDLE, KILL and FINISHED,
       ``kind`` is compressed, raw or RLE.
     - assumption 3 dropped, and the helper for other states removed
   * - ``block_writer_kind``
     - ``zdec_lane_block_writer``
     - ``kind`` holds across every edge with ``enable`` low, outside reset
       and ``clear``.
     - ``beat_ready`` without ``enable``
   * - ``fse_weights_norm``
     - ``zdec_huf_fse_weights``
     - In CHECK, LOW_SYMBOLS and SPREAD, and in every state but IDLE, a
       start has been taken in IDLE since the last reset.
     - IDLE also left on ``byte_hit``
   * - ``huf_stream_next_base``
     - ``zdec_huf_stream``
     - With ``has_next`` high, a start with ``next_valid`` came after the
       last reset, and ``next_base`` holds the ``next_out_base`` of that
       start.
     - ``has_next`` left out of the reset
   * - ``lit_decoder_next_base``
     - ``zdec_lit_decoder``
     - ``a_start`` comes only after a STREAM_SETUP since the last reset, and
       with ``a_next`` high ``a_next_base`` has been written since that reset.
     - ``a_start`` set by the reset
   * - ``lit_decoder_error_state``
     - ``zdec_lit_decoder``
     - A ``done`` with ``lit_error`` comes with ``huf_state_ready`` high,
       which stays high until the next ``start``, as *Sitatunga-ZDEC design
       plan*, section Entropy state of the literals decoder, gives for a
       section that is corrupt before its state is ready.
     - ``finished`` not set in FINISH, as in the mutant
       ``zdec_lit_decoder.sv:1309`` (found at step 7 of 20)
   * - ``lane_output_in_flight``
     - ``zdec_lane_output`` with ``zdec_lane_arbiter``, 9 clients
     - ``hist_req`` high implies ``in_flight`` above 0.
     - ``hist_rvalid`` taken from another client's request, and the
       helper removed
   * - ``seq_decoder_build_start``
     - ``zdec_seq_decoder`` with its three builders
     - ``build_start[t]`` is high only while builder t is in S_IDLE.
     - ``build_start`` without ``!build_active`` (found at step 18)
   * - ``receiver_kill``
     - ``zdec_ring_receiver``
     - While the receiver still expects a beat of its handoff, a RING_KILL beat is taken
       in every state, sets ``killed`` at the next edge, and ``killed``
       holds until ``clear``.
     - the kill taken only with the write port free
   * - ``exec_start_reset``
     - ``zdec_exec``
     - The executor leaves IDLE, and ``a_valid``, ``b_valid`` and ``done``
       rise, only after a start taken since the last reset edge.
     - IDLE also left on ``seq_valid``
   * - ``exec_result_hold``
     - ``zdec_exec``
     - After a clear or reset edge, ``busy``, ``done``, ``error`` and
       ``written_words`` are 0. Between such edges ``busy`` rises only at a
       start, ``done``, ``error``, ``out_size`` and ``written_words`` change
       only while busy and hold once done, ``error`` never falls,
       ``written_words`` steps by one, and ``hist_wr_req`` is high only while
       busy and never with ``done``.
     - queued words also written in FINISHED (found at step 9)
   * - ``ring_sender_done``
     - ``zdec_ring_sender``
     - After a clear or reset edge, ``done`` and ``hist_req`` are 0. ``done``
       then holds until the next such edge, and ``hist_req`` is low while
       ``done`` is high.
     - ``done`` also in TAIL_A (found at step 9)
   * - ``ring_receiver_hold``
     - ``zdec_ring_receiver``
     - After a clear or reset edge, ``handoff_done``, ``killed`` and
       ``info_valid`` are 0, and then they hold. With one RING_INFO beat a
       unit, ``base`` holds while ``info_valid`` is high. ``hist_req``
       implies ``busy``, and no request rises while ``handoff_done`` is high.
     - ``base`` also loaded by RING_OFFSETS (found at step 3)
   * - ``lit_decoder_hold``
     - ``zdec_lit_decoder``, checkers ``decoder_hold`` and ``lit_size_hold``
     - ``busy`` rises only at a start, ``done`` comes once a start and after
       a busy cycle, and from ``done`` to the next start ``lit_error`` and
       ``lit_oversized`` do not fall and ``lit_size`` holds.
     - IDLE also left on ``first_unit`` (found at step 2)
   * - ``seq_decoder_hold``
     - ``zdec_seq_decoder``, checkers ``decoder_hold`` and
       ``seq_resolve_hold``
     - ``hist_req`` implies ``busy``, ``done`` comes once a start and after a
       busy cycle, and ``seq_error``, ``seq_oversized`` and ``resolve_error``
       fall only at a start.
     - ``seq_oversized`` cleared with ``done`` in S_WAIT_STATE (found at step
       18)
   * - ``lane_output_clear``
     - ``zdec_lane``, with the units of Clear of the output port cut
     - ``unit_clear`` is never high in a cycle in which the output port's
       history read is granted, nor in one in which the ring sender's is.
     - ``unit_finished`` without ``output_done``, and the two helpers of
       UNIT_CLOSE that would fail first removed (found at step 12)

Some proofs assume what the surrounding design gives. The proofs do not
cover these assumptions:

1. ``rst_n`` is held low for at least four ``clk`` cycles, with
   ``scan_mode`` low (*Interface of zdec*, Resets). ``reset_delay`` carries
   this to every copy of ``core_rst_n``, which drive the lanes' ``rst_n``
   (``zdec.sv:333`` and on), and the lane registers it once more
   (``zdec_lane.sv:62``).
2. The ring sender's ``kind`` holds across every edge at which the sender is
   enabled or out of IDLE, unless ``clear`` or the reset is applied.
   ``kind`` is the block writer's descriptor, and ``block_writer_kind``
   proves that it holds while the writer's ``enable`` is low. That the lane
   enables the writer only in UNIT_RECEIVE and the sender only in UNIT_WORK
   and UNIT_CLOSE, and clears both with ``unit_clear`` at the end of the
   unit, is read from ``zdec_lane.sv:438`` to 468, 589 to 590 and 947 to 948.
3. With ``enable`` high, a ``kind`` of UNIT_ABORT or above comes with
   ``unit_error`` high (``zdec_lane.sv:441``).

These parts of the readings are not proved:

- ``zdec_lit_decoder.sv:1309``. The mutant breaks ``lit_decoder_error_state``,
  so a check of the project catches it, but its effect on the engine's
  outputs is decided by the next lane's receiver and unit and by the merge,
  which no proof of one unit covers. We did not try a proof of the whole
  lane or of the ring. ``receiver_kill`` proves only that the next lane
  takes the kill whether or not the empty Huffman head comes first.
- ``zdec_lane.sv:474``. That ``unit_clear`` is set at the first reset edge
  (line 448) and that the executor's clock runs in reset (line 583) are read
  from the lane. We did not try a proof of the whole lane, whose clock gates
  are library cells without a model here.
- The mutated arms of ``zdec_lane.sv:908`` and ``zdec_fse_builder.sv:303``
  as read from sign-off's netlist, and that ``bank_wdata`` drives nothing
  but its macro. ``ram_hold`` proves the behaviour of the macro model, not of
  the macro.

The output port's proof needed a case that the reading did not mention. A
``clear`` in the cycle in which a read is granted lets the returning read
take ``in_flight`` from 0 to 7, and the port then issues no read until the
next ``clear``. A bounded run of the unit reaches this state five cycles
after the reset. The property holds there too, because ``hist_req`` stays
low. The lane clears the port only two or more cycles after its last beat, so
the case needs a read issued after the last beat whose grant waits until
the clear. ``make output-probe`` counts such reads with a monitor bound into
every output port, over all thirteen runs of the testbench (the sign-off
runs and ``exec_queue_long``). No port issued a read after its last beat
or had a read open at a clear, and ``in_flight`` never wrapped. This is a
simulation of those runs, not a proof. The probe fails on a copy of the
port that may read one word past the unit (``formats``, 15 or 16 late reads
in every lane), on which the testbench still passes.

Clear of the output port
^^^^^^^^^^^^^^^^^^^^^^^^

``lane_output_clear`` proves the case above at lane level. Its checker is
bound into ``zdec_lane``, so the lane's own unit sequence drives
``unit_clear`` and the history arbiter gives the grants. The output port,
the arbiter, the block writer and the lane's control are the RTL as it is.
The literals and sequences decoders, the executor, the ring receiver and
the ring sender are black boxes, and the registers of the block and ring
input buffers are cut. Their outputs are free inputs, held only to the
assumptions below, so the proof covers every behaviour of those units that
meets them. The clock gates are read as always open
(``formal/survivors/clock_gate_box.sv``), so every unit left runs on one
clock. This is sound here because the lane's clock domain reads nothing of
``clk`` but ``reset_n`` once the buffers are cut, and every edge with
``reset_n`` low is a lane edge. The facts proved on the decoders and the
executor count their own clock edges. While one of them is busy the lane is
in UNIT_WORK or UNIT_CLOSE with its gate open, and a clear or reset edge
clocks the executor, so the lane sees every edge at which their outputs
change and the facts also hold at its edges. This is read from
``zdec_lane.sv:560`` to 583.

The checker assumes the following of the cut units. Each is proved on its
unit by the proof named, except where marked as read.

- Executor: ``exec_result_hold``. Read: its two read ports request only
  while it is busy, ``written_words`` never wraps past 2,047, and once done
  without an error it has written at most (``base[2:0]`` + ``out_size`` + 7)
  / 8 words.
- Literals decoder: ``lit_decoder_hold``, which includes ``lit_size``
  because the lane's size check reads it into ``unit_error``. Read:
  ``hist_req`` is high only while it is busy.
- Sequences decoder: ``seq_decoder_hold``, which includes the resolve
  pass's ``resolve_error``. Read: ``busy`` rises only at a start. A proof of
  this failed in induction on a state in which the copy of the sequences
  bitstream is still active in S_IDLE, and was not pursued. Also read: once
  ``lengths_known`` is high, it and ``match_total`` hold until the next
  start unless ``seq_error`` or ``seq_oversized`` rises, so the size check
  does not let ``unit_error`` fall. A proof of this failed in induction on a
  record still held in the engine or the resolve pass after the last one
  counted, and was not pursued.
- Ring receiver: ``ring_receiver_hold``. That proof assumes one RING_INFO
  beat a unit, the single window description of *Sitatunga-ZDEC design
  plan*, section Ring messages.
- Ring sender: ``ring_sender_done``. That proof assumes that a read returns
  in the cycle after its grant (``zdec_lane_arbiter.sv:59``) and that no
  clear meets one of its granted reads. ``lane_output_clear`` asserts the
  latter from the sender's facts of the same and the previous cycle, and
  those rest on the clears of earlier cycles only, so the two proofs hold
  together by induction on the cycle. This step is read. Because TAIL_A
  goes straight to FINISHED, the proof also assumes that the executor's
  write is never granted with ``exec_done`` high, as ``exec_result_hold``
  proves, and that an executor done without an error has written no more
  words than the sender counts from ``base`` and ``size_early``. The last
  is read: without an error the executor's ``out_size`` equals
  ``size_early``.
- Block port: the rules of *Interface of zdec*, section Ports of zdec_lane,
  on the beats that the block writer takes. A beat holds at most 8 bytes,
  every beat but the last holds 8, the descriptor is constant over a unit,
  and a pass-through chunk holds at most 8,192 bytes. That the block buffer
  passes its beats unchanged and in order is read.

With these, the checker proves that the lane enters UNIT_CLOSE only with the
port's last beat taken and, without an error, every word written for the
unit read, and that no other client requests the history ring in
UNIT_CLOSE. A read that is still open is granted in UNIT_CLOSE at the
latest, and none is issued there, so the clear in the next cycle finds
``hist_req`` low. A word that holds no byte of the unit can still be read
after the last beat, in the cycle after it, while that beat waits in the
port's buffer. The proof is at depth 4 and took 2 s in that run. The
bad copy removes ``output_done`` from ``unit_finished`` and gives a trace in
which a pass-through unit is cleared with a history read of the port still
pending, and the read is granted in the clear cycle.

Rate steps check
----------------

Steps P1 and P3 of *Sitatunga-ZDEC design plan*, section Rate steps, are checked by a monitor that is bound into every ``zdec_lane`` and runs with the testbench unchanged. The rules come from that section, from section Buffer ownership, from *Sequences section decoder*, section Operation, and from *Literals section decoder*, sections Operation and Oversized blocks.

The lane forms ``lit_base`` as ``lit_seq_base`` when ``lit_deferred`` is set, as 0 for RLE literals, and otherwise as ``lit_size`` rounded up to 8. The monitor checks these rules in every lane clock cycle:

- From its start to the end of the unit, the sequences decoder writes the literal buffer only at or above the ``lit_base`` it was started with, and the literals decoder writes only below it, also before that start.
- The ``seq_offset``, ``lit_base`` and ``block_size`` that the sequences decoder was started with equal the values that the literals decoder gives at its ``done``, with ``lit_base`` formed by the rule above. Units whose literals end with ``lit_error`` are left out.
- A start before the literals decoder is done is followed by a ``done`` without ``lit_deferred`` and without ``lit_oversized``. A start after ``done`` follows a ``done`` without ``lit_error`` and ``lit_oversized``.
- The output port's stream never holds more than six words, and its count of reads in flight never wraps.

A start counts as early when it comes in or before the cycle of ``done``. The cycles gained by an early start are the cycle after ``done``, where the start used to come, less the cycle of the start. For a unit that starts off the word grid we count backlog cycles, in which four or more of its words are written beyond the bytes given and the port's buffer takes a beat. Neither the executor nor the merge holds the port back there, so the port should give a beat in every such cycle.

Every violation prints a line that begins with ``RATE STEPS FAIL`` and gives the lane, the unit and the values. The end of a run prints one ``RATE STEPS lane`` line for each lane. ``make rate-steps-check`` runs ``workload``, ``long_frame``, ``formats``, ``errors``, ``oversized``, ``reset_core`` and ``backpressure`` with simulator seed 1, one after another, and fails unless every run prints ``BENCH PASS`` once and six summary lines and no failure line.

We ran it on the RTL of commit dea6b16 (the same RTL, before it was committed). It passed in 16 s on two cores. The table gives the sums over the six lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Early starts
     - Starts at done
     - Cycles gained
     - Literal writes while both run
     - Off-grid units
     - Backlog cycles
     - Backlog words
   * - workload
     - 167
     - 0
     - 242,744
     - 9,999
     - 77
     - 55,234
     - 50,756
   * - long_frame
     - 128
     - 0
     - 188,162
     - 9,136
     - 0
     - 0
     - 0
   * - formats
     - 57
     - 0
     - 53,218
     - 3,010
     - 53
     - 6,523
     - 5,637
   * - errors
     - 32
     - 0
     - 43,390
     - 1,438
     - 3
     - 940
     - 747
   * - oversized
     - 21
     - 12
     - 30,587
     - 1,365
     - 4
     - 4,065
     - 4,065
   * - reset_core
     - 5
     - 0
     - 7,254
     - 254
     - 1
     - 34
     - 34
   * - backpressure
     - 57
     - 0
     - 53,208
     - 3,010
     - 53
     - 6,344
     - 5,709

The 12 starts at done are all in ``oversized``, two in each lane. Six of those units kept their streams (``lit_deferred``). The other six ended without ``lit_deferred``, ``lit_error`` or ``lit_oversized``. In the RTL the literals decoder offers no early start when the literals and the bound of the bitstream exceed 1,020 words, and it learns that a section has no sequences only after the jump table, so a block of Huffman literals alone of that size still starts at done. All other starts were early. Two early units of ``errors`` ended with ``lit_error``, and no unit ended with ``lit_oversized``. The stream reached six words in 37 of the 42 lane runs. In ``workload`` 4,478 backlog cycles gave no beat, and the port's read waited for a grant in 4,527 backlog cycles. The output port has the lowest priority at the history ring.

To see that the backlog count tells the two ports apart, we ran ``workload`` and ``oversized`` once more by hand with the output port of release 1.0 in place of the new one and the rest of the working tree unchanged. Both passed the testbench and the monitor.

.. list-table::
   :header-rows: 1

   * - Run, off-grid units
     - Release 1.0 port
     - Port of six words
   * - workload, backlog cycles a word
     - 1.354 (68,750 for 50,761)
     - 1.088 (55,234 for 50,756)
   * - oversized, backlog cycles a word
     - 1.403 (5,710 for 4,069)
     - 1.000 (4,065 for 4,065)
   * - workload, ``checker_bytes_per_cycle``
     - 6.724
     - 7.252

``make rate-steps-check-bad`` edits a copy of one RTL file in the build folder and runs the same list until the expected failure line appears. A run counts only when the testbench reached ``BENCH PASS`` or ``BENCH FAIL`` and all six summary lines were printed, so a compile error or a crash never passes as the failure. Both copies failed as expected, and the target passed in 14 s. A copy given a syntax error by hand stopped the target at the first run with "reached no verdict".

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - First failing run
     - Failure line
   * - base
     - the lane gives ``lit_base`` 0 to a sequences decoder started early
     - ``workload``, lane 0, unit 0 (``BENCH FAIL`` too)
     - literals decoder writes byte 0 at or above lit_base 0
   * - kept
     - the literals decoder offers the early start for kept streams as well
     - ``oversized``, lane 3, unit 0 (``BENCH FAIL`` too), after four runs with no failure line
     - sequences decoder started early, literals end with lit_deferred 1 lit_oversized 0

These parts were not checked:

- No unit of the seven runs ended with ``lit_oversized``, so that arm of the rule on early starts was never reached.
- Step P2 is covered only by the testbench passing in these runs. The monitor makes no check of the executor's hold-off.
- The runs ``passthrough``, ``order``, ``reset_apb``, ``registers``, ``exec_queue`` and ``exec_queue_long``, other seeds, and the monitor in Verilator.

Late-order test
---------------

Since step C4 (commit 69464cd) every handoff goes in address order behind the window description and offsets, and the receiver's late-order terms are gone. ``make late-order`` therefore no longer compiles its monitor, and it stands in ``signoff/pending`` outside CI. On the C4 RTL before those terms were removed, the lane testbench passed the case (23 units, no mismatch) and saw no late handoff, so the test failed its own count. The text below is that of the P3h design.

The lane testbench ``tb/unit/lane_tb.sv`` (three lanes in a ring, see *Sitatunga-ZDEC design plan*, section Lane top, executor and ring, Verification) runs a case in which handoffs go out in the late order and the receiving lane drops part B words whose slots its executor has already claimed (same section, Ring messages). Since the sequences decoder starts beside the literals decoder (step P3 of section Rate steps), no handoff of the top-level cases takes that path, and a receiver that stopped counting those drops passed every top-level run. The case is written by ``tb/late/late_gen.py`` into ``tests/late/late_order`` and contains 23 units in seven frames:

- Six frames of three blocks. The first block fills the 8 KiB window (log text compressed by the stream writer, or a raw block). The second is a busy block of 1,202 to 1,400 sequences, each one literal and a match of 4 or 5 bytes at an offset of up to 2,000 bytes, so it leaves room for only 364 to 455 records in its record queue. Its sequences decoder stalls on the full queue, and the executor starts before the sequence lengths are known. The third block needs nothing of the busy block but its offsets and window, so its executor overtakes part B. It is an RLE block of 8,192 bytes, a raw block or a compressed block with its own tables.
- One frame in which two busy blocks follow each other, so the second one both receives and sends a late handoff, followed by an RLE block and a short compressed block.

Every frame is decoded by the model and by libzstd before its files are written. A monitor in ``tb/late/late_order_monitor.sv`` is bound into every ring receiver. It counts the late info beats and the part B words dropped, from the receiver's own terms rather than ``b_skipped``, and prints one ``LATE HANDOFF`` line as each late handoff ends and one ``LATE ORDER`` summary a receiver at the end of the run.

``make late-order`` regenerates the case and fails if the files in ``tests/late`` differ from it (``make late-order-case`` rewrites them). It then runs the testbench with seed 1, and passes when the testbench prints ``lane_tb: PASS``, every late handoff has ended, and the summaries give at least one late handoff with a dropped word. We ran it on the RTL of commit 78b8678. It passed in 1.4 s on two cores (52,826 cycles, 164,997 bytes, no mismatch).

.. list-table::
   :header-rows: 1

   * - Frame
     - Receiver
     - Part B words
     - Dropped
   * - 0
     - RLE, after a compressed window
     - 210
     - 98
   * - 1
     - raw, after a raw window
     - 172
     - 79
   * - 2
     - compressed, after a compressed window
     - 250
     - 6
   * - 3
     - RLE, after a raw window
     - 213
     - 100
   * - 4
     - raw, after a compressed window
     - 196
     - 91
   * - 5
     - compressed, after a raw window
     - 271
     - 121
   * - 6
     - second busy block, after the first
     - 148
     - 36
   * - 6
     - RLE, after the second busy block
     - 48
     - 19
   * - all
     - 8 late handoffs
     - 1,508
     - 550

``make late-order-bad`` runs the same case on a copy of ``zdec_ring_receiver.sv`` whose line 134 reads ``ring_kind != RING_TAIL`` in ``b_skipped``. It passes only when the run fails at the testbench's cycle limit or with a mismatch and the monitor has seen a drop, so a compile error or a crash never counts. The copy failed as expected in 2.8 s:

.. code-block:: text

   lane_tb: FAIL, timeout after 2000000 cycles with 5 of 23 units checked
   late-order: 2 late handoffs, 2 with part B, 1122 part B words dropped

No late handoff ended in the copy. The receiver of lane 2 went on taking the beats of later handoffs, among them a second late info beat, and lane 2 never finished its next unit (unit 5). A copy with a syntax error on that line stopped the target with "no timeout or mismatch". ``make late-order-none`` shows that the count check fails on the generator's case ``handoff``, whose raw and RLE units send every handoff in the early order. The testbench passes there, and the check prints ``LATE ORDER FAIL no late-order handoff dropped a part B word``.

Note that a handoff with few drops need not stop the copy. The copy also counts a non-tail beat as a part B word when the rest of the drop condition holds, and such beats can bring ``b_left`` to 0. In the generator's case ``oversized`` one handoff drops 6 words, and the Huffman header and five weight beats of the next handoff then end it. That run passes on the copy. The new case drops 19 to 121 words in seven of its eight late handoffs.

The testbench drives the first beat of a run in the same time step as a rising edge when its first random gap is zero. The lane does not take the beat at that edge, and the testbench withdraws it at the next falling edge. On the new case seeds 2, 5, 7 and 10 fail this way on the first three units, and seeds 1, 3, 4, 6, 8 and 9 pass. Runs with ``+no_stalls`` fail the same way on the new case and on the generator's cases ``compressed`` and ``handoff``. The targets therefore keep seed 1.

These parts were not checked:

- The monitor and the case in Verilator.
- Seeds other than those above, and the top-level testbench with the new case.

Huffman table sizes
-------------------

Since step P3h (*Sitatunga-ZDEC design plan*, section Rate steps) the Huffman table holds the ``2^L`` entries of its code, where ``L`` is the longest code length, and each stream engine takes ``L`` bits below its bit pointer. The top-level cases build tables of logs 6 to 11 only, so we test the table builder and one stream engine on their own at every log from 1 to 11. The rules are those of *Literals section decoder*, sections Lookup loop and Huffman table, and of "Zstandard Compression and the 'application/zstd' Media Type" (RFC 8878), section 4.2.

The generator ``tb/unit/huf_gen.py`` writes the cases into ``build/huf/cases``. For every log it gives these weight sets:

- a chain with one code of each length from 1 to ``L`` and a second code of length ``L``, which is the fewest symbols a tree of that log can have, in random symbol order and in weight order,
- every code of length ``L``, for logs up to 8,
- 255 and 256 symbols, for logs 8 to 11,
- a few symbols spread among zero weights up to symbol 255, for logs 2 to 11,
- 24 random complete trees, about half with few symbols and the rest with any number up to ``2^L`` or 256, some with zero weights between them.

The last symbol always has a weight, as the format implies it. The reference table places the symbols in order of increasing weight and then of symbol, each in ``2^(w - 1)`` entries of ``{code length, symbol}``. The generator checks it against the worked example of the format (weights 4, 3, 2, 0, 1 and 1 give the codes 1, 01, 001, 0000 and 0001). For the engine it draws random literals from the present symbols, uniformly or by weight, and encodes them with the canonical code of the same weights behind the end marker. Every stream is decoded again in Python before it is written.

The builder testbench ``tb/unit/huf_table_tb.sv`` reads the weights through ``weight_addr`` and keeps both table banks as 512 words, which it fills with a marker value before every build. After ``done`` it checks the following:

- ``error`` is clear and ``table_log`` equals ``L``,
- each of the ``max(1, 2^(L - 2))`` words of the table was written exactly once and no other word was written,
- each of the ``2^L`` entries equals the reference,
- ``done`` lasts one cycle and ``busy`` is low after it.

The engine testbench ``tb/unit/huf_engine_tb.sv`` runs one ``zdec_huf_stream`` on a history ring of random words that holds one stream, or two streams given together at ``start`` as the literals decoder gives them. The streams begin at random byte offsets and their literals share the word at the boundary. The table port returns the entry in the cycle after ``issue``, and gives random data in other cycles. Entries beyond ``2^L`` hold random stale values, as a larger earlier build would leave them. ``slot``, ``rd_take`` and ``wr_take`` are withheld at random, and reads return in order after 0 to 3 extra cycles. The testbench checks that the engine ends without ``error``, that every literal byte was written exactly once with the expected symbol, and that no other byte was written. ``+no_stalls`` turns the stalls off.

Each testbench prints one summary line a log and ends with ``PASS`` or ``FAIL``. The targets are in ``tb/unit/huf.mk``, which the top ``Makefile`` does not include, so they run as ``make -f tb/unit/huf.mk huf-table-check``. The target fails unless both testbenches print ``PASS`` once and eleven summary lines each.

Results
~~~~~~~

We ran both targets with seed 1 on the RTL of commit 176afea. ``huf-table-check`` passed in 0.7 to 0.8 s over three runs, with 312 builds and 176 engine runs, and ``huf-table-check-bad`` passed in under a second.

.. list-table::
   :header-rows: 1

   * - Log
     - Builds
     - Words a build
     - Builds with a held-back word
     - Build cycles
     - Engine streams
     - Literals decoded
   * - 1
     - 27
     - 1
     - 0
     - 34 to 100
     - 24
     - 7,454
   * - 2
     - 28
     - 1
     - 12
     - 36 to 542
     - 24
     - 7,771
   * - 3
     - 28
     - 2
     - 16
     - 38 to 542
     - 24
     - 8,872
   * - 4
     - 28
     - 4
     - 16
     - 41 to 543
     - 24
     - 5,789
   * - 5
     - 28
     - 8
     - 20
     - 46 to 546
     - 24
     - 7,955
   * - 6
     - 28
     - 16
     - 16
     - 55 to 551
     - 24
     - 6,761
   * - 7
     - 28
     - 32
     - 17
     - 72 to 568
     - 24
     - 5,932
   * - 8
     - 30
     - 64
     - 17
     - 105 to 598
     - 24
     - 6,926
   * - 9
     - 29
     - 128
     - 19
     - 170 to 662
     - 24
     - 7,562
   * - 10
     - 29
     - 256
     - 21
     - 299 to 789
     - 24
     - 8,224
   * - 11
     - 29
     - 512
     - 21
     - 556 to 1,044
     - 24
     - 7,643

A held-back word is counted where the one-entry symbols end in the middle of a word and two-entry symbols follow. The long builds of logs 2 to 4 are the sparse sets, which scan 256 weights twice. With ``+no_stalls`` the engine made 7,454 lookups in 15,014 cycles at log 1 and 7,643 in 15,409 at log 11, one lookup every two cycles as a single engine should.

``make -f tb/unit/huf.mk huf-table-check-bad`` runs the same cases on two copies of the RTL with one edit each, and passes only when each testbench reaches its ``FAIL`` verdict with the expected failure line.

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - Failed
   * - ``fill``
     - the builder gives each symbol of weight 4 or more ``2^(w - 2)`` words instead of ``2^(w - 3)``
     - builds of logs 4 to 11 (9, 23, 19, 23, 27, 29, 29 and 29)
   * - ``mask``
     - the engine's index mask lets ``L + 1`` bits through
     - all engine runs of logs 1 to 10

The first failure lines were these:

.. code-block:: text

   HUF TABLE FAIL case 83 log 4: word 4 outside the table written
   HUF ENGINE FAIL run 0 log 1 stream 0: literal 0 is 6b, expected 01

Logs 1 to 3 have no symbol of more than one word, so the ``fill`` copy cannot fail there. At log 11 the mask of the ``mask`` copy keeps all 11 bits, so those runs pass. A ``fill`` copy with a syntax error stopped the target with "no verdict". Both testbenches also pass when compiled by hand with Verilator 5.046, with other random stalls.

These parts were not checked:

- the two entries above a table of log 1, which the builder writes as zeros,
- weight sets that the builder must reject, and corrupt streams, ``cancel`` and the engine's ``error`` paths,
- the two engines sharing the table in alternate cycles, and the bank select of the literals decoder,
- other seeds of the generator and the simulator.

Chain test
----------

The chain testbench ``tb/chain/zdec_chain_tb.sv`` drives ``zdec`` from the cases in ``tests/chain``, which ``model/gen_chain_cases.py`` writes with the model's own stream writer and checks against libzstd (see *Chain test vectors of zdec*). It uses the locked stream checker and holds ``m_axis_tready`` low in random cycles from seed 1. Its cases load the overlapped executors: first matches into the block before at every residue mod 8, units of 1,025 words, repeat offsets through raw and RLE units, faults found only in the resolve pass, and kept literal streams with a corrupt stream, each in mid-chain. ``make chain-test`` passes only on the testbench's verdict for all five cases, ``make chain-cases`` fails when the files are stale, and ``make chain-test-bad`` must see the testbench fail on a changed output byte, a changed status code and a missing file. All three are in CI. All five cases pass.

Sequences decoder unit testbench
--------------------------------

``make seq-unit`` runs ``tb/unit/seq_tb.sv`` on the 52 sections of ``tests/cases/unit_seq/cases.txt`` (see *Sitatunga-ZDEC design plan*, section Sequences section decoder). ``make seq-unit-bad`` breaks the swap of repeat code 2 in the resolve pass and must see record mismatches. Both are in CI. All 52 sections pass.
Ring and handoff tests
----------------------

``make repair-ring-test`` runs the chain testbench on the nine cases of ``tests/cases/repair_ring``, which ``model/gen_repair_ring_cases.py`` writes: two streams whose next handoff follows a unit's last tail word on the ring, four frames of a raw byte and a block of Huffman literals, a kill that meets a raw unit while it forwards its kept entropy state (alone and followed by a frame whose sixth unit lands on the same lane), a raw unit whose output would overwrite the kept state of a table in Repeat_Mode, and three streams of 40 small frames of one to six blocks. Where a case marks its counts exact, the testbench reads LANE_UNITS of every lane although the frame is corrupt, so a unit that never closes fails it. ``make repair-ring-cases`` fails when the files are stale, and ``make repair-ring-test-bad`` must see the testbench fail on a changed byte, a changed status code, a wrong unit count and a missing file. All three are in CI. All nine cases pass.

Format tests
------------

``make repair-format-test`` runs the chain testbench on the 15 cases of ``tests/cases/repair_format``, which ``model/gen_repair_format_cases.py`` writes: complete frames without a checksum that end their stream (a software frame with a raw block of 100 bytes, two software frames whose last block is an empty raw block, a decoded frame with an empty last block and the frame of an empty input), the same frames followed by another frame, a block that decodes to 2,004 bytes in a 1 KiB window with its control at exactly 1,024 bytes, offsets beyond a 1 KiB window that stay within the output so far, and compressed and treeless literals of regenerated size 0. The offset cases are:

- ``offset_over_window``: an offset of 1,500 into two earlier raw blocks of 1,000 bytes makes the frame corrupt (code 2), and the first 2,000 bytes are given.
- ``offset_over_window_literals``: an offset of 1,025 behind 1,000 literals of its own block, reaching into a raw block of 100 bytes, makes the frame corrupt, and the first 100 bytes are given.
- ``offset_at_window`` and ``offset_at_window_literals``: the same frames with an offset of exactly 1,024 decode (code 0) to 2,020 and 1,120 bytes.
- ``offset_single_segment``: a single-segment frame with a content size of 1,500, whose window is 1,500 bytes, decodes with an offset of 1,400.

libzstd decodes the two frames with an offset beyond the window, so only the model's decoder refuses them. ``make repair-format-cases`` and ``make repair-format-test-bad`` work as for the ring cases. All three are in CI. All 15 cases pass.

Core reset testbench
--------------------

``make reset-test`` runs ``tb/reset/zdec_reset_tb.sv`` on the frames of ``tests/cases/reset``, which ``model/gen_reset_cases.py`` writes. It releases ``rst_n`` alone 102 times, after 40 to 79 ``clk`` cycles, in 17 bins of the ``pclk`` phase, offers a skippable, a decoded or a software frame in the first cycle of ``s_axis_tready`` and checks the packet, both status entries with their frame numbers, FIFO_OVERFLOW, the frame counters and an APB read in the first ``pclk`` cycle after the release. Twelve more runs read three entries back, then pull ``rst_n`` low during back-to-back STATUS reads with one FIFO_DATA read and IRQ_EN set, and check FIFO_COUNT, FIFO_NOT_EMPTY, ``irq`` and the data read. ``make reset-test-bad`` expects a wrong entry and must see the testbench fail on it. Both are in CI. All 114 runs pass. A decoded frame ends too late after the release to show a lost entry.

Literals decoder unit testbench
-------------------------------

``make lit-unit`` runs ``tb/unit/lit_tb.sv`` on the 62 cases of ``tests/cases/unit_lit`` in both of its passes (see *Sitatunga-ZDEC design plan*, section Literals section decoder), ``make lit-unit-cases`` fails when the cases are stale, and ``make lit-unit-bad`` must see a changed literal fail. All three are in CI. The testbench also checks ``seq_early``. All 124 runs pass.


Equivalence of the placed lane
------------------------------

``make eq-lane`` proves the last placed lane database equal to the RTL, with the registers free rather than paired by name, ``scan_en`` held at 0 and the scan outputs taken off both sides. ``make eq-lane-final`` runs the same job on the routed lane. ``make eq-lane-bad`` turns the gate in front of ``u_block_buffer.out_valid`` into its complement in a copy of the placed netlist, and passes only when the checker finds the copy unequal. ``eq-lane`` and ``eq-lane-bad`` run in CI on the lane after global placement. An answer other than equal fails ``eq-lane``, and one other than unequal fails ``eq-lane-bad``.
