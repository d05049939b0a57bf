Rate model of the release 1.1 steps
===================================

We added the RTL steps P1 to P5 on the present structure to the rate model, and three new kinds of structure built on C9 that aim at its last loss, the window words that reach the executors of frames 5 and 6 late. Two of them reach 7.9 bytes a cycle on both streams. A Huffman table sized to the code (C12) gives 7.918 on the workload and 7.999 on the long frame with a small change to the literals decoder. Dropping each relayed window word once every later lane that could read it has said that it will not (C16, on C12) gives 7.949 and 7.999, the best six-lane figure we modelled, but needs a request path between the lanes.

On the way we found that the receiver's rule in C4 to C9 opens its block addresses only at the end of a phase 2 without the early sequences decoder, although those structures start it early. With the rule corrected, C9 gives 7.884 instead of 7.835 (row C9e). The old rows are kept as they were, so that they reproduce run record 15, and every new structure is built on C9e.

Runs
----

All figures are from ``make rate-model RATE_MODEL=build/rate17`` on the working tree over commit 78b8678, with the model changes of this record. The model and the test cases that it reads are the same there as at commit 622ed3e. It ran in 3 min 59 s on one core. The calibration gate is unchanged and printed ``CALIBRATION PASS: 0 of 8 figures off by more than 2%`` with the same figures as run record 15. ``make rate-model-bad RATE_MODEL=build/rate17`` printed ``CALIBRATION FAIL: 2 of 8 figures off by more than 2% (handoff 55 cycles too long)`` and succeeded. Every row of run record 15 gave the same figures as there.

Steps on the present structure
------------------------------

The steps keep the executors one after the other along a chain, and each adds one change to the one before.

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Workload
     - Long frame
   * - P
     - present RTL
     - 6.475
     - 7.065
   * - P1
     - the output port reads a unit off the word grid at one word a cycle
     - 6.763
     - 7.065
   * - P2
     - match reads held off the bank of the write in the next cycle (recent bytes stay 16 deep)
     - 6.871
     - 7.275
   * - P3
     - the sequences decoder started beside the literals decoder
     - 7.253
     - 7.296
   * - P4
     - the merge takes the head unit at the executor's write port
     - 7.358
     - 7.312
   * - P5
     - the byte-queue copy engine with 32 recent bytes
     - 7.559
     - 7.639

P5 keeps the present queues (write queue 6, match queue 12), and the design plan, section Rate steps, now says so. A row P3h adds the Huffman table of C12 to P3 and gives 7.432 on the workload and 7.296 on the long frame (``make rate-model RATE_MODEL=build/rate18`` on commit 69ae89c with this change), because the table fill then no longer holds phase 2 in the frames of small blocks.

Steps P1 to P3 are built (commits b787320, 4d3ee83 and dea6b16), and ``make rate-profile`` measured each on the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Step
     - RTL workload
     - Model workload
     - RTL long frame
     - Model long frame
   * - P1
     - 6.764
     - 6.763
     - 7.057
     - 7.065
   * - P2
     - 6.707
     - 6.871
     - 7.234
     - 7.275
   * - P3
     - 7.252
     - 7.253
     - 7.253
     - 7.296

The model is 2.4% high on P2's workload. In the RTL the executor's cycles fell by 4,398 there, but the cycles between executor starts rose from 905.5 to 912.1, so a later step of the chain took longer. We did not trace which. With P3 the difference is gone (P1 and P3 without P2 measured 7.262 and 7.069, so P2 costs the workload 0.01 and gives the long frame 0.18).

The calibration gate now holds both commits. ``make rate-model`` compares the eight figures of commit 04d50f3 with the present structure and the same eight of commit dea6b16 with P3, and fails when any of the 16 is off by more than 2%. On commit dea6b16 the worst is the long frame's rate, +0.59% (7.296 against 7.253), and the executor cycles are within 0.50%. With the handoff 55 cycles too long, 6 of the 16 figures are off (4 of them on dea6b16) and ``make rate-model-bad`` succeeds.

The receiver's gate
-------------------

