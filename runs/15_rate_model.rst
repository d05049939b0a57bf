Rate model of the executor chain
================================

We built a cycle model of the lanes' executors, the ring hop, the handoff between the units of a chain, the in-order merge and the checker, and calibrated it on the RTL of commit 04d50f3. It is driven by the real sequences of every unit of ``workload`` and ``long_frame``, which the model's own Zstandard decoder (``model/zstd_decode.py``) recovers from the input beats of ``tests/cases``. We then ran changed structures on the same streams. None of the structures we modelled within the fixed parts (the 64-bit ring, one 8-byte checker, four 256x64 banks for each buffer) reaches 7.9 bytes a cycle on both streams. The best six-lane structure (C9, the lane released before its window is forwarded and the window forwarded cut through) gives 7.999 on the long frame and 7.835 on the workload.

``make rate-model`` runs the calibration gate and then the structures (about 140 s, one core). ``make rate-model-bad`` runs the gate with the handoff 55 cycles too long and succeeds only when the gate fails. Both targets are in ``model/rate.mk``. ``make rate-trace`` runs both testbench runs with a monitor (``model/rate/lane_trace.sv``) that prints the cycle of every step of every lane unit and of the merge, and ``model/rate/fit.py`` fits the lane costs below to it. Both runs ended with BENCH PASS and the figures of the profile.

The model
---------

The executor is modelled cycle by cycle, one unit at a time.

- Front end: a record is taken while fewer than seven commands are in flight, and its command reaches the queue of eight three cycles later. A match with an offset above 16 also queues its source words for the match reader.
- Copy engine: the rules of ``zdec_exec.sv`` for the two segments of a cycle. A literal run can be followed by its own match from the ring, a match by the next command's literals, or by the next command's ring match when that command has no literals and goes on past the cycle. A match of offset 16 or less starts a cycle of its own. One command is popped a cycle, and a command that ends with the queue empty costs a cycle.
- Match reader: two ports, one word each, a word in the match stream four cycles after its read is issued (two from the copy of the last eight output words), at most twelve words in the stream and seven outstanding. A source word of the unit's own output is read only once it is formed. A window word is read only once it has arrived over the ring.
- Write queue: six words, one write a cycle. The reads are granted before the write at the bank. A read is held off the bank of the write at the port while two or more words wait, and that is compared with the word at the port in the current cycle, as the RTL does. The banks are the word address modulo 4.
- Start and end: six cycles from start to the first copy cycle of a unit with history, and a flush of seven cycles after the last copy when the last word is partial (three when it is whole).

Around the executor the model keeps the times of every unit on its lane: the block port at 8 bytes a beat, phase 2 of the lane, the ring sender's order (early or late, decided when the executor starts), the ring hop of every window word in its address order, the receiver's rule that a window word on the addresses of its own compressed block waits for its decoders, the merge in ring order, and the lane release when the merge has the last beat and the handoff is sent. The checker counts from the first hashed byte to the last, as the testbench's figure does.

Costs
-----

.. list-table::
   :header-rows: 1

   * - Cost
     - Value
     - Source
   * - queue depths, read and bypass latency, segment rules, hold-back compare, bank order
     - as above
     - RTL reading (``zdec_exec.sv``, ``zdec_lane_arbiter.sv``)
   * - block port, phase 1
     - 2 + block bytes / 8
     - RTL reading, the trace agrees within 1 cycle
   * - output port read of a unit that does not start on a word boundary
     - 3 words in 4 cycles
     - RTL reading (``zdec_lane_output.sv`` keeps four words in its stream and in flight), the trace gives 0.75
   * - sender order, entropy state before the window, early and late order
     - as in ``zdec_ring_sender.sv``
     - RTL reading
   * - executor done to offsets and info at the next lane
     - 5 cycles, then 1 to the start
     - trace of the chain units
   * - literals decoder
     - 1,030 + 0.869 a literal - 0.034 a block byte, + 195 with a Huffman description
     - fitted to the trace of the 295 compressed units (mean error 25 cycles)
   * - bitstream copy after the literals
     - 261 + 0.0915 a block byte + 0.065 a literal
     - fitted (mean error 10 cycles)
   * - tables built before the first record
     - 60 + 5 x 2^(offset log) + 3.9 x 2^(match log), then a record every 2 cycles
     - slopes from the 13 first units of the trace (590 to 1,014 cycles), constant set 120 cycles lower so that their executor cycles match, because the decoder queues records ahead of the executor
   * - tables built to the end of the entropy state on the ring
     - 500 cycles
     - fitted to the first handoff of ``long_frame`` (4,630 in the trace)
   * - part B read from the history ring by the sender
     - 0.92 words a cycle
     - fitted
   * - merge behind a unit that is still executing, and its lag at the end
     - 0.88 words a cycle, 20 cycles
     - trace
   * - first output word to the first checker byte, last beat to the last byte, lane release to the next block
     - 6, 4 and 4 cycles
     - trace

