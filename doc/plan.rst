Sitatunga-ZDEC design plan
==========================

Sitatunga-ZDEC is a Zstandard decompression engine for the log-ingest path of a SmartNIC, two per chip, on ASAP7 at 850 MHz. It takes seekable-format streams on a 128-bit AXI4-Stream input from the ingest DMA and gives the decoded bytes on a 128-bit AXI4-Stream output to the log parser. Data frames with a window of at most 8 KiB and no dictionary are decoded. Skippable frames (the seek table) and every other frame pass through unchanged. The design is a top level ``zdec`` with six copies of a hardened lane ``zdec_lane``, 78 SRAM macros and 581,281 placed cells (lane layout run 18, top layout run 19), about three times the 186,000 placed instances that the requirements estimated (see *Lane count*).

What is seen at the ports and registers of both levels is specified in *Interface of zdec*, and this plan does not repeat it.

Data flow
---------

Every unit of work goes to the lanes in ring order, lane 0 to lane 5 and back to lane 0. The lanes pass a frame's state to each other over a ring in the same order, and the merge reads them in the same order, so the output order follows the input order without reorder tags.

#. The frame-header parser reads the input stream. A decoded data frame is split into its blocks. A skippable frame, a data frame that is not decoded and the rest of a stream after an unrecognised magic number are cut into pass-through chunks of at most 8 KiB.
#. The dispatcher sends each block or chunk to the next lane in ring order over that lane's block port, with its frame number and flags for the first and the last unit of the frame. The parser keeps a record of every frame in flight (kind, content size, checksum) for the status stage.
#. A lane decodes its block against the frame's history. When the frame goes on, the lane sends the entropy state, its own output, its final repeat offsets and the older part of the window to the next lane over the 64-bit ring.
#. The merge reads one whole unit from each lane in turn. It takes a lane's words as they are written when that lane is at the head, and reads a finished unit back from the lane's history ring otherwise. It packs each frame's bytes across units into 16-byte output beats and 8-byte checker words, and holds a frame's last beat until the frame's last unit has arrived, so an empty last block still ends the packet.
#. The xxHash64 checker hashes each decoded frame at 8 bytes a cycle. The finalizer turns the four accumulators and the tail bytes into the digest while the checker starts on the next frame. The status stage compares the low 32 bits of the digest with the frame's checksum and writes the status entry.

A pass-through chunk goes from the lane's history ring to the merge and never uses the ring.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Units
     - Placed cells
   * - lane, hardened
     - ``zdec_lane``
     - six, ``u_lane_0`` to ``u_lane_5``
     - block writer, literal section decoder (Huffman weights, table builder, four-stream decoder), sequence section decoder (FSE table builder, three state machines), sequence executor, ring sender and receiver, output port, performance counters
     - 88,176 and 13 macros (layout run 18), estimated at 28,000
   * - top
     - ``zdec``
     - one
     - frame-header parser, dispatcher, merge, xxHash64 checker, finalizer, status stage, APB register file with status FIFO and counters, reset synchronizers
     - 52,225 of its own (layout run 19), estimated at 18,000

Every lane has the same RTL, netlist and layout. The lane count is a parameter of the top (6 or 8) and is derived below.

Lane phases
-----------

A lane holds one unit at a time and takes it through the phases below. Phase 1 of a unit can start while the lane before it in ring order is still executing, because a block's headers, literals and sequences need nothing from its predecessor but the entropy state, which is sent early.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - History ring holds
   * - 1 receive
     - the block writer writes the compressed block into the history ring
     - the compressed block
   * - 2 entropy
     - tables built from the block's own descriptions or from the entropy state message, literals decoded into the literal buffer, the sequence bitstream copied behind them, sequences decoded into the free space
     - the compressed block until phase 2 has read it
   * - 3 window
     - the window arrives over the ring in address order, oldest word first
     - the window
   * - 4 execute
     - the remaining sequences decoded and every sequence executed against the history, each output word written to the history ring, the merge and the ring
     - the window and the unit's output
   * - 5 drain
     - the merge reads the finished unit back, the ring sender finishes the tail
     - the window and the unit's output