A window word on the addresses of the receiver's compressed block waits until the receiver's phase 2 has read the block. In C4 to C9 the model took that time as receive, literals and bitstream copy one after the other, while the same structures release the history ring at the later of the literals decoder's end and the early sequences decoder's end (20 cycles after the receive, plus the bitstream copy). C9e uses the second time for the gate too.

- The workload goes from 2,734 to 1,893 cycles above one word a cycle, and the long frame is unchanged.
- The merge's wait for phase 2 in frame 6 rises from 84 to 210 cycles, because executors now run sooner and phase 2 becomes the limit at more units.

New structures
--------------

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Workload
     - Long frame
   * - C9e
     - C9, the receiver's block addresses open when its early phase 2 ends
     - 7.884
     - 7.999
   * - C10
     - C9e, inherited words ahead of own words on each link, oldest first
     - 7.874
     - 7.999
   * - C10a
     - C9e, own words first, inherited words oldest first
     - 7.891
     - 7.999
   * - C10n
     - C9e, own words first, inherited words by first use in any later unit (ideal)
     - 7.894
     - 7.999
   * - C11
     - C10a, the words that the next lane requests ahead of the others once its request is in
     - 7.894
     - 7.999
   * - C12
     - C9e, Huffman table of 2^(code log) entries
     - 7.918
     - 7.999
   * - C12c
     - C9 with the Huffman table of C12, the receiver's gate as in C9
     - 7.897
     - 7.999
   * - C13
     - C12 with C10a
     - 7.923
     - 7.999
   * - C14
     - C12 with C11
     - 7.926
     - 7.999
   * - C15
     - C10a, an inherited word dropped once every later lane that could read it has answered
     - 7.929
     - 7.999
   * - C16
     - C12 with C15
     - 7.949
     - 7.999
   * - C16w
     - C16 with every inherited word held until a later lane asks for it
     - 7.920
     - 7.999
   * - C16n
     - C12, only the words that a later unit reads are sent, by first use (ideal)
     - 7.988
     - 7.999

The rows marked ideal use knowledge that no lane has at the time, and the run leaves them out of its choice of the best structure. The long frame stays at 17 cycles above one word a cycle in every row.

Loss by frame
-------------

Cycles above one word a cycle on the workload, from ``losses()``, with the window words that crossed a link over the whole stream:

.. list-table::
   :header-rows: 1

   * - Row
     - Frame 5
     - Frame 6
     - Frame 2
     - Other nine
     - Total
     - Window words sent
   * - C9
     - 542
     - 2,137
     - 8
     - 47
     - 2,734
     - 160,478
   * - C9e
     - 463
     - 1,376
     - 8
     - 46
     - 1,893
     - 160,478
   * - C10a
     - 420
     - 1,306
     - 8
     - 46
     - 1,780
     - 160,478
   * - C12
     - 424
     - 842
     - 8
     - 46
     - 1,320
     - 160,478
   * - C15
     - 310
     - 784
     - 8
     - 46
     - 1,148
     - 118,752
   * - C16
     - 308
     - 440
     - 8
     - 46
     - 802
     - 125,132
   * - C16n
     - 0
     - 110
     - 8
     - 46
     - 164
     - 50,256

Link order (C10, C10a, C10n, C11)
---------------------------------

In C9 a lane sends its own words first and inherited words in the order in which they arrived. We tried other orders on each link.

- Sending inherited words ahead of own words (C10) is worse by 0.010. The successor's executor follows its predecessor's newest words, and those now wait behind the relay.
- Keeping own words first and sending inherited words oldest first (C10a) gains 0.007. The oldest words are the ones that each later lane still has to pass on.
- Even with every later unit's first use known to the sender (C10n) the order gains only 0.010. A link still carries the whole window, about 1,000 beats for each unit, and the order cannot shorten that.
- In C11 the next lane sends the bitmap of the window words that its resolved records read, 1,024 bits in 32 beats on a 32-bit path back to the sender, and the sender then puts those words first. It gains 0.003 over C10a, because the bitmap arrives when the receiver's records are resolved, which in frames 5 and 6 is close to its executor's start.

RTL cost:

- C10a changes the ring sender. It keeps a vector of the inherited slots that have arrived and are not yet sent (1,024 bits) and finds the oldest set bit from the window's oldest slot, a 1,024-bit priority search split over two cycles. About 1,100 registers, no new message.
- C11 adds to that a 1,024-bit read vector that the sequences decoder fills as it resolves records, the same vector at the sender, and a 32-bit path with valid and ready from every lane to the one before it, which the top level must route beside the ring. About 2,200 registers a lane and 6 x 34 wires at the top.

Left out: the search for the oldest word is taken as free, and the read vector is taken as sent once, after the last record is resolved.

Huffman table of the code's size (C12)
--------------------------------------

Every compressed unit of both streams has Huffman literals, with a longest code of 6 to 9 bits. The table builder (``zdec_huf_table_builder``) fills all 2,048 entries in whole words of four, one word a cycle, so its fill takes 512 cycles whatever the code. A simulation of the builder alone (a testbench outside the project, run through the project's simulator on the builder's RTL, which is the same at commits 622ed3e and 78b8678) gave 575 to 799 cycles from start to done for five tables of 32 to 256 symbols, every one with 512 writes, which is 543 cycles plus one a symbol.

In C12 the table has 2^(code log) entries. A symbol of weight w then takes 2^(w - 1) entries, one word a cycle for whole words and one cycle for a symbol of fewer than four entries. The fill is shorter by 363 to 494 cycles on the workload's 167 units (407 on average) and by 420 on each of the long frame's 128 units. We take that off the fitted literals cost of 1,030 cycles, because the fitted cost holds the present fill of every unit. Phase 2 of the mean inner unit of frame 5 falls from 1,305 to 844 cycles.