Calibration
-----------

The RTL figures are from ``make rate-profile`` on commit 04d50f3, which reproduced the figures of the profile of commit add1073. The workload's executor figures on this commit are 156,010 cycles over 173 units and 954.0 between starts (157,743 and 957.5 on commit 7a220d5, run record 12). The model figures are from ``make rate-model`` on the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Model
     - Error
   * - workload, checker bytes a cycle
     - 6.414
     - 6.475
     - +0.95%
   * - workload, executor cycles start to done over 173 units
     - 156,010
     - 157,857
     - +1.18%
   * - workload, cycles between executor starts
     - 954.0
     - 947.4
     - -0.69%
   * - long frame, checker bytes a cycle
     - 7.057
     - 7.065
     - +0.12%
   * - long frame, executor cycles over 129 units
     - 147,981
     - 147,635
     - -0.23%
   * - long frame, cycles between executor starts
     - 1,164.0
     - 1,162.3
     - -0.15%

The gate prints ``CALIBRATION PASS: 0 of 8 figures off by more than 2%``. With the handoff 55 cycles too long it prints ``CALIBRATION FAIL: 2 of 8 figures off by more than 2%`` (long frame 6.752 and 1,216.9 between starts) and exits with 3, which the bad target requires, so a crash cannot pass for a failed gate.

The copy cycles agree as well. On the long frame the RTL has 116,688 full, 23,670 partial (74,288 bytes short) and 6,386 empty copy cycles, of which 3,554 wait for a full write queue. The model has 116,898, 23,254 (72,640), 5,671 and 3,453. The write queue fills because the hold-back compares the read's bank with the write that is at the port now, while the write that meets the read in the next cycle is the following word. Without that detail the model had no full-queue cycles at all.

Structures
----------

Each structure is a set of model options. A0 and A resolve the repeat offsets in the sequences decoder (one record a cycle in a second pass), send a unit's final offsets behind its entropy state, and start the successor's executor as soon as its own records are resolved. The successor's output word waits for the window word of its own slot, and a match waits for its source bytes to arrive over the ring, so a match into the predecessor's tail stalls until the predecessor has written and sent it. From A on, the ring receiver's writes take bank ports of the running unit, and the merge's reads do until C1. C8 and C9 were run with ``make rate-model`` on the model over commit 488e189, which gave the calibration and every other row of the table unchanged.

.. list-table::
   :header-rows: 1

   * - Structure
     - Workload
     - Long frame
   * - P, present RTL
     - 6.475
     - 7.065
   * - A0, overlapped executors, ring input kept off the banks
     - 6.514
     - 7.360
   * - A, overlapped executors, ring input on the banks
     - 6.425
     - 7.336
   * - B0, A with a copy engine of any number of segments, short matches in a cycle of their own
     - 6.430
     - 7.354
   * - B, A with a byte-queue copy engine that joins short matches to the bytes before them
     - 6.430
     - 7.354
   * - C, B with reads held off the bank of the write of the next cycle, recent bytes 32 deep
     - 6.496
     - 7.844
   * - C1, C with the merge taking the head unit at the executor's write port
     - 6.694
     - 7.903
   * - C2, C1 with the output port reading a unit off the word grid at one word a cycle
     - 7.131
     - 7.903
   * - C3, C2 with a write queue of 12 and a match queue of 16
     - 7.140
     - 7.940
   * - C4, C3 with the sequences decoder started beside the literals decoder
     - 7.638
     - 7.999
   * - C6, C4 with the window words on the next lane's compressed block sent last
     - 7.437
     - 7.209
   * - C7, C4 with part A sent first and part B behind it, newest word first
     - 6.513
     - 7.999
   * - C8, C4 with the lane released before its window is forwarded, the executor waiting for the end of that forward
     - 7.680
     - 7.999
   * - C9, C8 with every window word forwarded as soon as it is in the lane
     - 7.835
     - 7.999
   * - C5, C4 on eight lanes
     - 7.857
     - 7.999