Phase 4 starts once the predecessor's offsets and window description have arrived and the first sequence record is ready, and it stalls only where a rule below requires it. Phases 3 and 4 overlap, because the window, and the predecessor's own output last of all, can still be arriving while the predecessor executes. The sequences decoder resolves each record's offset in phase 2 (see *Rate steps*), so the offsets that a unit hands on are known before its executor ends. Huffman literals are decoded in phase 2, raw literals are copied and RLE literals keep their one byte. When the decoded literals and the sequence bitstream would not fit in 8 KiB together, the compressed literal section is moved to the literal buffer instead and decoded in phase 4, one stream at a time (the compressed block never exceeds 8 KiB). A raw or RLE block skips the table work but still forwards the entropy state it inherited.

Ring messages
-------------

A handoff is sent by every unit that is neither the last of its frame nor an abort unit. It consists of the messages below, in this order. The window that it carries is the last min(8 KiB, frame bytes so far) bytes of the frame, because only a compressed unit is given its frame's window size, as its block size limit. The window goes in address order, oldest word first, so the receiver's words still to come are always one range of slots, and the sender's own output comes last, as its executor writes it.

.. list-table::
   :header-rows: 1

   * - Message
     - Beat kinds
     - Sent when
     - Content
   * - entropy state
     - state head, state data
     - the sender's tables are known (for an inherited state, once it has arrived)
     - Huffman weights and the FSE table descriptions in use
   * - window description
     - info
     - every sequence of the unit is resolved and checked, and nothing can fail it any more
     - the history length, the first slot and the number of window words to follow
   * - offsets
     - offsets
     - behind the window description
     - the three repeat offsets after the unit's last sequence
   * - older window
     - tail
     - each word once it is in the sender's history ring
     - the inherited words that the unit's output leaves in the window, oldest first
   * - own output
     - tail
     - each word once written
     - the unit's output as aligned words
   * - kill
     - kill
     - the sender's block is corrupt or the sender was killed
     - none

A kill replaces whatever part of the handoff has not been sent, and never follows the offsets. A compressed unit sends its window description only once its literal streams, kept ones included, are decoded without error and its decoded size is known to be within its block size limit, which is at most 8,192 bytes. A unit that starts inside a word and ends 8,192 bytes later covers 1,025 words, and its last word takes the slot of its first, so its window starts at its own first word. A unit that is first in its frame takes no ring input. A message that the receiver does not expect at that point is a protocol error, which the testbench checks on every ring hop.

Every lane maps frame byte position p to history byte address p mod 8,192, so a tail word keeps its address from lane to lane. When a block ends inside a word, the receiving lane merges its first output bytes into that inherited word by one read-modify-write.

Buffer ownership
----------------

The rules below were checked on the protocol models (see *Protocol models*) and the design must follow them. Each names the failure that the model shows without it.

History ring:

- A unit owns its lane's history ring from phase 1 until the lane is released. The lane is released when the merge has taken the unit's last beat, the handoff has been sent through its last older word or its kill, and the lane's own ring input has ended the same way (a first unit has none). An earlier release loses the tail and the next lane waits forever.
- Window words are written only after phase 2 has read the last compressed word, because both occupy the same addresses. The entropy state is taken as soon as the unit has started, into buffers at the table builders. A compressed block stays in the ring until its tables are known, because its literals are decoded out of it, so an entropy state held back behind the window deadlocks.
- A raw or RLE unit keeps the entropy state that it forwards in its history ring, so its window words, and its executor unless the unit is last in its frame, wait until that state has been sent. These are the only places where a lane waits for its ring output, and they cannot deadlock, because the next lane takes an entropy state as soon as its unit has started.
- Execution starts only after the predecessor's offsets and window description have arrived (at once for a first unit). A frame's starting repeat offsets would otherwise be used.
- The predecessor's last words (the two or three words before and at the unit's base) arrive last. Until they are loaded into the executor's recent bytes, a unit that starts inside a word copies nothing, because its first word holds the predecessor's last bytes, and a unit on a word boundary copies its first 16 bytes only in whole words and holds a match of offset 16 or less there.
- A match whose source is an older window word that has not arrived stalls.
- An output word is written only after the window word that its address held (frame position minus 8,192) has arrived. Otherwise a late window word lands on newer output.
- A match whose source is the unit's own output reads it from the executor's write queue while it waits there, and from the history ring once it is written.
- The ring sender reads the tail from the history ring by a read pointer, its own output once written and older words once arrived. Ring input for the window never waits for ring output, so the window of a frame that spans all six lanes (seven or more 1 KiB blocks in an 8 KiB window) cannot deadlock the ring.