- The gain is 0.034 over C9e. Phase 2 no longer holds the merge anywhere in the workload (the merge's wait for phase 2 is 0 in frames 5 and 6, from 97 and 210).
- The gain rests on the gate correction as well. With the receiver's gate of C9 the same table gives 7.897 (C12c), just short of 7.9.
- The chain bound with this table is 7.998 on the workload (0 cycles above words, against 521 with the present phase 2). What remains in C12 is the window alone, 424 cycles in frame 5 and 842 in frame 6.

RTL cost:

- ``zdec_huf_table_builder`` takes ``entry_shift`` from the table log instead of 11, so its ranks start within 2^(log) entries and the fill stops after 2^(log - 2) words.
- ``zdec_huf_stream`` forms the lookup index from the ``log`` bits below the bit position instead of 11. It keeps a second bit position, 11 - log above ``bits``, updated by the same subtraction, widens ``extended`` by 5 bits and masks the index to ``log`` bits. The mask adds one level to the flip-flop-to-macro path of the lookup's first cycle (section Loop budgets of the design plan). The lookup still waits for 11 bits in the window.
- ``zdec_lit_decoder`` passes the log to both. No new storage, no message, and fewer than 40 registers.

Left out: the rank count before the fill (one cycle a symbol) is unchanged. The fitted literals cost is assumed to contain the present fill of 512 cycles for every unit, since the lane trace prints no step inside the literals decoder. The lookup's timing with the mask was not checked.

Dropped window words (C15, C16, C16w, C16n)
-------------------------------------------

Every lane relays the whole window, so a link carries about 1,000 beats for every unit whatever its size. For frame 5's 2 KiB units that is four times the unit's own words. If only the words that a later unit reads were sent (C16n, ideal), the links would carry 50,256 window words instead of 160,478, and the workload would reach 7.988.

A lane cannot know that a word is unread until every later unit that could read it has decoded its records. In C15 each lane sends the read bitmap of C11 after its resolve, and every lane passes the bitmaps it receives on toward the lane before it, 35 cycles a hop. A lane sends its words as in C10a, but drops an inherited word that no bitmap asked for once the bitmaps of every later unit that starts within 8 KiB of the word have arrived. The slot of a dropped word is free for the lane's next unit from that time. A word that a unit more than five units on could read is sent as in C10a, because that unit would need this lane again before it answers.

- C15 gains 0.038 over C10a and C16 gains 0.026 over C13. The links carry 118,752 and 125,132 window words.
- Holding every inherited word until a later lane asks for it (C16w) is worse than C16 by 0.029. The requests arrive at the readers' resolves, close to their executors' starts, so the words come too late.
- In C16 frame 5 loses 308 cycles and frame 6 loses 440. The mean forward of an inner unit of frame 5 (256 words of its own, about 1,000 in all) takes 1,268 cycles and waits for its words for only 77 of them, so the link is busy for the rest.
- Most of the loss is at three units of each frame, blocks 6 to 8 of frame 5 (118, 144 and 46 cycles) and blocks 4 to 6 of frame 6 (82, 170 and 58). Their window passes a link that opened late. A link opens only when the next lane has its block, and that lane is held by an earlier unit until the merge has taken it. The link from block 4 to block 5 of frame 5 opened at cycle 72,786, because the lane of block 5 held the last unit of frame 4 until cycle 72,735. By then 653 of its 1,024 inherited words were waiting, and the link closed at cycle 73,992. The answers that would drop some of those words come after they are sent.
- The rest of frame 6, 121 cycles, is at the eight units after those three, 4 to 28 cycles each, where each executor still follows its predecessor's last words over the ring. The units after them lose nothing.
- The per-unit figures in the last two items are from a listing of the same model run by a script outside the project.

RTL cost, on top of C11:

- The ring sender keeps an asked vector (1,024 bits) and the frame position up to which the later lanes have answered, and drops a word when the answers cover it.
- Each lane buffers one bitmap (1,024 bits) to pass it on. Each hop carries the bitmaps of five lanes for every unit, 160 cycles of the request path, against 256 cycles of merge for a 2 KiB unit.
- The ring receiver must learn which slots will not come, or its slot rule for output writes would wait for them. A skip notice on the ring or the same answers at the receiver would do it.
- Units that change: sequences decoder, ring sender, ring receiver, lane top and the top level's wiring. About 3,300 registers a lane.

Left out: queueing on the request path, the skip notice and its beats, and the bitmap's own latency inside the lane beyond the 32 beats. The model stops the run if a unit reads a window word that was never sent. We saw that check fail once, in a run outside the project with every inherited word dropped (``window word -38 of the unit at frame byte 16384 read but never sent``).

The best structure on six lanes
-------------------------------

The best six-lane structure is C16, with 7.949 on the workload and 7.999 on the long frame. C12 alone reaches 7.918 and 7.999 with the smallest RTL change of all rows, in the literals decoder's units and with no change to the ring, so it is the structure to build first. C16 adds 0.031 on the workload for a new path between lanes and some 3,300 registers a lane.

.. list-table::
   :header-rows: 1

   * - Row
     - Workload
     - Units that change
     - New storage in each lane
     - New wiring
   * - C10a
     - 7.891
     - ring sender
     - about 1,100 registers
     - none
   * - C11
     - 7.894
     - sequences decoder, ring sender
     - about 2,200 registers
     - 34-bit request path a hop
   * - C12
     - 7.918
     - table builder, Huffman stream engines, literals decoder
     - fewer than 40 registers
     - none
   * - C16
     - 7.949
     - as C12 and C11, ring receiver
     - about 3,300 registers
     - 34-bit request path a hop

Not checked
-----------

- None of the changes was synthesized or simulated at the top level. The builder simulation above only confirms the present fill.
- We did not model phase 2 of a lane's next unit overlapped with its current one. With C12 the merge no longer waits for phase 2 in frames 5 and 6, where the loss is.
- The gate correction changes no RTL but changes what C4 to C9 would give. Their rows are kept as run in record 15.
- Everything listed under Not modelled in run record 15 still applies.

Step C4 as built
----------------

Step C4 was built at commit 69464cd and ``make rate-profile`` measured 7.397 bytes a cycle on the workload and 7.439 on the long frame. The model's closest structure, P3h with overlapped executors and the ring input on the banks, gave 7.498 and 7.557, and its executor cycles were 10.2% high on the workload (453,772 against 411,802). The built RTL has rules that this structure does not have, so we added them to the model as options that are off by default, a row C4a that uses them, and the RTL figures as a third profile of the calibration gate.

.. list-table::
   :header-rows: 1

   * - Option
     - Unit
     - Rule in the RTL
   * - ``ExecOptions.tail_wait``
     - executor
     - The two words before the base, and the shared word when the base is inside a word, are read one a cycle ahead of match reads as each arrives, and the tail is loaded five cycles after the last read (read latency and load cycle). Until then a unit inside a word copies nothing, and a unit on a word boundary copies its first 16 bytes only in whole words and holds a match with an offset of 16 or less. A unit cannot end before its tail is loaded.
   * - ``ExecOptions.init_cycles`` = 1
     - executor
     - The INIT state is gone, so a unit with history enters RUN one cycle after its start, as one without history does.
   * - ``Structure.offsets_with_window``
     - ring sender, lane top
     - A unit sends its info and offsets once its literals are decoded and every record is resolved, and the older window follows them. An own word that was written before the sender reached it is read back at the history send rate, because the write port snoop takes only the word being written.
   * - ``Structure.resolve_holds_engine``
     - sequences decoder
     - The resolve pass sits between the decoding engine and the record queue. While the predecessor's offsets are missing the engine holds two records and stops, and it goes on at two cycles a record once they arrive.
   * - ``Costs.part_a_lag`` 2 + 3
     - executor, ring sender, ring receiver
     - A word of part A is readable at the next lane eight cycles after its copy cycle (write queue, write port, snoop register, sender queue, two port buffers, receiver write), three more than the lag and hop give. In C4 the next executor waits on these words one by one, so row C4a counts them in full. The hop and handoff stay as calibrated, because the offsets and the older window also use them.

The output-slot rule of the RTL (an output word waits until the window word of its own slot has arrived) was already in the model for every overlapped row.

Runs
^^^^

All figures are from the working tree over commit 69464cd with the model changes of this section. The RTL is the same as at 69464cd.

- ``make rate-calibration RATE_MODEL=build/rate_c4`` printed ``CALIBRATION PASS: 0 of 24 figures off by more than 2%``. The 16 figures of commits 04d50f3 and dea6b16 are the same as before to the last digit.
- ``make rate-model-bad RATE_MODEL=build/rate_c4`` printed ``CALIBRATION FAIL: 10 of 24 figures off by more than 2% (handoff 55 cycles too long)`` and succeeded. Four of the ten are on 69464cd (executor cycles 14.6% low on the workload, 19.5% low on the long frame).
- ``make rate-model RATE_MODEL=build/rate_c4m`` ran in 5 min 18 s on one core, and its structure table is the one below. Every row other than the new ones gave the same figures and losses as the model of commit 69464cd, which we ran on one core beside it.
- ``python3 -m pytest -q tests/test_model.py`` passed 103 tests.
- ``make rate-trace RATE_MODEL=build/rate_c4/trace`` traced both streams on the C4 RTL (BENCH PASS for each) for the comparison below.

Calibration on 69464cd:

.. list-table::
   :header-rows: 1

   * - Stream
     - Figure
     - RTL
     - Model
     - Error
   * - workload
     - rate
     - 7.397
     - 7.405
     - +0.11%
   * - workload
     - executor cycles
     - 411,802
     - 411,103
     - -0.17%
   * - workload
     - cycles between starts
     - 815.7
     - 815.2
     - -0.06%
   * - long frame
     - rate
     - 7.439
     - 7.468
     - +0.39%
   * - long frame
     - executor cycles
     - 547,341
     - 536,964
     - -1.90%
   * - long frame
     - cycles between starts
     - 1,065.8
     - 1,062.3
     - -0.33%

We also ran the gate's structure with some of the options off, from a script outside the project. With the tail rule and the offsets rule alone, the workload's executor cycles were 16.6% high (480,031), since each executor started as soon as the offsets came and then waited for the window. Holding the engine while the resolve pass waits delays the starts and brings the executor cycles to 3.5% low on the workload and 3.2% low on the long frame, and the read-back of late own words and the longer part A lag take out most of what remained (to -0.17% and -1.90%).

The long frame's executor cycles are the figure closest to the limit. In the lane trace the RTL's offsets reach the next lane 271 cycles before its executor starts, on the mean of units 20 to 118, and the model's only 104 cycles before, so more of the model's executors start on the offsets and not on their decoders (78 cycles after the decoders are free, against 35). In the RTL a unit's offsets reach the next lane 848 cycles after its literals are decoded, about when an engine that never stops would have decoded every record, while in the model they reach it 1,052 cycles after, behind an engine held up by the resolve pass. The model's hold is therefore stronger than the RTL's, and we did not trace why. The model's merge also ends a unit 808 cycles after its executor's done against 794 in the RTL. These per-unit means are from a listing of the model and the trace made by a script outside the project.

Where the executor waits
^^^^^^^^^^^^^^^^^^^^^^^^

The tail rule is now the largest cause of idle copy cycles.

.. list-table::
   :header-rows: 1

   * - Copy cycles without a byte, row C4a
     - Workload
     - Long frame
   * - all
     - 269,209
     - 396,199
   * - predecessor's tail not loaded
     - 216,774
     - 230,421
   * - window word not arrived
     - 50,843
     - 161,848
   * - no record
     - 606
     - 2,738

The RTL's profile sorts its idle cycles by the phase of the command in hand, so a tail wait shows there as literals or match words not ready (158,137 and 99,452 on the workload, 223,417 and 179,358 on the long frame). The totals are 271,191 and 407,271 idle cycles in the RTL.

Next steps on C4a
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Row
     - Change on C4a
     - Workload
     - Long frame
   * - C4a
     - step C4 as built
     - 7.405
     - 7.468
   * - C4a-P4
     - the merge takes the word it waits for at the executor's write port
     - 7.424
     - 7.468
   * - C4a-P4w
     - the merge takes every word of the head unit at the write port (the rule of row P4)
     - 7.626
     - 7.511
   * - C4a-P5
     - C4a-P4 with the byte-queue copy engine and 32 recent bytes
     - 7.605
     - 7.853
   * - C4a-C8
     - the lane released before its window is forwarded
     - 7.418
     - 7.466
   * - C4a-C9
     - C4a-C8 with the window forwarded cut through
     - 7.588
     - 7.484

The RTL measured P4 on C4 as 7.400 and 7.439 (tried at 69464cd and not kept). Row P4's rule lets the merge take every word at the write port, which on C4a gives 7.626 and overstates the gain by 0.2 on the workload. In C4 the merge runs about 800 cycles behind the executor, so nearly every word was written long before the merge asks for it and is read back from the ring, where it meets the executor's and the ring's bank cycles as before. The design plan's P4 takes a word at the write port only when it is the next one the merge gives. Row C4a-P4 models that (option ``snoop_next_only``) and gives +0.019 and 0, close to the RTL's +0.003 and 0.

On C4a the byte-queue copy engine (C4a-P5) is the largest single gain, 0.20 on the workload and 0.39 on the long frame. It has a third of the partial copy cycles (7,528 against 23,044 on the workload), and each unit's copy lies on the serial path from its predecessor's last words to its own. C8 gives almost nothing, and C9 gives 0.18 on the workload and 0.02 on the long frame, far less than C9 gave on row C4 (7.835 and 7.999), because each unit still waits for its predecessor's tail. A step that lets a unit copy past its first words before the tail arrives would attack the largest loss. The reload of the recent bytes at any byte count, tried at 69464cd and measured at 7.429 and 7.495, goes in that direction, and the model has no row for it.

Not modelled
^^^^^^^^^^^^

- The tail reads take no bank cycle, and ring writes never hold them back.
- The model counts the executor from start to done, including the flush, while the RTL's figure counts RUN cycles only (412,869 and 547,802 cycles from start to done in the same profile).
- The lane trace starts the sequences decoder 10 cycles after the receive, and the model keeps 20, because the P3 profile was calibrated with it.
- The hop and handoff of the offsets and of the older window were not counted again in the RTL.
- In C4a-P5 the tail rule keeps the present engine's 16 bytes and short matches of 16 or less, and in C4a-C9 the window is not held behind the offsets. Neither RTL exists, so both are assumptions.
- None of the next-step rows was built or simulated.
