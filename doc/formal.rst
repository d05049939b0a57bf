Protocol models
===============

The frame handoff between lanes, the phases of one lane and the ring protocol of release 1.1 are model-checked in Murphi. The models are in ``formal/``. ``make model`` turns each into C with rumur, compiles it with ``-O2 -mcx16``, runs it on ``MODEL_THREADS`` threads (two unless set) and fails unless it finds no error within ``MODEL_TIME_LIMIT`` seconds (300 unless set). A run that reaches the limit fails. It then runs every rejected alternative listed below as an edited copy of a model and fails unless each one is caught for the reason given. With ``MODEL_ONLY`` set in the environment, only the models and alternatives whose names begin with its value are run. The models need the Debian package ``rumur``, which CI installs, and ``make model`` is one of the CI steps.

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

Ring overlap model
------------------

``formal/ring_overlap.m`` follows the ring protocol of release 1.1 (see *Sitatunga-ZDEC design plan*, section Rate steps) at the level of messages and history words, through the dispatcher, three lanes, the ring, the merge and the finalizer. The handoff and lane models stay as they are, because the RTL implements their protocol until steps C4 and C9 land.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - lanes
     - 3
     - 6
   * - window and history ring
     - 3 words, frame position q in word q mod 3
     - 1,024 words
   * - output of a block
     - 1 word, a literal word or a match of distance 1
     - up to 1,024 words
   * - compressed block
     - 1 word, at history word 0
     - up to 1,024 words from word 0
   * - kept entropy state of a raw or RLE unit
     - history word 0, or words 0 and 1
     - history words 0 and up

A window of three words on three lanes reaches back to the unit before the predecessor's predecessor, which ran in the receiving lane itself. A frame of four blocks or more puts a lane's next unit in place while the lane still forwards the window of its previous unit.

The model has these parts:

- Phase 1 stores the compressed word, which waits until the lane's old forward has read that history word. Phase 2 reads it once the tables are known, which for inherited tables is when the entropy state has arrived, and then the output length is known.
- The resolve pass runs once phase 2 is done and the predecessor's offsets and info beat has arrived (at once for a first unit), and sets the lane's final offsets register.
- The executor forms its word once the records are resolved. A match waits for its source word, which is the predecessor's output. A raw or RLE unit that is neither first nor last starts its executor only once it has sent its kept entropy state, as the lane does, so the wait holds every output word. The word is written once the window word of its slot has arrived and the lane's old forward has ended.
- Each unit that sends a handoff has a forward record, which outlives the unit. A lane holds at most two, the old forward and the current one. The forward opens when the next lane holds the successor. It sends the entropy state, then the offsets and info beat, and the window words, and a state beat never waits behind a word. A word is ready when it is the unit's own output word and has been written, or an inherited word that has arrived once the unit's output length is known. A ready word goes out when the receiver can take it, in any order, which covers the plan's order of the oldest window words first. A word that the receiver cannot take yet is skipped and stays in the history ring.
- The receiver can take a word unless it falls on its compressed block before phase 2 has read it, on the kept entropy state before that state is sent, or on a history word that the lane's old forward has not yet read. An abort, killed or corrupt unit takes and drops every beat.
- The lane is released when the merge has taken its end, its ring input has ended, and its entropy state and offsets beat have been sent or replaced by a kill.
- Faults are those of the handoff model, chosen at the start of a run. A corrupt block is found by phase 2 or the resolve pass, so before its offsets and info beat.

``make model`` runs four configurations: ``ring_overlap`` with two frames of two blocks and at most one fault a run, ``ring_overlap_long`` with one frame of four blocks, ``ring_overlap_frames`` with two frames of three blocks, in which the first unit of frame 1 enters a lane that still forwards for frame 0, and ``ring_overlap_state``, which is ``ring_overlap_frames`` with the kept entropy state in history words 0 and 1. The last three have no faults, which keeps the run short. A copy of ``ring_overlap_long`` with faults passed once, with 6,369,259 states in 103 s on four threads. Some alternatives are run on one frame of five blocks, with a window of three or two words.

The checks are these:

- A ring beat must be of the kind that the receiver expects, for its own frame. The offsets and info beat follows the entropy state, a window word must lie in the receiver's window and come only once, and an entropy state must carry the tables of the previous block.
- Every history read must find the word that it expects, whether by phase 2, the executor, the forward of a word or of a kept entropy state. No write may land on an unread compressed word, an unsent kept state, newer output or a word that a forward has not yet read.
- Every word that reaches a packet was formed from its source word and with the predecessor's final offsets, and the merge takes units in dispatch order.
- No data of a frame reaches its packet after the frame's first error, and every frame's status and byte count match the fault of the run.
- From every reachable state, a state must be reachable in which every frame is reported, every lane is idle and every forward has ended.