Literal buffer:

- Literals are written from address 0, the sequence bitstream directly behind them, and the sequence records into the free space behind the bitstream as a circular queue.
- A record slot becomes free when the executor has read the record, and the sequence decoder stalls while the queue is full.

Errors and truncation
---------------------

Errors never stop the ring, and every unit still gives the merge exactly one unit.

- A lane that finds its block corrupt ends its unit with ``out_error`` and sends a kill in place of the rest of its handoff. A lane that takes a kill drops the unit, passes the kill on unless its unit is the last of the frame, and ends with ``out_error``. A killed unit gives no data, because it cannot have started executing before its predecessor's offsets.
- After the first error flag of a frame, the merge discards all data of that frame's remaining units through its last one, whether or not a kill has reached their lanes, and the packet ends at the error.
- When tlast ends a stream inside a block, the unit in progress ends with an empty beat and is marked cut, and the merge drops its bytes. Unless that block is the last of its frame, one abort unit follows (one beat, no bytes, last flag set). When the stream ends between blocks, the abort unit is sent alone.
- An abort unit that is not first takes and drops its predecessor's whole handoff and sends none. Without this, the stale handoff blocks the sender or reaches the next frame.
- When the stream ends inside the content checksum, the frame's last unit has already gone out, so no abort unit is sent. The frame's record is marked truncated and the frame is reported with code 3. An abort unit here would wait for a handoff that never comes and give the merge a second end for the frame.

Memories and word layouts
-------------------------

Every memory is a ``fakeram_256x64`` or a ``fakeram7_256x32`` behind the wrappers ``zdec_ram_256x64`` and ``zdec_ram_256x32``. The technology set-up removes ``fakeram_256x128`` from the memory set, so no netlist can reach it. The macros have no write mask. Every writer assembles whole aligned words and writes each word once, and a partial word at a unit boundary is merged by one read-modify-write.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Address
     - Word
   * - history ring, 8 KiB
     - 4 x 256x64
     - byte address a[12:0], bank a[4:3], row a[12:5]
     - 8 bytes, byte 0 in bits 7:0
   * - literal buffer, 8 KiB
     - 4 x 256x64
     - as the history ring
     - literals, bitstream or sequence records
   * - Huffman table, 2,048 x 16 bit
     - 2 x 256x64
     - entry e[10:0], macro e[10], row e[9:2], entry e[1:0]
     - four entries
   * - literal-length table
     - 1 x 256x64
     - state s[8:0], row s[8:1], entry s[0]
     - two 32-bit entries
   * - match-length table
     - 1 x 256x64
     - as the literal-length table
     - two 32-bit entries
   * - offset table
     - 1 x 256x32
     - state s[7:0]
     - one 32-bit entry

An unaligned 8-byte read of the history ring or literal buffer takes two adjacent banks in one cycle. Read data comes one cycle after the address, and bank and entry select follow the macro output in that same cycle. Two requests for one bank in one cycle are served one after the other in a fixed order, so no output depends on which came first. The order for the history ring is block writer, phase 2 reads, ring receiver, executor writes, executor reads, ring sender and merge reads. The project's simulation models of both macro shapes overwrite the addressed word on a write, and every simulation and sign-off run names them.

Loop budgets
------------

