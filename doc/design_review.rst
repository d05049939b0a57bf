Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. Rows R1 to R12 are the findings of that review, C1 to C6 those of a second pass over the revised plan, M1 to M11 those of the protocol models, B1 one from the throughput budget, L1 to L7 those of the layout, sign-off, bench runs and proofs, and S1 to S19 those of a review of the rate steps of release 1.1 (the design plan, section Rate steps) made from the requirements and the plan alone. The plan was changed as given in the Fix column wherever a fix is given. Model checks are named as in *Protocol models*.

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
   * - M10
     - Ring overlap model, release 1.1 rules: an inherited word forwarded as it arrives can leave the sender before the sender knows its output length. A word that the sender's own output will overwrite then reaches the receiver outside the receiver's window.
     - high
     - An inherited word is forwarded only once the sender's output length is known (the design plan, section Rate steps, Cut-through forwarding).
     - ``ring_forward_before_length``. Not yet in RTL (C9 not built).
   * - M11
     - Ring overlap model: the receiver's two acceptance counts do not cover the entropy state that a raw or RLE unit keeps in history word 0 until it sends it on, and a window word overwrote it.
     - high
     - Window words on the kept state's addresses wait until the state has been sent (section Rate steps, Cut-through forwarding).
     - ``ring_window_over_state``. Not yet in RTL (C9 not built).
   * - S1
     - Error after the offsets. U2 on lane 2 has a first sequence with literal length 0 and Offset_Value 3 while its inherited repeat offset 1 is 1. The resolve pass writes offset 0 and sends the offsets and info beats to lane 3. U3 starts executing. U2's executor then finds offset 0 and must send a kill, which by section Ring messages never follows the offsets, so lane 3 flags a protocol error. The same happens when a kept Huffman stream of an oversized U2 raises ``lit_error`` in phase 4. U3's executor waits for U2 output words that will never be formed, and no rule stops a running executor on a kill, so lane 3 never goes idle and the merge waits for U3 forever. If lane 3 passes the kill on, lane 4 gets a kill after U3's offsets too.
     - high
     - Adopted in the plan (Rate steps, Resolve pass): every executor check is made in the resolve pass, the offsets and info beat go when the last record is resolved and checked, and a unit with kept literal streams sends them only once every literal word is ready.
     - Built in C4 (commit 69464cd): the resolve pass makes every check, and the window description and offsets wait for kept literal streams and for the decoded size. Chain test case ``errors`` (offset 0 from offset value 3 in two frames, literals run out, offset 8,193, a block of 8,200 bytes, an offset before the frame, each in mid-chain) and case ``kept`` (a corrupt kept stream in mid-chain in three frames) pass on that commit. The protocol-model check is not written.
   * - S2
     - Second end beat. Same start as S1, with U3 only 16 bytes long, so it has finished before U2's error. The merge reaches lane 3 one cycle after U2's error beat and takes U3's two beats and its normal end beat. The kill reaches lane 3 some cycles later over the ring. The rule "a lane that takes a kill drops the unit and ends with ``out_error``" would give a second end beat. The merge reads it as lane 3's next unit U9, so U9 and every later unit on the output are shifted by one.
     - high
     - Adopted (Overlapped executors): every unit gives the merge exactly one end beat, whatever reaches its ring input after it.
     - Holds in C4 as built, because a unit starts only on its predecessor's offsets and no kill follows them (S1). No case of its own.
   * - S3
     - Record queue too small for a full resolve pass. The executor runs only after the pass has resolved every record, so all records of the block must be in the queue at once. An 8 KiB block with 4,000 literals (500 words) and a bitstream of 250 words leaves 274 record words, but it can hold 700 sequences. The sequences decoder stops at a full queue, the pass never ends, the executor never starts and the engine stops. A block of more than 1,020 sequences can never fit.
     - high
     - Adopted (Resolve pass): each record is resolved as it is decoded and the executor starts on the first resolved record.
     - Built in C4: records are resolved as they are decoded and the executor takes them from the queue. The locked case ``exec_queue`` (863 to 893 sequences a block) and the long frame pass on commit 69464cd.
   * - S4
     - Resolve pass of a killed unit. U2 is corrupt in phase 2 and sends a kill before its offsets. U3's sequences decoder has decoded its records and waits for U2's offsets to start the resolve pass. No rule lets the kill end that wait, and "the decoders run to done" cannot complete, so lane 3 is never idle and never takes its next unit.
     - medium
     - Adopted (Resolve pass): a unit error cancels the sequences decoder as it does the literals decoder.
     - Built in C4: after a unit error the resolve pass drains the records unchecked. Chain case ``errors`` has blocks behind each faulty block in the same frame, whose lanes take the kill before any offsets, and passes on commit 69464cd.
   * - S5
     - Unit off the word grid with overlapped executors. U3 has 1,021 bytes from position 3,072, so U4 starts at ``b`` = 4,093 and shares word 511 with U3's last five bytes. U4's executor starts while U3's executor is at its word 450. It reads word 511 before it starts, which still holds stale data, merges its own three bytes and writes it. When U3's word 511 arrives, the drop rule of C9 drops it because the slot has been written. Lane 4 then holds stale bytes 4,088 to 4,092, forwards them as its own output, and a match of U4 with offset 3 at its start takes them from the register of recent bytes, so wrong bytes reach the output. The last word of a unit has the mirror fault when ``h + n`` is at least 8,192. The oldest window bytes above the unit end are dropped and the read-modify-write uses stale data.
     - high
     - Adopted (Overlapped executors): the shared boundary word is merged only after the predecessor's last word has arrived, and an inherited word is dropped only when all eight of its bytes are covered.
     - Built in C4 in a stricter form: a unit that starts inside a word copies nothing until the predecessor's last words have arrived and are loaded, and C4 drops no inherited word. Chain case ``boundary`` (block starts at every residue mod 8, first matches into the block before, units of 1,025 words) passes on commit 69464cd. It found that a 1,025-word unit described its window one slot too high, which is fixed in commit a0dabfc. The protocol-model pair is not written.
   * - S6
     - Entropy state overwritten after the early release. U0 on lane 0 has a Huffman tree and ends frame A's first unit. The input pauses, so U0 is merged and lane 0 is released (C8) before U1 arrives. U1 is treeless. Five one-block RLE frames follow (U2 to U6), and U6 with a tree of its own reaches lane 0 about 50 cycles after U1. The import of 255 weights at one a cycle takes longer than that. U6's literals decoder writes the weight buffer that U0's export still reads, so U1 builds its table from U6's weights and decodes wrong literals. The FSE export is lost the same way, which the section Sequences section decoder, Entropy state, forbids.
     - high
     - Adopted (Lane release before the forward): a lane is released only after its entropy state, offsets and info beat have been sent.
     - Not yet (C8 not built). Planned: the testbench sequence and model check proposed here.
   * - S7
     - Old forward stopped by the lane clock gate. The last frame of a stream is U0 (8 KiB, first) and U1 (last, a 4 KiB compressed block in words 0 to 511). U0's words 0 to 511 cannot be taken until U1's phase 2 has read its block. The merge takes U0 and lane 0 is released. No unit or beat then reaches lane 0, so its clock gate closes (section Clocks and reset of the lane), the ring sender stops, U1 never gets its window and the packet never ends.
     - high
     - Adopted: the lane clock gate stays open while the ring sender has any part of a handoff left.
     - Not yet (C8 not built). Planned: the testbench case with an idle input after the last frame.
   * - S8
     - Raw or RLE unit on a lane with an old forward. Lane 1 was released with U1's forward to lane 2 still holding words 0 to 40 (U2's compressed block not yet read). Raw U7 reaches lane 1. Its block goes to the literal buffer, so the block writer rule of C8 does not hold it. Its ring receiver stores U6's entropy state in history words 0 to 65. U1's old forward then sends those state beats to lane 2 as frame bytes 0 to 327, and a U2 match into them gives wrong bytes.
     - high
     - Adopted: every write of the next unit into the history ring, the stored entropy state included, waits for the old forward to read that slot.
     - Not yet (C8 not built). Planned: the model check and testbench case proposed here.
   * - S9
     - Side buffer size and fill are undefined. U4 is a treeless block of 5 KiB in lane 4's words 0 to 639. U3's forward starts as soon as U4 has its block, before U3's own tables are known, and sends inherited words for words 0 to 639, which lane 4 cannot take. They need 640 side-buffer entries, and up to 1,024 in general (8 KiB, four more macros a lane). With a smaller buffer the link stops when it is full. U3's Huffman state then cannot pass, U4 cannot decode its literals or read its block, and lanes 3 and 4 deadlock.
     - high
     - Adopted (Cut-through forwarding): the sender keeps a list of skipped slots whose words stay in its history ring, and no control beat waits behind a window word.
     - Not yet (C9 not built). Planned: protocol model with a one-entry list and a treeless receiver.
   * - S10
     - Literal reading of "a slot that the receiver has not yet forwarded itself". Lane 2 receives U1's word at slot 100. Lane 2 has not forwarded slot 100, because it has not received it, so the word waits at lane 1 forever. The rule also needs a new signal from each lane to the one before it, with no width, content or timing given, beside a ring that the plan keeps as one 64-bit link.
     - medium
     - Adopted: the receiver gives two counts, the compressed-block words read with ``hist_free`` and its old forward's read pointer. Their pins and port budget are set with the C9 RTL.
     - Not yet (C9 not built). Planned: protocol model of the reworded rule.
   * - S11
     - Arrival of window words is not tracked. The info beat gives one range and a count, and the early and late orders give fixed word orders. C9 sends own and inherited words mixed, and some wait in side buffers, so a range cannot say which words are in. The slot rule ("an output word is written only after the window word of its own slot has arrived") also hangs if "arrived" means written, because C9 drops exactly those words.
     - medium
     - Adopted (Overlapped executors): a map of 1,024 bits a unit marks each window word arrived or dropped, and both executor waits test it.
     - Not needed in C4 as built, where the window arrives in address order and the words still to come are one range. Needed with C9.
   * - S12
     - Side-buffer entries at a kill or an abort. Lane 2 holds ten words for lane 3 in its side buffer when U1's kill reaches it. Lane 2 passes the kill on, and the ten words are then sent after the kill, or to lane 3's next unit after lane 2 is released. An abort unit on lane 4 whose old forward is still running also makes U3's words wait, though it drops them all.
     - medium
     - Adopted: a kill empties the list of skipped slots, and an abort, killed or corrupt unit takes and drops every word at once.
     - Not yet (C9 not built). Planned: model checks proposed here.
   * - S13
     - Sequences decoder started beside the literals decoder (P3) before the oversized decision. The plan's oversized block of 4,581 bytes has 649 literal words and ``w`` = 436. Started with ``lit_base`` at the rounded literal size, the sequences decoder finds fewer than four queue words and reports ``seq_oversized``, so a valid block is reported corrupt. ``lit_seq_base`` is known only after the jump table.
     - medium
     - Adopted and built in P3: the sequences decoder starts early only when the literal streams are not kept, and otherwise at done as before.
     - Lane and top testbenches with their oversized cases, passed on the P3 RTL (bench runs of this change).
   * - S14
     - P5 write queue of 12 against the register copy of eight output words. At most 13 output words are unwritten, and the claim that older words are in the ring no longer holds. A match whose source is 9 to 13 words back while the queue holds nine or more words reads the slot before it is written and gets stale data. With C4 the ring receiver writes at a higher priority than the executor, so deep queues are common. The plan states this rule twice in different forms (the write queue in section Buffer ownership, the eight-word copy in the Executor section).
     - medium
     - Adopted (Rate steps): the register copy of recent output words grows to 13 when the write queue grows to 12 (C4), and P5 keeps the present queues. The rule is stated once when that RTL is built.
     - Not applicable to C4 as built, which keeps the write queue of six and the eight-word copy.
   * - S15
     - Stream end at the start of the checksum. A frame with a checksum flag ends with tlast in the last block's final beat, so no checksum byte arrives. If the parser treats this as an end between blocks, an abort unit follows the last unit and waits for a handoff that never comes. With one to three checksum bytes, the rule "fewer than 4 bytes are left at the end of a stream" can send them out again as a software packet, giving an extra packet and status entry.
     - medium
     - Open. The plan does not yet say that any end after the last block of a frame with a checksum flag is the checksum case.
     - The top testbench's truncation inside the checksum passes. A cut after 0 checksum bytes has no test yet.
   * - S16
     - APB reset alone and the status FIFO. The section Clocks and resets says both sides clear on either reset. The Top level section Resets holds the ``clk`` side only for the core reset. Under the second reading, with both pointers at 20, ``apb_presetn`` sets the read pointer to 0 and the ``clk`` side keeps 20. After the release, the first read returns stale entries and software sees 20 entries that were already read.
     - medium
     - The RTL already holds both sides for either reset (the ``clk`` side's reset waits for the ``pclk`` side's, read in ``zdec_reset``). The Top level section, Resets, now says so.
     - Top testbench, each reset alone with entries waiting, unchanged and passing.
   * - S17
     - Contradictions with 1.0 text that was not withdrawn. The release rule of section Buffer ownership ("an earlier release loses the tail") and the lane's Unit sequence conflict with C8. "Ring input for the window never waits for ring output" conflicts with the C9 side buffer. "A killed unit gives no data" and "never follows the offsets" conflict with C4. The early and late orders conflict with C9. The step is labelled C8 in its heading and C9 in the table.
     - low
     - Step names fixed (C8 has its own row). Sections Buffer ownership, Ring messages and the lane's Unit sequence are rewritten with the C4, C8 and C9 RTL.
     - Sections Ring messages and Buffer ownership were rewritten for C4 with commit 69464cd. The lane's Unit sequence is unchanged by C4. No review of the revised text has been made.
   * - S18
     - Output port handover under back-pressure (P4). The merge takes U5 at the write port, stops for ``m_axis_tready``, then resumes by reading back. No rule says when it changes back to the write port. A word written in the cycle the read pointer reaches it can be given twice or not at all.
     - low
     - Adopted for P4: the output port takes the word at the write port only when it is the next word it gives, compared by address.
     - Not yet (P4 not built). Planned: random ``m_axis_tready`` on a long frame.
   * - S19
     - Rate claims not supported by the rules. Own words go first, but the successor's first output words need the oldest window words (slot rule), so a successor at ``h`` = 8,192 waits until its predecessor has finished. The resolve pass needs a read and a write of the literal buffer for every record on one decoder port. Inherited words read back at priority 8 are starved while an executor and the ring receiver hold all four banks.
     - low
     - Partly adopted: words that the successor needs next go first. The resolve pass's port budget is set when C4 is designed, and the C4 and C9 figures are to be checked with the testbench.
     - Rate model structures C10 onwards (run record 17). The locked testbench gives 7.397 / 7.439 after C4 (commit 69464cd), against the model's 7.498 / 7.557 for that structure. C9 is not built.


