Protocol models
===============

The frame handoff between lanes and the phases of one lane are model-checked in Murphi. Both models are in ``formal/``. ``make model`` turns each into C with rumur, compiles it with ``-O2 -mcx16``, runs it on two threads and fails unless it finds no error within 300 s. It then runs every rejected alternative listed below as an edited copy of a model and fails unless each one is caught for the reason given. The models need the Debian package ``rumur`` and are not run in CI.

Handoff model
-------------

``formal/handoff.m`` follows units at the level of messages through the dispatcher, three lanes, the ring, the merge and the finalizer, with two frames of two blocks. The ring messages are those of the plan: entropy state, own output, offsets, window description and older window, or a kill in place of the rest.

- A window covers two blocks and a block's output is two pieces. A unit starts executing once its predecessor's offsets and window description have come. Its first piece may use only the predecessor's own output, and its second needs the whole window.
- Each block is chosen at dispatch to have its own tables, inherited tables (treeless or repeat mode) or none (raw or RLE). A raw or RLE unit holds its window input until it has sent the entropy state on.
- Each run has at most one fault, chosen at the start. It is a corrupt block, found at any point before its output is complete, or the end of the stream before a frame's first block, between blocks, inside a block or inside the content checksum. A block cut by the end of the stream is dispatched and marked cut, and it may or may not be found corrupt.
- A ring hop is a handshake between the sender's offer and the receiver. The ring registers hold one beat, and a tail is far longer, so they are left out.

The checks are these:

- A ring message that a lane takes must be the kind that it expects next, for its own frame. A window piece must be the next one in order, and an entropy state must carry the tables of the previous block.
- The dispatcher writes only a free history ring.
- The merge takes units in dispatch order, and every piece that reaches a packet was decoded from the window that it needs and arrives in order.
- No data of a frame reaches its packet after the frame's first error, apart from the rest of the corrupt block.
- Every frame's status and byte count match the fault of the run.
- From every reachable state, a state can be reached in which every frame has been reported and every lane is idle. This liveness property covers deadlock and livelock, so the verifier's own deadlock check is turned off.

The long-frame configuration is the same model with one frame of four blocks on three lanes, a window of three blocks and three pieces a block. A window then reaches back across every lane, as it does for a frame of seven or more 1 KiB blocks in an 8 KiB window on six lanes. ``make model`` makes it from ``formal/handoff.m`` by changing the constants.

Lane model
----------

``formal/lane_phases.m`` follows one unit through one lane, one clock cycle per step. Sizes are scaled down as below.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - history ring
     - 4 words, one a bank
     - 1,024 words in 4 banks
   * - literal buffer
     - 4 words, one a bank
     - 1,024 words in 4 banks
   * - compressed block
     - 2 words (literal section, sequence bitstream)
     - up to 1,024 words
   * - inherited window
     - 1 to 4 words, of which 1 or more are the predecessor's own output
     - up to 1,024 words
   * - sequences
     - 2, one output word each
     - up to 8 KiB of output
   * - executor write queue
     - 2 words
     - as designed

Every sequence is a literal word or a match of offset 1 to 4 words, with its own or an inherited repeat offset. The unit is first in its frame or not, last or not, a block or an abort unit, and has its own or inherited tables, all chosen at the start. In every cycle the ring input offers its next message or not (or a kill, in place of the rest before the offsets), and the merge and the next lane take a beat or not. Every memory access goes through a fixed-order bank arbitration (for the history ring, the order of the plan), and read data is used only in the cycle after its read. The stalls and bypasses are those of the plan: the free-space stall of the sequence decoder, the wait for the entropy state, the window only after the compressed block has been read, execution only after the offsets and window description, the stall for an older window word that has not arrived, the write stall for the window word of the same address, and the write-queue bypass.

Every read must find the word that it expects (compressed word, literal, bitstream, sequence record, window word or own output), and no write may land on a word that is still needed or newer. From every reachable state the unit must be able to complete, with its output taken, its handoff sent and its ring input ended.

Results
-------

Figures are from ``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Bits a state
     - Time
     - Result
   * - handoff
     - 799,421
     - 3,040,161
     - 239
     - 30 s
     - no error
   * - handoff, long frame
     - 2,186,014
     - 8,625,748
     - 254
     - 81 s
     - no error
   * - lane phases
     - 620,119
     - 8,786,464
     - 158
     - 49 s
     - no error

A whole ``make model`` run, with the 19 alternatives below, takes about 11 minutes.

Counterexamples and decisions
-----------------------------

Each row is a design alternative that the models reject, with the counterexample that the checker gives for it. The plan follows the rule in the Rule column (see *Sitatunga-ZDEC design plan*, sections Ring messages, Buffer ownership and Errors and truncation), and the last column is a testbench case for it.