Timing is closed at the SS corner (0.63 V, 100 C) with 30 ps setup uncertainty and a 5% OCV derate on the data path. The SRAM views are typical-only, so we add 10% to their figures, which gives a clock-to-output of 240 ps (218 ps in the view) and an input setup of 55 ps (50 ps). The flip-flop figures are from the kit's SS library with a light load, clock-to-output 69 ps and setup 31 ps (RVT). A chain of NAND2 gates at fanout 3 took 35 ps a stage in RVT and 27 ps in LVT without wires. We plan with 60 ps for a level of simple logic once wires, fanout and complex cells are counted, which is an estimate until the first placement.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget for logic
     - Levels at 60 ps
   * - flip-flop to flip-flop
     - (1,176 - 30 - 31) / 1.05 - 69 = 993 ps
     - 16
   * - flip-flop to macro input
     - (1,176 - 30 - 55) / 1.05 - 69 = 970 ps
     - 16
   * - macro output to flip-flop
     - (1,176 - 30 - 31) / 1.05 - 240 = 822 ps
     - 13

Three loops cannot be pipelined away, and each gets a fixed number of cycles.

- Huffman lookup, two cycles. Cycle 1 selects the table-log bits below the bit pointer (at most 11) and drives the table address, a flip-flop-to-macro path. Cycle 2 selects the macro and the entry from the macro output and moves the bit pointer by the code length, a macro-to-flip-flop path within 822 ps. One stream gives a symbol every two cycles, so two engines take alternate cycles and the table gives one lookup a cycle.
- FSE state update, two cycles for the three states together. Cycle 1 takes each state's bits from the window register and drives the table addresses. Cycle 2 selects the entries from the macro outputs and forms the field positions of the next step, again within 822 ps. One sequence is decoded every two cycles. The executor queues up to seven decoded sequences ahead of the one it executes, so the sequence decoder runs on during a match of up to 14 output words.
- xxHash64 accumulator update, four cycles. PRIME64_1 has 22 non-zero digits in canonical signed-digit form against 36 ones in binary, so the multiply is a carry-save tree of 23 rows (the negative digits add one constant row) truncated to 64 bits. The update needs a 64-bit add (about 8 levels), the rotate (wiring), seven levels of 3:2 compressors (about 14 levels) and a final 64-bit add (about 8 levels), about 30 levels against 4 x 16 available. The four accumulators take the pipeline in turn, one 8-byte lane a cycle, and the multiply of the input by PRIME64_2 is pipelined ahead of the loop. The cycle split is given in the top-level section. The recoding follows G. Jovanovic Dolecek and F. J. Trejo Torres, "Compensated CIC-Cosine Decimation Filter", ECTI Transactions on Computer and Information Technology, vol. 4, no. 1, 2010, section 2.

Throughput budget
-----------------

The checker sets the sustained rate at 8 bytes a cycle (6.8 GB/s at 850 MHz), and the goal is 7.9 bytes a cycle at the checker. All cycle counts in this section are estimates for an 8 KiB block of log data at about 5:1, with 1.5 KiB of literals and 500 sequences.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Basis
   * - 1 receive
     - 200
     - about 1,640 compressed bytes at 8 bytes a beat
   * - 2 entropy
     - 1,800
     - 1,536 Huffman lookups at one a cycle, table building, sequence decoding started
   * - 4 execute
     - 1,100
     - 1,024 output words and bank-conflict stalls
   * - 5 drain
     - up to 1,024
     - the merge reads the unit back while it serves other lanes
   * - one unit
     - about 4,100
     - 2.0 bytes a cycle for each lane

Independent frames therefore give about 12 bytes a cycle on six lanes, 1.5 times the goal.

The sustained rate (``bench_checker_bytes_per_cycle``) is measured on the ``workload`` case of the top-level testbench, and the figure depends on its mix. The case is one seekable stream of 12 frames and the seek table, 1,052,594 bytes of generated log text written by libzstd at level 5 with an 8 KiB window and compressed to 184,713 bytes (5.7:1). In stream order the frames hold these blocks:

- 1, 32, 8, 4, 20 and 3 blocks of 8 KiB (frames 1, 2, 4, 8, 10 and 12),
- 10 blocks of 2 KiB (frame 6),
- 16, 32 and 5 blocks of 1 to 8 KiB (frames 3, 7 and 11), 24 blocks of 4 to 8 KiB (frame 5) and 12 blocks of 6 to 8 KiB (frame 9), with sizes drawn evenly from each range.