The last check is made differently from the other models. Every rule moves a unit, a forward or the dispatcher on, and none takes back what another did, so no run returns to an earlier state. A state from which the finished state cannot be reached must then be stuck, with no rule enabled. The verifier's check for stuck states is turned on for this model, and a rule that changes nothing is enabled in the finished state only. We use it because the verifier's liveness pass did not finish on an earlier version of this model, with 3.3 million states still to prove after 200 s.

History words that no forward and no step of the unit will read again are cleared in the model, so that states differ only in live words. A read of a cleared word fails its check like a read of a wrong word.

Ring state of a lane
^^^^^^^^^^^^^^^^^^^^

Because the lane is released before its forward has ended, two units use a lane's ring state at once. The model gives each register its writers and readers as below. The hazards between them are the alternatives under Ring overlap counterexamples.

.. list-table::
   :header-rows: 1

   * - Register
     - Written by
     - Read by
   * - history word
     - block writer (phase 1), ring receiver (window word, kept entropy state of a raw or RLE unit), executor (output word)
     - phase 2, executor (match source), forward (word, kept entropy state), merge
   * - table builders' state
     - phase 2 (own tables), ring receiver (inherited tables)
     - forward, for the entropy state
   * - final offsets
     - resolve pass
     - forward, for the offsets beat
   * - forward words still to read
     - set at the unit's start, cleared by each read of the forward and by the drop once the output length is known
     - block writer, ring receiver's acceptance and executor of the lane's next unit
   * - arrival order
     - ring receiver
     - forward
   * - skipped words
     - forward
     - forward
   * - acceptance
     - phase 2 (compressed block read), forward (kept state sent), old forward (word read)
     - the previous lane's forward

Each term of the acceptance only grows while a unit is in the lane, so the sender can use a registered copy. It must belong to the successor, so a forward opens only when the next lane holds the unit that follows its own. The model keeps the exact set of words that the old forward has not read. The plan gives the old forward's read pointer instead, and since the old forward skips words, a pointer is safe only if it stops at the oldest word still skipped. The model does not check that form.

Results
-------

Figures are from ``make model MODEL_THREADS=3`` on commit f2741ec. Other jobs ran on the machine at the same time, so times vary by some seconds from run to run.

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
     - 44 s
     - no error
   * - handoff, long frame
     - 2,186,014
     - 8,625,748
     - 254
     - 116 s
     - no error
   * - lane phases
     - 620,119
     - 8,786,464
     - 158
     - 64 s
     - no error
   * - ring overlap
     - 1,392,267
     - 5,178,567
     - 517
     - 25 s
     - no error
   * - ring overlap, one frame of four blocks
     - 682,571
     - 2,851,551
     - 553
     - 19 s
     - no error
   * - ring overlap, two frames of three blocks
     - 1,679,503
     - 6,514,076
     - 582
     - 36 s
     - no error
   * - ring overlap, two frames of three blocks, kept state in two words
     - 1,585,239
     - 6,155,518
     - 582
     - 34 s
     - no error

The whole run, with the 35 alternatives below, took 22 min 41 s and gave 42 passed, 0 failed. The handoff and lane models gave the same state counts as on two and four threads.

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

In the handoff and lane models, the merge's discard of a frame's data after its first error flag could not be shown to matter. With the merge keeping that data, both configurations of the handoff model still pass, because a unit starts executing only after its predecessor's offsets and a kill never follows them, so no unit after an error has data. The ring overlap model gives the same result for release 1.1 (see Ring overlap counterexamples).

The first versions of the models sent the window oldest first, ahead of the offsets, and let a lane execute literals before its window arrived. They were changed to the order of the plan, own output first and the older window after the offsets and window description, with execution waiting for both, and every check above was run again on the changed models.

In a first version of the handoff model a fault could also be injected at any time. The deadlock of the cut-through alternative then went unreported, because a later corrupt block gave the checker a way out of the stuck state. Faults are now chosen at the start of a run, so that a fault is never the only way to finish.

Ring overlap counterexamples
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each row is an edited copy of ``formal/ring_overlap.m`` that ``make model`` runs and that must be caught for the reason given. The configuration is ``ring_overlap`` unless the row names another.