The review of the rate steps also worked these cases through and found the plan sound in them:

- Error or kill in mid-chain, at the merge side. After U2's error beat the merge drops U3's finished unit and the frame's later units, so no wrong byte leaves the engine. The ring side fails (S1, S2).
- Abort unit after a cut U3 with overlapped executors. The merge drops U3's bytes, the abort unit on lane 4 drops U3's whole handoff including cut-through words, gives one error beat, and the frame gets code 3 (side-buffer waits in S12).
- Abort unit alone when the stream ends between blocks while U2's executor still runs. U2 finishes, the abort unit drops its handoff, and the next frame's first unit takes no ring input.
- Stream end after one to three checksum bytes, with the parser in its checksum state. No abort unit is sent, the last unit is already out, and rule order gives code 3 whatever the digest (boundaries in S15).
- 8 KiB window over all six lanes with 1 KiB blocks, under the intended reading of the C9 rule and with skipped slots left in the history ring. The old forward waits only for the receiver's phase 2 or for an older forward, the block writer waits for the old forward, and the dispatcher goes in ring order, so every wait points to an older unit and no wait goes round the ring. The rate stays ring-limited at about 6 bytes a cycle.
- Output back-pressure while executors overlap. No lane wait depends on the merge except the release, so the lanes fill, the dispatcher and ``s_axis_tready`` stop, and the merge drains in order. A full finalizer queue behaves the same way.
- Core reset alone in mid-traffic. All lanes take the reset from one top register, so no ring or back-signal handshake has one side in reset. A block beat offered in the first cycle after the top's release waits on ``blk_ready``, which stays low for the lanes' extra cycle.
- APB access in the first cycle after ``apb_presetn`` ends. ``apb_pready`` loads from the reset register, so the access gets a wait state and completes (FIFO contents in S16).
- New unit on a lane whose old forward still runs (block writer holding, executor waiting). The old forward needs nothing newer than its receiver, so it ends and the new unit goes on (S6 to S9 excepted).
- Resolve pass behind a raw or RLE predecessor. The raw unit's final offsets are those it inherited, and its info beat follows from ``blk_size`` at once.
- Resolve pass of a first unit, which starts at once with offsets 1, 4 and 8, and of a compressed unit with 0 sequences, which passes its inherited offsets on.
- Chain of resolve passes. Each waits only for its predecessor's offsets, so the chain is serial and acyclic.
- Last output word of a unit with ``h + n`` below 8,192. No window bytes lie above the unit end, so the read-modify-write loses nothing.

Findings seen but not worked through, left to the designers: the finalizer's rate on many tiny frames, bank conflicts between literal copy and bitstream refill, balancing the top's clock tree to the lanes' internal latency, and routing demand in the south strip.