All 167 of these blocks are compressed, and six frames end with an empty raw block. Frames 3, 7 and 11 have no checksum, and the other nine have one that matches. Frames 2, 5, 8 and 11 have no content size. The input is offered with no idle cycles, and the output is always ready.

A long frame is a chain, because every block reaches into the last bytes of its predecessor, so its rate is that of one executor. The executor must form a full output word nearly every cycle, the entropy state must never wait for phase 4, and each lane sends its own output to the next one as it writes it. Phase 4 plus the handoff must stay within 8,192 / 7.9 = 1,037 cycles for every 8 KiB block, which leaves 13 cycles beyond the 1,024 output words. The long-frame rate is reported as measured.

The ring is the other limit on long frames. Every hop carries the whole window once for every block, 1,024 beats for an 8 KiB window, and one hop is used by every sixth block of the frame. A frame of s-byte blocks in an 8 KiB window therefore runs at no more than 6 x 8 x s / 8,192 bytes a cycle. That is 48 bytes a cycle for 8 KiB blocks, but 6 bytes a cycle for 1 KiB blocks, and the ring falls below 7.9 bytes a cycle for blocks under 1,348 bytes. For 8 KiB blocks, the tail of one block takes the ring as long as the checker takes the block, which leaves no room for a second pass over the tail.

Rate steps
----------

Release 1.0 reaches 6.414 bytes a cycle on the sustained workload and 7.057 on the long frame, against the goal of 7.9. The rate model of the executor chain (run records 15 and 17) names what holds it back, and release 1.1 changes the engine in the steps below, each landed with the top-level testbench passing at both levels. The fixed parts stay as they are: six lanes, one 64-bit ring link between neighbours, one 8-byte checker, the macros and their read latencies, and 850 MHz. The figures are the model's, workload first.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Units
     - Model
   * - P1
     - the output port reads a unit that starts off the word grid at one word a cycle
     - ``zdec_lane_output``
     - 6.763 / 7.065
   * - P2
     - match reads are held off the bank of the write that takes the port in the next cycle
     - ``zdec_exec``
     - 6.871 / 7.275
   * - P3
     - the sequences decoder starts beside the literals decoder
     - ``zdec_lit_decoder``, ``zdec_seq_decoder``, ``zdec_lane``
     - 7.253 / 7.296
   * - P3h
     - the Huffman table holds the 2^L entries of its code (L the longest code) instead of 2,048, so the builder fills it in a quarter of the time or less
     - ``zdec_huf_table_builder``, ``zdec_huf_stream``, ``zdec_lit_decoder``
     - 7.432 / 7.296
   * - P4
     - the merge takes the head unit at the executor's write port
     - ``zdec_lane_output``, ``zdec_lane``
     - 7.358 / 7.312
   * - P5
     - a byte-queue copy engine and 32 recent bytes
     - ``zdec_exec``, ``zdec_exec_stream``
     - 7.559 / 7.639
   * - C4
     - repeat offsets resolved in phase 2 and executors overlapped along a chain
     - sequences decoder, executor, ring sender and receiver
     - 7.638 / 7.999
   * - C8
     - the lane released before its window is forwarded
     - ring sender, block writer, lane top
     - 7.680 / 7.999
   * - C9
     - the window forwarded cut through
     - ring sender and receiver, lane top
     - 7.835 / 7.999

Steps P1 to P5 change no message between lanes. P3 starts the sequences decoder once the literals header is checked, except for a block whose literal streams are kept (see *Deferred literals*), whose literal buffer layout is known only when the literals decoder is done. In P4 the output port takes a word at the write port only when that word is the next one it gives, compared by address in that cycle, and reads back from the history ring otherwise. When the write queue grows to 12 words (C4), the register copy of recent output words grows to 13, so that every unwritten output word (12 in the write queue and one at the port) is found there.

C4 and C9 change the ring protocol. The rules below take in the findings S1 to S19 of the review of this section (see *Design review*). Where they differ from the release 1.0 rules in sections Buffer ownership and Ring messages and in the lane's Unit sequence, these rules hold once C4 and C9 are built.