Notes on the steps:

- The overlap alone gives 0.27 (A) to 0.30 (A0) on the long frame. The successor's first matches reach into its predecessor's last bytes, so it still trails by most of a unit, and the chain runs at the rate of one copy engine.
- A faster copy engine (B) gains nothing while the write-port hazard is in place. With a word formed in nearly every cycle the write needs a bank every cycle, and the late hold-back lets the reads take it. Fixing the compare and keeping 32 recent bytes (C) is worth 0.49 on the long frame.
- With ring input, executor writes, match reads and merge reads on the same four ports, the merge reads cost 992 cycles on the long frame and 4,795 on the workload (C to C1). Taking the head unit from the write port, as the ring sender already does, removes that.
- The long frame's last loss in C3 is its first unit, whose executor runs at the sequences decoder's pace of one record every two cycles (988 cycles above one word a cycle). C4 starts the sequences decoder with the literals decoder, and the long frame then stays within 17 cycles of the checker's bound (131,089 against 131,072 words).
- Sending the window words on the next lane's compressed block last (C6) holds back the words that the successor's own slots need and is worse on both streams. Sending part A first (C7) makes the successor's matches into the older window wait and costs the workload 1.1.
- Phase 2 uses the history ring. The block writer stores the compressed block in it and the literals and sequences decoders read it from there (the design plan, sections Lane phases and Buffer ownership), and both come before the ring sender in the bank order (section Memories and word layouts). In C8 the forward of the old window therefore shares the four banks with the next unit's receive and phase 2. The model holds each block write until the forward has read that word, and slows the forward by the bank cycles that the block writer and phase 2 take from it. Ring input to the lane waits in the same way for the slots that the old forward has not read.
- C8 gains only 0.04 on the workload. The lane is now held by the executor instead of the window, and in a chain of small blocks the executor waits for the same window: a unit of frame 5 still holds its lane for 1,481 cycles of execution and merge, for 256 words. The executor never waited for the end of the old forward, so the slot-wise rule (C8s and C9s in the run) gives the same figures.
- The ring is a chain of point-to-point links. The top level (``zdec``) connects each lane's ring output to the next lane's ring input, one 64-bit link (with its beat kind, valid and ready) for each hop and lane 5 back to lane 0. C9 keeps one beat a cycle on each link. A lane forwards its own words as they are written, ahead of inherited words when both are ready, and inherited words as they arrive. An inherited word is dropped once its slot has been written again or once the decoded length shows that it will be, and until then it takes a beat. The forward starts when the next lane has its block, not after the unit's own phase 2, and shares the link with the entropy state (one beat in four while the tables are read out).
- Two rules carry the gain of C9. First, a word on the next lane's compressed block, or on a slot that the next lane has not yet forwarded, waits aside instead of stopping the link, so the receiver must tell the sender which words it can take. Second, the window does not wait behind the entropy state. In our first versions of C9, without these rules, cut-through forwarding was no better than C8.

The best structure and its bound
--------------------------------

The best six-lane structure is C9, with 7.835 on the workload and 7.999 on the long frame. The long frame is at the checker's 8 bytes a cycle, as in C4. The workload is 2,734 cycles above one word a cycle (134,344 checker cycles for 131,610 words), and all but 55 of them are in frames 5 and 6.