.. list-table::
   :header-rows: 1

   * - Check in make model
     - Alternative
     - Counterexample
     - Rule
   * - ``ring_no_skip_list``
     - no skipped words, so a word that the receiver cannot take stops the link
     - block 1 has inherited tables, and block 0's output word, which falls on block 1's unread compressed word, holds the entropy state back on the link, so the ring deadlocks
     - skipped words stay in the history ring, and state beats never wait behind a word
   * - ``ring_takes_over_block``
     - the receiver takes words on its compressed block before phase 2 has read it
     - a window word lands on the unread compressed word
     - acceptance, compressed block
   * - ``ring_takes_unforwarded``
     - the receiver takes words on history words that its old forward has not read
     - the stream ends inside block 0 of frame 0, whose lane is released with word 0 still to forward to the abort unit, and block 1 of frame 1, raw and last, takes frame 1's word 0 over it in the same lane
     - acceptance, old forward
   * - ``ring_release_without_input``
     - lane released when the merge is done, before its ring input has ended
     - the predecessor's forward finds no receiver and the ring stops
     - release needs the ring input ended
   * - ``ring_block_over_forward`` (one frame of four blocks)
     - the block writer does not wait for the old forward
     - block 3 stores its compressed word over block 0's output before block 0's forward has read it
     - block writer waits slot by slot
   * - ``ring_execute_during_old_forward`` (two frames of three blocks)
     - the executor does not wait for the end of the old forward
     - the first block of frame 1 writes its output over frame 0's word 0, which the lane's old forward has not yet read
     - executor waits for the end of the old forward
   * - ``ring_execute_over_state`` (two frames of three blocks, kept state in two words)
     - the executor of a raw or RLE unit does not wait for its kept entropy state to be sent
     - block 1 of frame 0, raw, writes its output over history word 1, which holds the state it keeps for block 2, before block 2 has been dispatched
     - executor of a raw or RLE unit that is not last starts once the kept state is sent
   * - ``ring_offsets_before_resolve``
     - the offsets beat is sent as soon as the predecessor's offsets have arrived, before the unit's own resolve pass
     - the successor resolves its records with offsets that are not its predecessor's final ones
     - own final offsets, after the resolve pass
   * - ``ring_no_drop`` (one frame of five blocks, window of two words)
     - no drop of inherited words that the output overwrites
     - a sender forwards a word that is outside the receiver's window, or the executor writes its output over that word before the forward has read it (either is accepted)
     - drop of overwritten words
   * - ``ring_output_over_window`` (one frame of four blocks)
     - output written before the window word of its slot has arrived
     - the late window word lands on newer output
     - output waits for the window word of its slot
   * - ``ring_match_not_awaited``
     - a match does not wait for its source word
     - data decoded from an incomplete window
     - match waits for its source words
   * - ``ring_forward_before_length`` (one frame of five blocks, window of two words)
     - inherited words forwarded as they arrive, before the sender's output length is known, as the plan is written
     - block 3 forwards word 1, which its own output replaces, and block 4 receives a word outside its window
     - inherited words forwarded once the length is known
   * - ``ring_release_before_state`` (two frames of three blocks)
     - lane released without its entropy state and offsets sent, as in the first draft of the rate steps
     - block 0 of frame 0 is released before its offsets beat, the first block of frame 1 runs its resolve pass in the same lane, and block 1 of frame 0 receives frame 1's offsets. With the entropy state unsent, block 1 receives the tables of frame 1's block instead. Either is accepted, because the verifier's threads can meet either first
     - release waits for the entropy state and offsets beat
   * - ``ring_state_over_forward`` (two frames of three blocks)
     - a raw or RLE unit stores the entropy state it receives at once, as in the first draft of the rate steps
     - block 1 of frame 1, raw, stores the state over frame 0's word 0, which the lane's old forward has not read
     - kept state stored once the old forward has read history word 0
   * - ``ring_window_over_state`` (one frame of four blocks)
     - the receiver's acceptance leaves out the kept entropy state, as the plan is written
     - block 2, raw, takes window word 0 over the state that it has not yet sent on
     - acceptance, kept state
   * - ``ring_kill_after_offsets``
     - a corrupt block found after its offsets have gone out, as in the first draft of the rate steps, and the merge keeping data after a frame's first error flag
     - block 0 sends its offsets, block 1 executes a literal word, block 0 is then found corrupt, and block 1's word reaches the packet
     - every check in phase 2 or the resolve pass, and the merge's discard after the first error