Resolve pass (C4):

- The sequences decoder resolves each record's repeat offset as it decodes it, once the predecessor's final offsets have arrived (at once for a first unit), and the executor starts on the first resolved record. The record queue therefore never has to hold a whole block.
- Every check that the executor makes on a sequence (offset 0 or above the window size, an offset above ``h`` plus the output before it, a unit above 8,192 bytes, literals that run out) is made in the resolve pass.
- The unit's own final offsets and its info beat are sent when the last record is resolved and checked, behind the entropy state. A unit with kept literal streams sends them only once every literal word is ready without ``lit_error``. A kill therefore never follows the offsets.
- A unit error cancels the sequences decoder as it does the literals decoder, so a unit whose predecessor was killed before its offsets ends.

Overlapped executors (C4):

- A unit's executor runs while its predecessor's executor may still be running.
- A window word is taken as arrived or dropped in a map of 1,024 bits a unit, cleared when the unit starts. Both executor waits test the map.
- An output word is written only after the window word of its own slot has arrived or been dropped. A match whose source lies in the window waits, word by word, for the words it reads, including the predecessor's output that is not yet formed.
- The word that a unit shares with its predecessor (a boundary inside a word) is merged only after the predecessor's last word has arrived, and the register of recent bytes is loaded from it then. An inherited word is dropped only when the unit's output covers all eight of its bytes.
- Every unit gives the merge exactly one end beat, whatever reaches its ring input after that beat.

C4 as built (commit 69464cd) differs from these rules in three places, each because the window still arrives in address order until C9:

- No arrival map is kept. The words still to arrive are one range of slots (``pending_slot`` and ``pending_words`` of the ring receiver), and both executor waits and the write queue test that range.
- The predecessor's last words arrive last, so the recent bytes are loaded from them late, under the rule in *Buffer ownership*. A unit that starts inside a word therefore gains nothing from the overlap.
- The write queue keeps six places and the register copy of recent output words keeps eight. The byte-queue copy engine and the longer queues of C3 are not built.

The locked testbench gives 7.397 bytes a cycle on the workload and 7.439 on the long frame for this step, and the rate model 7.498 and 7.557 for the same structure without the tail rule. The output port taking the head unit's words at the write port (P4) was tried on top of it and gave 7.400 and 7.439, so it was not kept.

Lane release before the forward (C8):

- The lane is released when the merge has taken the unit's last beat, the unit's entropy state, offsets and info beat have been sent, and its own ring input has ended. Only the forward of the older window may go on after the release.
- Every write of the next unit into the history ring (block writer and the stored entropy state of a raw or RLE unit) waits until the old forward has read that slot. The next unit's executor waits for the end of the old forward.
- The lane clock gate stays open while the ring sender has any part of a handoff left.

Cut-through forwarding (C9):

- Each link carries one beat a cycle. A lane forwards its own output words as they are written and inherited words as they arrive. Words that the successor's next output needs (the oldest window words, while its executor waits on them) go first, then its own words. The forward starts when the next lane has its block, and the entropy state, offsets, info beat and kill are never held behind a window word.
- An inherited word is dropped once its slot has been written again, or the decoded length shows that it will be, with all eight bytes covered. It is forwarded only once the sender's output length is known, so that no word that the sender's output will overwrite reaches the receiver.
- A raw or RLE receiver holds back window words on the addresses of the entropy state that it keeps in its history ring until it has sent that state on.
- Each lane gives the lane before it two counts beside the ring: the words of its compressed block that phase 2 has read (with ``hist_free``), and the read pointer of its old forward. A word on an address that the receiver cannot take yet is not sent. The sender keeps a list of such slots, whose words stay in its history ring, and sends them when the counts allow.
- A kill empties the sender's list of skipped slots. An abort, killed or corrupt unit takes every word at once and drops it.
- Kills, abort units, truncation and the first unit of a frame keep their other rules from sections Ring messages and Errors and truncation.

These rules are checked on the protocol models before the RTL of C4, C8 and C9 is written. Sections Buffer ownership and Ring messages and the lane sections are rewritten for them in the same change as that RTL.

