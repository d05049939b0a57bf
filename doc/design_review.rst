Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. Rows R1 to R12 are the findings of that review, C1 to C6 those of a second pass over the revised plan, M1 to M9 those of the protocol models, B1 one from the throughput budget, and L1 to L7 those of the layout, sign-off, bench runs and proofs. The plan was changed as given in the Fix column wherever a fix is given. Model checks are named as in *Protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A frame of three 8 KiB blocks, blocks 1 and 2 with treeless literals and repeat-mode FSE tables. The entropy state came with the window in phase 3, but phase 2 needs it, so the lane deadlocked (or ran at 2.7 bytes a cycle if phase 2 waited for the predecessor's phase 4).
     - high
     - The entropy state is its own ring message, sent as soon as the sender knows its tables and taken as soon as the receiving unit has started. Raw and RLE blocks forward what they inherited.
     - Bench case of multi-block frames with treeless and repeat-mode blocks on every lane, one behind a raw block. ``handoff_entropy_late``.
   * - R2
     - Dispatch went 0 to 5 while the ring ran 0, 1, 2, 5, 4, 3. A four-block frame from lane 0 left lane 3 waiting on a tail that lane 4 fed, and the engine hung or reordered frames.
     - high
     - One order, 0 to 5, for dispatch, ring and merge. The north row is numbered east to west, so every hop joins neighbours.
     - Bench run of six single-block frames and a seven-block frame, checking order. Floorplan check of lane placement. ``handoff_ring_order``.
   * - R3
     - The kit's macro models OR each write into the old word and start unknown, so the seventh unit on a lane read the OR of two blocks.
     - high
     - The project's own models of both shapes overwrite the word, with the kit's ports, and every simulation and sign-off run names them.
     - Unit test of the models (write, overwrite, read back). Bench case with more than six units a lane.
   * - R4
     - The macros have no write mask. Four-stream literals of 1,530 bytes put streams 1 and 2 in one word, and the later full-word write of stream 1 erased literal 383. The predefined literal-length spread wrote two entries of one word at different times.
     - high
     - Every writer assembles whole aligned words and writes each once, with one read-modify-write for a partial boundary word. Table builders fill whole words.
     - Bench cases of four-stream literal sizes that are not a multiple of 32, and of predefined, RLE and compressed FSE modes.
   * - R5
     - Phase 4 took about 1,200 cycles per 8 KiB, shipping the full window after 2 KiB blocks gave 2 bytes a cycle, and the merge read a lane only during phase 4. Long and independent frames both fell short of 7.9 bytes a cycle.
     - high
     - One output word a cycle across sequence boundaries, sequence decoding ahead of the window, repeat offsets resolved in the executor, phase 4 behind a watermark, the inherited tail cut through, and finished units read back by the merge. Phase 4 plus handoff within 1,037 cycles per 8 KiB.
     - Sustained workload (``bench_checker_bytes_per_cycle``). The 1 MiB single-frame run prints the long-frame rate, which is reported as measured.
   * - R6
     - A legal block of 5,192 low-entropy literals and 1,000 three-byte matches needs 8,442 bytes for literals and bitstream. Sending the frame to software after its first blocks had gone out could not be resumed.
     - high
     - Such a block keeps its compressed literal section and decodes it in phase 4, one stream at a time. RLE literals keep one byte.
     - Bench case with such a block from the project's stream writer.
   * - R7
     - Block 1 of a four-block frame corrupt. Lane 2 waited for a tail that never came and the merge waited on lane 2. A tlast after block 0 let the next stream's first block take the stale handoff.
     - high
     - First and last flags on every unit. A corrupt lane sends a kill in place of its handoff, and later units of the frame drain to empty error units. A truncated frame gets an abort unit. A first unit never takes a handoff.
     - Bench cases of a corrupt mid-frame block and of a frame cut by tlast, each followed by valid frames. ``handoff_no_kill``, ``lane_no_kill``.
   * - R8
     - A core reset alone cleared the status FIFO write pointer but not the APB side, so 15 stale entries were read. ``s_axis_tready`` stayed high into the reset edge. An APB access just after release completed while the register file was still held.
     - high
     - Each reset is synchronized into the other domain and clears both sides of every two-sided structure. Ports are closed while the logic behind them is in reset.
     - Bench runs of each reset alone in mid-traffic, with an access in the first cycle after each reset ends. Four-state reset simulation.
   * - R9
     - The lane-count rule compared synthesized cells with the placed estimate and could pick seven lanes (91 macros, no floorplan slot, 32 scan chains).
     - medium
     - Six or eight only, judged on placed instances, six kept unless eight comes nearer 186,000. Eight lanes go through review with their own outline.
     - Run record of the first placement with instance counts for each level.
   * - R10
     - Every macro signal pin is on the west edge in R0, so the unmirrored west column faced the lane boundary. The north band had 1.3 um for seven pin faces, and one 6 um gap carried 278 signals on 291 tracks.
     - high
     - West column mirrored, east column unmirrored, offset table out of the north band, an escape gap for every pin face at no more than half of its M3 and M5 tracks. The outline is re-derived from the first synthesis.
     - Floorplan check of orientation and gaps. Global-route overflow and congestion in the first placement record.
   * - R11
     - One feed point per bump read 2.7% at 1.6 W/mm2, against the top's 2.0% share, and the lane macros alone give about 0.8 W/mm2. Not proved either way.
     - medium
     - Sign-off feeds the M9 straps under each 16 um pad, 50 um pitch per rail, and the M8 and M9 widths follow a lane power estimate.
     - Power and IR-drop sign-off at both levels in the first full pass. Lane: within 1% (lane_full3). Top: 5.92% on the first grid (layout run 08), 1.69% VDD and 1.64% VSS on layout run 14 (sign-off run s14), 1.72% VDD and 1.64% VSS on layout run 17 (whole run from the clean clone of f83693d); see L1 and L3.
   * - R12
     - An empty raw last block left no beat to carry tlast, and unit sizes of 1 to 7 mod 8 needed realignment at the merge.
     - medium
     - The merge holds a frame's last beat until its last unit arrives and packs bytes across units.
     - Bench cases of an empty last block and of block sizes of 1 to 7 mod 8.
   * - C1
     - A frame of seven or more 1 KiB blocks in an 8 KiB window spans all six lanes. With cut-through forwarding, a lane took ring input only when it could pass it on, the ring filled back to the first lane, and that lane could not release its history for the frame's next block.
     - high
     - Ring input goes into the history ring and never waits for ring output. The tail is sent from the history ring by a read pointer when the next lane is ready.
     - ``handoff_long_cut_through`` and the long-frame configuration. Bench case of sixteen 1 KiB blocks in one frame.
   * - C2
     - Phase 4 starts before the window has arrived. An output word written to an address whose window word is still to come is overwritten by it, and a sequence that uses an inherited repeat offset runs with the frame's starting offsets.
     - high
     - Execution starts only after the predecessor's offsets and window description have arrived. A match into the older window stalls until its word has arrived, and an output write waits until the window word of its address has arrived.
     - ``lane_output_over_window``, ``lane_no_watermark``, ``lane_start_before_offsets``. Bench cases of frames of 1 KiB blocks with the older window delayed, and of repeat offsets at block starts.
   * - C3
     - One executor at a time decodes a long frame, so anything short of one output word a cycle misses 7.9 bytes a cycle.
     - high
     - The executor prefetches the next match, reads each aligned source word once and queues its output writes with a bypass.
     - 1 MiB single-frame run. ``lane_no_queue_bypass`` for the bypass.
   * - C4
     - The stream ends inside a frame's content checksum. An abort unit sent after the last unit waits for a handoff that is never sent, and the merge gets a second end for the frame.
     - high
     - Once a frame's last unit has gone out, no abort unit is sent. The frame's record is marked truncated and the frame is reported with code 3.
     - ``handoff_abort_after_last``. Bench case of tlast inside the checksum followed by a valid frame.
   * - C5
     - A kill reaches a lane after that lane has already sent literal output for the frame, and the bytes reach the packet after the corrupt block.
     - high
     - After the first error flag of a frame, the merge discards all data of the frame's remaining units through its last one. Because execution waits for the predecessor's offsets, the models find no unit with data after an error, so the discard is a guard.
     - No model check (see *Protocol models*). Bench case of a corrupt block found late, followed by a literal-first block.
   * - C6
     - A reset asserted asynchronously closes a port gate in mid-cycle, so a running neighbour sees the handshake change between clock edges.
     - high
     - Reset assertion and release are both synchronized for the port gates, and a port closes in the cycle in which the logic behind it enters reset. Handshakes change only on ``clk`` registers.
     - Bench runs of each reset alone in mid-traffic. Clock-domain crossing sign-off.
   * - M1
     - A non-first abort unit that ignores ring input leaves its predecessor's handoff on the ring. The sender never finishes, or the stale handoff reaches a later unit.
     - high
     - A non-first abort unit takes and drops its predecessor's whole handoff and sends none.
     - ``handoff_abort_no_drain``, ``lane_abort_no_drain``. Bench case of a frame cut inside its second block, then a seven-block frame.
   * - M2
     - A lane released once the merge has read its unit loses the rest of its tail, and the next lane waits forever.
     - high
     - A lane is released only when the merge has its last beat, the handoff is sent through offsets or kill, and its own ring input has ended.
     - ``handoff_release_early``. Bench case of a long frame with the output stalled.
   * - M3
     - Offsets sent before the sender's last own-output word are taken where a window word is expected.
     - medium
     - Fixed order of entropy state, own output, offsets, window description and older window, with a kill replacing the rest before the offsets. The testbench checks the order on every hop.
     - ``handoff_offsets_early``. Ring monitor in the testbench.
   * - M4
     - Window words taken during phase 2 overwrite compressed words that have not been read, because both use the same addresses.
     - high
     - Window words are written only after phase 2 has read the last compressed word.
     - ``lane_window_over_block``. Bench case of a treeless block behind a short block.
   * - M5
     - Sequence records written into a full queue overwrite a record that the executor has not read.
     - high
     - The record queue is circular in the free space behind the bitstream, and a slot is free once its record has been read.
     - ``lane_no_free_space``. Bench case of about 6 KiB of literals with many short sequences.
   * - M6
     - A match reads its source from the history ring while the word still waits in the executor's write queue, and gets the old word.
     - high
     - Own output is read from the write queue while queued and from the history ring once written.
     - ``lane_no_queue_bypass``. Bench case of long runs of short-offset matches.
   * - M7
     - The ring sender forwards an older window word before it has arrived.
     - high
     - Older words are forwarded once arrived, own words once written.
     - ``lane_tail_early``.
   * - M8
     - A raw or RLE unit keeps the entropy state that it forwards in its history ring and takes no window words until that state is sent, so its ring input waits for its ring output.
     - low
     - None needed. The next lane takes an entropy state as soon as its unit has started, and its older unit never waits for this frame's later blocks. Both configurations pass with raw blocks anywhere in a frame.
     - ``handoff`` and the long-frame configuration.
   * - M9
     - A block cut by tlast is dispatched before the abort unit, and its bytes reach the packet.
     - high
     - The cut unit is marked, and the merge drops its bytes.
     - ``handoff_merge_keeps_cut``. Bench cases of tlast inside a middle block and inside a last block.
   * - B1
     - Every ring hop carries the whole window once for each block, and one hop serves every sixth block. A long frame of 1 KiB blocks in an 8 KiB window therefore runs at 6 bytes a cycle at most, and any block under 1,348 bytes falls below 7.9.
     - medium
     - None yet. Sending less than the window, or a wider ring, changes the lane ports and needs its own review. The rate of such frames is measured and reported.
     - Bench run of a long frame of 1 KiB blocks, printing its rate.
   * - L1
     - Sign-off takes each lane's current in at the middle of each of its M5 strap pins. With M8 pairs on a pitch that ignored the lane rows, the pin middle stood 1.0 to 1.3 um of 0.12 um M5 from the nearest stack of one rail, and the top read 2.52% VDD and 2.26% VSS (layout run 12).
     - medium
     - The M8 straps straddle the pin middles of both lane rows, 0.5 um from each rail's strap, with the pitch derived from the rows, and the M8 and M9 straps alternate VSS and VDD at 1.0 um.
     - The grid script's own check of the strap distances (seen to fail on an offset moved by 0.4 um). IR sign-off of layout runs 13 and 14. The stacked vias from M8 to M5 broke M6.W.2 and V7.M7.EN.1 in the DRC of run 14 (top_drc); see L3.
   * - L2
     - Sign-off's extraction gives a 0.16 um M7 wire the resistance of a least-width one, so the wide rule on lane-crossing nets bought no resistance there, took about four tracks a net, and the worst net was routed round to 5.6 kohm: one slew pin over 0.32 ns in layout runs 11 and 12.
     - medium
     - Nets spanning more than 150 um keep the least M7 width with one free track on each side.
     - Electrical sign-off of layout runs 13 and 14: worst slew 0.229 ns and 0.231 ns.
   * - L3
     - The grid generator joins each M5 strap to each 1.6 um M8 strap by arrays of V5, V6 and V7 as tall as the M8 strap. The M6 pad between them is 1.536 um tall against 0.64 um (M6.W.2, 4,906 markers), the end V7 cut has no M7 enclosure (V7.M7.EN.1, 766), and the generator's M6 fill across each stack joins any split pads again (layout runs 14 and 15).
     - high
     - Every M5-to-M8 stack is rebuilt after the grid: V5 and V6 cuts in groups of at most seven rows, each on its own M6 pad under 0.64 um and 0.072 um from the next as the M6 spacing table asks, one M7 pad 11 nm past the end cuts, and the M6 and M7 fill inside the stacks removed. The script stops on a pad over the limit and on any fill left.
     - DRC of the whole sign-off of layout run 17 (no judged marker in 660 of 3,300 windows), IR drop 1.72% VDD and 1.64% VSS in the same run.
   * - L4
     - Records that queue in the literal buffer while the executor copies a long match came back only between new records, because record writes had priority over record reads on the decoder's port. With matches of 96 to 112 bytes lane 0 took 2,188 executor cycles against the phase 4 bound of 1,998 (``make exec-queue-long``).
     - medium
     - A record read goes ahead of a record write whenever the output register has room, and the engine waits meanwhile (commit add1073, the one RTL change after the freeze).
     - ``make exec-queue-long`` at 0.986 of its bound, run exec_queue at 0.872, the decoder's unit testbench, and the whole sign-off of both levels on layout run 18.
   * - L5
     - After the lane was laid out again (run 18), the placer left the top's reset bypass mux in the south strip, off the way from the west pin to the north lanes' reset copies, and rst_n missed its one-period bound by 8.6 ps at SS.
     - medium
     - The top's global placement puts the mux at the free spot nearest to the farthest copy in pin-to-mux-to-copy length.
     - Router's last report of layout run 18 (setup +10.4 ps, reset paths +43.5 ps or more) and the slack check of the top's whole sign-off on it.
   * - L6
     - The top's detailed placement left ``scan_en`` free and so timed it against its functional port budget. Repair worked on the paths from ``scan_en`` into the counter snapshot's scan pins, which switch only in shift mode, and the stage reported -167.5 ps where the functional worst path was -62.9 ps.
     - low
     - The stage holds ``scan_en`` at 0, as the functional mode does at sign-off. Hold in shift mode is still repaired after the clock tree with the enable free.
     - Stage report of layout run 19 (+36.1 ps after placement, +26.0 ps in the router's last report) and the slack check s19t (+45.6 ps).
   * - L7
     - The proof of the output port's read count found that a ``clear`` in the cycle in which a read is granted lets the returning read wrap ``in_flight`` from 0 to 7, after which the port issues no read until the next ``clear``. The lane clears the port two or more cycles after its last beat, so this needs a read issued after the last beat whose grant waits until the clear.
     - low
     - None needed. The lane enters UNIT_CLOSE only when the port has sent its last beat and, without an error, read every word written, and no other client requests the history ring in UNIT_CLOSE, so an open read is granted there and the clear in the next cycle finds none. The RTL is unchanged.
     - Proved at lane level by ``lane_output_clear`` in ``make prove-survivors``, with a counterexample on its broken copy in ``make prove-survivors-bad``: in ``zdec_lane``, ``unit_clear`` never meets a granted read of the output port. The decoders, the executor and the ring units are cut, and most of what the proof assumes of them is proved on each unit. The rest is read, chiefly the executor's bound on the words it writes for a unit, and is listed in *Verification*, section Clear of the output port. ``make output-probe`` still counts late and open reads in the thirteen testbench runs.

Findings seen but not worked through, left to the designers: the finalizer's rate on many tiny frames, bank conflicts between literal copy and bitstream refill, balancing the top's clock tree to the lanes' internal latency, and routing demand in the south strip.