.. list-table::
   :header-rows: 1

   * - Frame
     - Units
     - Bytes
     - C4
     - C8
     - C9
   * - 5
     - 10
     - 20,480
     - 1,598
     - 1,532
     - 542
   * - 6
     - 32
     - 134,022
     - 4,069
     - 3,373
     - 2,137
   * - 2
     - 16
     - 76,009
     - 469
     - 470
     - 8
   * - the other nine
     - 115
     - 822,083
     - 70
     - 68
     - 47

The figures are cycles above one word a cycle. In C4 these frames are bound by the window hop, because a unit holds its lane until its whole window has gone over the ring, and the hops of a chain of small blocks do not overlap. The structure run prints the mean of the inner units of each frame that falls short.

.. list-table::
   :header-rows: 1

   * - Frame
     - Structure
     - Mean unit
     - Lane held
     - Receive
     - Phase 2
     - Execute and merge
     - Window sent
     - of it waiting for its words
     - of it waiting for the receiver
   * - 5
     - C4
     - 2,048
     - 3,030
     - 51
     - 1,305
     -
     - 1,568
     - 286
     - 295
   * - 5
     - C9
     - 2,048
     - 2,366
     - 51
     - 1,305
     - 1,011
     - 1,668
     - 430
     - 0
   * - 6
     - C4
     - 4,291
     - 3,769
     - 97
     - 1,452
     -
     - 2,167
     - 1,035
     - 95
   * - 6
     - C9
     - 4,291
     - 3,422
     - 136
     - 1,452
     - 1,833
     - 2,812
     - 1,643
     - 0

In C9 the window no longer holds the lane, but the lane is held until the merge has taken the unit, and the executor of a small block waits for window words that come through every lane before it. The merge waits behind such an executor for 446 cycles in frame 5 and 1,900 in frame 6, and behind phase 2 for only 97 and 84. The executors of the workload are idle for 245,886 cycles waiting for a window word.

The run prints these idealised bounds of the workload, in bytes a cycle on six lanes.

.. list-table::
   :header-rows: 1

   * - Count
     - Present phase 2
     - Sequences decoder started early
   * - lane held for receive, phase 2 and one beat a window word
     - 7.904
     - 7.935 (7.989 on eight lanes)
   * - lane held for receive and phase 2
     - 7.981
     - 7.998
   * - lane held from receive until merged, executor and merge at one word a cycle, window free
     -
     - 7.966

The last count is the one that applies once the window has left the lane's occupancy, and it gives 8.000 on the long frame. C9 is 0.13 below it on the workload, and the difference is the window's late arrival at the executors of frames 5 and 6. Reaching 7.9 on the workload needs, beyond C9, the window words of a small block at its executor sooner than the relay through the lanes before it delivers them, and no such structure was modelled.

Eight lanes (C5, on C4) give 7.857 on the workload, with 1,005 cycles lost in frame 5 and 1,302 in frame 6. That needs 104 macros and a new floorplan.

Not modelled
------------

- The literal buffer's port (records against literal reads) and the literals decoder in phase 4 of an oversized block.
- The ring sender's part B reads at the banks (taken as a rate), and the ring receiver's writes during a unit of the present structure.
- Kill, abort and pass-through units, the APB side and output back-pressure (the two runs have none).
- Whether the structures close timing. A third copy segment missed the clock by 39 ps in an earlier attempt (the design plan, section Lane top, executor and ring), and the byte-queue engine, the 32-byte recent register and the resolve pass in the sequences decoder were not synthesized.
- The resolve pass and its cost of one record a cycle, the recent bytes of a successor's first short matches in A to C9, and the cost of starting the sequences decoder early (C4), which would share the history ring with the literals decoder.
- In C8 and C9, phase 2's reads of the history ring, which are taken as a rate (two reads for each word of the compressed block over phase 2, one in four on the forward's bank), and the block writer's writes, taken at one in four. The overlap is placed as if the next unit's receive started when the lane is released.
- The ring input and the executor of the lane's next unit against the bank of the old forward. Both are counted but not charged, and neither met it on either stream.
- In C9, the receiver's signal to the sender of the words that it can take, the read-modify-write of a first word that an inherited word and the unit's own output share, and the entropy state that a raw or RLE unit keeps in its history ring.
- Phase 2 is fitted, not modelled from the decoders. The fit was made on the same two runs that it reproduces.