Lane count
----------

Six lanes are planned. Throughput needs four (4 x 2.0 bytes a cycle), and six leave room for blocks that spend longer in phase 2. The requirement allows eight if synthesis allows. The choice is made on placed instances, not synthesized cells, and six is kept unless eight comes nearer 186,000 placed instances. With T placed instances of the top and L of a lane, eight is nearer only when 7L + T < 186,000. Seven lanes are never used (91 macros, no floorplan slot, 32 scan chains). Eight lanes would need 104 macros, a 4 x 2 lane array, its own ring order and 36 scan chains, so that change goes through review first.

We count placed instances as sign-off does, the standard cells of the final layout without taps, fill and decaps. The sign-off of commit f893b0b gives these counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Estimate
     - Placed over estimate
   * - lane (layout run 18)
     - 78,763 (15,315 registers)
     - 88,176, with 3,375 taps and 13 macros besides
     - 28,000
     - 3.1
   * - top, own logic (layout run 19)
     - 37,438 (9,572 registers)
     - 52,225, with 16,773 taps besides
     - 18,000
     - 2.9
   * - six lanes and the top
     - 510,016
     - 581,281, with 78 macros besides
     - 186,000
     - 3.1

With L = 88,176 and T = 52,225, 7L + T is 669,457, so six lanes stay nearer the estimate and six are kept. Eight would give about 757,600 placed cells with the same top.

The requirements' counts are estimates made before any RTL. The lane's synthesis alone is 2.8 times its estimate, because the two decoders hold most of it: at the first synthesis (layout run 01) the literal decoder took about 31,000 cells (the 256-entry weight buffer and two stream engines with 128-to-1 selections) and the sequence decoder about 18,000 (three table builders that each hold their normalized counts). Layout then adds 12% in the lane and 39% at the top, mostly hold buffers (4,468 in the lane of layout run 18 and 7,169 at the top of layout run 19) and the buffers of slew and timing repair. The design is neither padded nor cut to meet the estimate. Every unit is built at full size from the RTL, no logic was added to reach a size, and the lane's cell limit for sign-off was set from its full synthesis.

Floorplan
---------

A lane is 204.23 x 204.39 um at 54.1% utilization with its macros counted (layout run 18), nearly square because its cells outgrow the memory columns. Every macro sits at the lane edge: the history ring in the west column mirrored so that its pins face east, the literal buffer in the east column unmirrored, the Huffman and length tables in a north band and the offset table beside the sequence decoder. Every pin face has an escape gap sized so that its signals take at most half of the M3 and M5 tracks. All lane signal pins are on the south edge.

The top is a 4:3 rectangle of 659.88 x 495.45 um (layout run 19), with six lanes in two rows of three and 10 um channels. A south strip of 69.5 um, at least 40 um and the rest from the stretch to 4:3, holds the parser and dispatcher in the west and the merge and checker in the east, under their buses, and the APB block and the synchronizers sit in the west margin. The south row holds ``u_lane_0`` to ``u_lane_2`` from west to east in R0. The north row holds ``u_lane_3`` to ``u_lane_5`` from east to west, mirrored in Y, so every ring hop joins neighbours. Both outlines are derived from the netlist in the floorplan section below.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - everything but the APB registers
   * - ``pclk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - APB register file and its side of the synchronizers

In shift mode both clocks run at 10 ns.

- Each reset (``rst_n`` for the core, ``apb_presetn`` for APB) is taken into its own domain by a synchronizer that both asserts and releases on that domain's clock. Every flip-flop behind it resets synchronously, so every flip-flop is a scan flop. ``scan_mode`` bypasses the reset synchronizers in test.
- The port gates (``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``) are driven from the same synchronized reset register as the logic behind them. A port therefore closes in the cycle in which its logic enters reset, and every handshake to a running neighbour changes only on a register of its own clock. After a core reset, ``s_axis_tready`` opens only once the status FIFO's ``clk`` side has left reset as well.
- Each reset is also synchronized into the other domain. The status FIFO, the counter snapshot and the control handshake clear both sides when either reset is asserted. In a core reset the FIFO's ``clk`` side is held first, its ``pclk`` side is reset next and its ``clk`` side last.
- Every lane registers the top's synchronized core reset once more, from one top register, so all lanes enter and leave reset in the same cycle and no ring handshake has one side in reset. A lane holds ``blk_ready`` low while it is in reset.