.. list-table::
   :header-rows: 1

   * - Check in make model
     - Alternative
     - Counterexample
     - Rule
     - Testbench case
   * - ``handoff_ring_order``
     - ring wired in another order than dispatch
     - a lane takes a handoff for another frame
     - one order for dispatch, ring and merge
     - six single-block frames, then a frame of seven blocks, with the frame order checked at the merge and on every ring hop
   * - ``handoff_entropy_late``
     - entropy state taken only with the window
     - deadlock with an inherited-table block, because the compressed block waits for its tables
     - entropy state taken as soon as the unit has started
     - a frame of three 8 KiB blocks in which blocks 1 and 2 use treeless literals and repeat-mode FSE tables, one of them behind a raw block
   * - ``handoff_abort_no_drain``
     - abort unit ignores the handoff
     - the sender never finishes, and the lane and the merge stop
     - a non-first abort unit takes and drops the whole handoff
     - a two-block frame cut by tlast between its blocks, then a frame of seven blocks
   * - ``handoff_no_kill``
     - corrupt lane sends nothing
     - the next lane waits forever
     - kill in place of the rest of the handoff
     - a four-block frame whose block 1 has an offset beyond the window, then valid frames
   * - ``handoff_abort_after_last``
     - abort unit after the last unit (stream ends in the checksum)
     - the merge gets a second end for a closed frame, and the abort unit waits forever
     - no abort unit after the last unit, the record marked truncated
     - tlast inside the checksum of a two-block frame, then a valid frame
   * - ``handoff_merge_keeps_cut``
     - merge keeps the bytes of a cut block
     - the packet holds bytes of the block that the stream cut
     - the merge drops a cut unit's bytes
     - tlast inside the second block of a three-block frame, and inside the last block of a two-block frame
   * - ``handoff_window_not_awaited`` (long frame)
     - execution does not wait for the older window
     - output decoded from an incomplete window
     - stall for older window words
     - matches at offsets near 8 KiB at the start of every block of a frame of 1 KiB blocks
   * - ``handoff_offsets_early``
     - offsets sent before the last own-output word
     - the receiver takes offsets while it expects a window word
     - fixed message order
     - the testbench's ring monitor on every hop
   * - ``handoff_release_early``
     - lane released when the merge is done
     - the tail is lost and the next lane waits forever
     - release needs merge, handoff and ring input finished
     - a frame of seven 1 KiB blocks with ``m_axis_tready`` held low for long stretches
   * - ``handoff_long_cut_through`` (long frame)
     - window input taken only when it can be passed on
     - the long frame deadlocks
     - tail forwarded from the history ring by a read pointer
     - a frame of sixteen 1 KiB blocks in an 8 KiB window, with random ``m_axis_tready``
   * - ``lane_output_over_window``
     - no write stall for a missing window word
     - a late window word lands on newer output
     - output write waits for the window word of its address
     - a frame of 1 KiB blocks in an 8 KiB window with the older window delayed
   * - ``lane_no_watermark``
     - no stall for older window words
     - a match reads a window word that has not arrived
     - stall for older window words
     - as ``handoff_window_not_awaited``
   * - ``lane_start_before_offsets``
     - execution starts on the entropy state alone
     - a match uses the frame's starting repeat offsets
     - execution after the offsets and window description
     - a block whose first sequence uses a repeat offset from the previous block, with the previous lane slow
   * - ``lane_no_free_space``
     - no free-space stall
     - a sequence record overwrites one not yet read
     - record queue in the free space, slot free once read
     - a block with about 6 KiB of literals and many short sequences
   * - ``lane_window_over_block``
     - window taken during phase 2
     - a window word overwrites an unread compressed word
     - window only after phase 2 has read the block
     - a treeless block behind a short block whose own output is ready early
   * - ``lane_no_queue_bypass``
     - own output read from the history ring while still queued
     - the read finds the old word
     - write-queue bypass
     - long runs of matches at offsets of 8 to 32 bytes
   * - ``lane_tail_early``
     - older words forwarded before they arrive
     - the sender forwards a word that is not in its slot
     - older words forwarded once arrived
     - a frame of sixteen 1 KiB blocks with the ring stalled at random
   * - ``lane_abort_no_drain``
     - abort unit takes no ring input
     - the lane never completes
     - as ``handoff_abort_no_drain``
     - as ``handoff_abort_no_drain``
   * - ``lane_no_kill``
     - killed lane does not pass the kill on
     - the lane never completes
     - a killed lane that is not last sends a kill
     - a corrupt block in a five-block frame followed by two killed blocks

The merge's discard of a frame's data after its first error flag could not be shown to matter. With the merge keeping that data, both configurations still pass, because a unit starts executing only after its predecessor's offsets and a kill never follows them, so no unit after an error has data. The discard stays in the design as a guard and has no model check of its own.

The first versions of the models sent the window oldest first, ahead of the offsets, and let a lane execute literals before its window arrived. They were changed to the order of the plan, own output first and the older window after the offsets and window description, with execution waiting for both, and every check above was run again on the changed models.

In a first version of the handoff model a fault could also be injected at any time. The deadlock of the cut-through alternative then went unreported, because a later corrupt block gave the checker a way out of the stuck state. Faults are now chosen at the start of a run, so that a fault is never the only way to finish.

What the models leave out
-------------------------

- Bytes. Data is labelled by position, piece or word, so byte packing, unaligned reads and the read-modify-write of a partial word are not modelled.
- Beats. The entropy state is one message, the tail start beat is left out, and a window piece of the handoff model stands for many beats.
- A raw or RLE unit's entropy state kept in its history ring. Only its effect, window input held until the state is sent, is modelled.
- Pass-through chunks, the merge's packing and held last beat, the checker, the status stage and the APB side.
- Bank interleave. Each word of the lane model has its own bank, so every bank conflict is a conflict on one word.
- The compressed literal section decoded in phase 4, the four literal streams, table contents, and the sequence decoder's direct path to the executor while the record queue is empty.
- More than one fault in a run, more than two frames and more than three lanes. The long-frame configuration has a single frame.
- Cycle counts in the handoff model. The lane model's latencies are one cycle a step and say nothing about throughput.
- Resets.