At the model's sizes the wait of the executor for the end of the old forward, and the acceptance term for words that the old forward has not read, matter only across frames. Within a frame both are implied by the output word's wait for the window word of its slot. The word that the old forward still holds in a history word must pass through that forward before the unit that replaces it in the window can write its output. The first unit of a frame has no such word to wait for, and neither does a raw or RLE last unit, which keeps no state and no compressed block in the history ring.

With the kept state in history word 0 alone, the executor's wait for it is implied by the receiver's acceptance. The only output of a unit that is not first on word 0 replaces window word 0, which the receiver holds back until the state is sent. A copy of the model without the wait, on one frame of five blocks, passed with 3,811,268 states (three threads, 153 s). In ``ring_overlap_state`` the state also covers word 1, where block 1 writes its output with no window word to wait for.

With every check in phase 2 or the resolve pass, the merge's discard after the first error flag again cannot be shown to matter: a copy of ``ring_overlap`` in which the merge keeps that data passed with 1,392,267 states (two threads, 29 s). The first version of the model, with checks after the offsets and the discard in place, passed as well (3,281,040 states). Either rule alone keeps the packet right, and ``ring_kill_after_offsets`` removes both.

Plan rules defined by the model
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model was first written for a draft of the rate steps that had a side buffer at the sender and checks in the executor. Three of its counterexamples against that draft (``ring_release_before_state``, ``ring_state_over_forward`` and ``ring_kill_after_offsets``) are now rules of the plan. That version, with one side-buffer entry and a link that stopped when a word could neither be taken nor parked, passed in the first three configurations (3,281,040, 1,287,269 and 2,593,448 states). The plan as it stands leaves the rules below open or fails without them, and we chose the simplest rule with which the model passes.

- An inherited word is forwarded only once the sender's output length is known, after its phase 2 or at once for a raw or RLE unit. With 8 KiB blocks every inherited word can be replaced, so none goes out before the sender's phase 2. As written, a word that the sender's output will replace goes out and lands outside the receiver's window (``ring_forward_before_length``).
- The receiver's acceptance also holds back words on a kept entropy state until that state has been sent (``ring_window_over_state``). The plan's two counts do not cover it.
- The forward opens when the next lane holds the successor of its own unit, not when that lane holds any block.
- The receiver's ring input ends when it has the offsets and info beat and every word of its window, or a kill.
- A unit with inherited tables forwards the entropy state once it has arrived.
- The offsets and info beat follows the entropy state, and words may come before, between or after the state beats.

Because a kill never follows the offsets, a killed unit has not sent its own offsets, so its forward is still open and the kill can always be passed on.

What the models leave out
-------------------------

- Bytes. Data is labelled by position, piece or word, so byte packing, unaligned reads and the read-modify-write of a partial word are not modelled.
- Beats. The entropy state is one message, the tail start beat is left out, and a window piece of the handoff model stands for many beats.
- In the handoff and lane models, a raw or RLE unit's entropy state kept in its history ring. Of its effects, only window input held until the state is sent is modelled. The executor of such a unit that is not last waits for the same event, and that wait is not modelled. The ring overlap model keeps it in history word 0, or words 0 and 1, and models both waits.
- Pass-through chunks, the merge's packing and held last beat, the checker, the status stage and the APB side.
- Bank interleave. Each word of the lane model has its own bank, so every bank conflict is a conflict on one word.
- The compressed literal section decoded in phase 4, the four literal streams, table contents, and the sequence decoder's direct path to the executor while the record queue is empty.
- More than one fault in a run, more than two frames and more than three lanes. The long-frame configuration has a single frame.
- Cycle counts in the handoff model. The lane model's latencies are one cycle a step and say nothing about throughput.
- Resets.
- In the ring overlap model, blocks of more than one word, matches into the unit's own output or into older window words, and repeat offsets as values. Offsets are labelled by the unit whose resolve pass made them.
- Release 1.1 cycle by cycle. No model has the lane's steps of C4 and C9 at the level of the lane model (bank ports of the ring input, the entropy state's one beat in four, the executor's queues), and the ring overlap model has no clock.
- Faults in the ring overlap configurations of more than two blocks, apart from the one run of the frame of four blocks above.
- The old forward's read pointer of the plan, and the order in which the sender picks among ready words. The model lets the sender pick any word that the receiver can take.