What each reset alone does at the ports is specified in *Interface of zdec*, section Resets.

Scan and clock gating
---------------------

The design has full scan in two modes, ``func`` and ``shift``. Chains are stitched by location within a level and within a clock domain, four in every lane and four of the top's own, 28 in all. Lane n uses ``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]``, and the top uses bits 27 to 24.

Clocks are gated by the kit's integrated clock-gate cell behind ``zdec_clock_gate``, with ``scan_en`` as test enable. Every lane unit has one gate, and the whole lane has one more that closes while the lane is idle. The block port and ring input registers are not gated, so a beat offered to an idle lane is taken while its gate opens.

Power grid and IR drop
----------------------

Lanes route signals on M1 to M5 and carry their supply pins on M5, over M1 and M2 rails and straps up to M5. The top routes signals up to M7 and carries power on M8 and M9.

The static IR-drop limit of 3% per rail is shared between the levels, because a lane's drop adds to the drop in the top's grid above it: 1.0% in a lane and 2.0% at the top.

The specification's macro power, 1.6 mW for each 256x64 and 0.9 mW for each 256x32, gives 12 x 1.6 + 0.9 = 20.1 mW for a lane before any logic is counted. Sign-off measures the power at TT with the activity of the sustained workload. In the sign-off of commit f893b0b a lane takes 58.3 mW (layout run 18), 45.8 mW of it in its memories, which is 1.40 W/mm2 over the lane outline. The top takes 368.0 mW (layout run 19), that is six lanes at 58.35 mW and 17.9 mW of its own logic, or 1.13 W/mm2 over the top outline.

Sign-off feeds the top where the chip's bumps land, 16 um pads with each rail on a 50 um pitch and the VSS pads staggered by 25 um from the VDD pads. Over the top outline of layout run 19 that is 130 pads a rail, and no point of the top is more than about 35 um from a pad of each rail. The feed is not one point. Every M9 strap of a pad's rail that lies under the pad is fed at nine points along it, 3,240 points a rail. A single point feed read 2.7% at 1.6 W/mm2 on this kit, which scaled to the top's 2.0% share allows about 1.2 W/mm2, and the measured 1.13 W/mm2 lies below that.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - lane (layout run 18)
     - 1.0%
     - 0.28% (1.99 mV)
     - 0.26% (1.79 mV)
   * - top (layout run 19)
     - 2.0%
     - 1.81% (12.7 mV, in ``u_lane_3``)
     - 1.63% (11.4 mV, in ``u_lane_2``)

These are the static drops of the sign-off of commit f893b0b, the lane's with ideal supplies at its M5 pins and the top's with ideal supplies at the feed points. Together they stay within 2.1% of the 3% budget. The memories' power comes from their typical-only views and the specification's figures, so the power and IR-drop figures of both levels are estimates.

As built, the top's grid has 1.6 um straps on M8 and M9 that alternate VSS and VDD at 1.0 um spacing, the kit's least for long edges on those layers, and stacked vias from M8 down to the lanes' M5 strap pins and to the top's own M5 straps. Sign-off takes each lane's current in at the middle of each of its M5 strap pins, and the 0.12 um M5 strap between that point and the nearest via stack carried most of the drop (layout runs 12 and 13). So the M8 straps straddle the pin middles of both lane rows, VSS below and VDD above, 0.5 um from the middle on each side, and the M8 pitch is derived from the distance between the two rows (41 pairs of 5.229 um between the pin middles at 172.66 and 387.04 um in layout run 19). The grid script fails if a row's pin middle does not lie between the two rails' straps at that distance.

Units
-----

.. include:: plan/literals.rst

.. include:: plan/sequences.rst

.. include:: plan/lane.rst

.. include:: plan/top.rst

.. include:: plan/floorplan.rst
