Lane top, executor and ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane top (``zdec_lane``) takes one unit at a time from its block port, has it decoded by the literals and sequences section decoders, executes the sequences against the frame's history and returns the unit's bytes on its output port. When the unit's frame goes on, it hands the entropy state, the window and the repeat offsets to the next lane over the ring. Besides the two decoders it is built from these modules:

- ``zdec_lane_port_buffer`` puts a register on both sides of every lane port (two entries, ``ready`` from a register),
- ``zdec_lane_block_writer`` stores the beats of a unit as whole words,
- ``zdec_lane_arbiter`` shares the four banks of the history ring and of the literal buffer among their clients,
- ``zdec_exec`` and ``zdec_exec_stream`` execute the sequences,
- ``zdec_ring_receiver`` and ``zdec_ring_sender`` take and give the handoff,
- ``zdec_lane_output`` reads the unit back from the history ring and returns it to the merge.

History addressing
^^^^^^^^^^^^^^^^^^

Every lane keeps frame byte position ``p`` at history byte address ``p mod 8192``, so a window word has the same address in every lane and is sent without realignment. A unit's output starts at its base ``b`` (the frame position of its first byte, modulo 8,192), and the lane knows ``h``, the number of valid history bytes before ``b`` (at most 8,192). A first unit has ``b = 0`` and ``h = 0``. For the next unit of the frame, ``b' = (b + n) mod 8192`` and ``h' = min(8192, h + n)``, where ``n`` is the unit's size. While ``h < 8192``, ``b = h``.

Word ``floor(b / 8)`` is shared by the last inherited bytes and the first output bytes. The executor reads it before it starts and writes it back with its own bytes above ``b mod 8``. The last output word is merged the same way, by one read-modify-write of the word that holds the oldest window bytes above it.

Unit sequence
^^^^^^^^^^^^^

A unit is received, worked on and closed. The lane takes the next unit only when the merge has taken the last beat, the sender has sent its whole handoff or a kill, the receiver has taken its whole handoff or a kill, and the decoders and the executor are idle.

.. list-table::
   :header-rows: 1

   * - Unit kind
     - Phase 1 (block writer)
     - Work after phase 1
     - Output
   * - compressed block
     - block content into the history ring from byte 0
     - literals decoder, then sequences decoder, then the executor
     - the executor's words from ``b``
   * - raw block
     - block content into the literal buffer from byte 0
     - the executor copies one literal run of the block size
     - the executor's words from ``b``
   * - RLE block
     - the one byte is kept in a register
     - the executor repeats the byte ``blk_size`` times
     - the executor's words from ``b``
   * - pass-through chunk
     - chunk into the history ring from byte 0
     - none
     - the chunk, cut through while it is written
   * - abort
     - nothing
     - the predecessor's handoff is taken and dropped
     - one beat, no bytes, ``out_error``

The literals decoder starts when phase 1 ends. The sequences decoder starts when the literals decoder is done without error, with ``lit_base`` at ``lit_size`` rounded up to 8 (0 for RLE literals), or at ``lit_seq_base`` when the literals decoder has kept the streams of an oversized block (``lit_deferred``). The executor starts when, in addition, both decoders have released the history ring (``hist_free`` or ``done``) and, for a unit that is not first, the offsets and info messages have arrived. A raw or RLE unit starts the executor once those messages are in and, unless it is the last unit of its frame, once it has sent on the entropy state that it keeps in its history ring. A first unit starts it at once.

Any error ends the unit as an error unit: an abort unit, a kill, ``lit_error``, ``lit_oversized``, ``seq_error``, ``seq_oversized`` or an executor check. The output port then ends the unit with a beat of no bytes and ``out_error``, after any beats it has already given. The executor and the sequence stream are drained, and the decoders run to ``done``. With ``lit_deferred`` set, ``lit_error`` can also come after ``done``, and the unit error is given to the literals decoder as ``cancel``, which stops its decoding of kept streams.

Ring messages
^^^^^^^^^^^^^

A unit that is neither the last of its frame nor a pass-through or abort unit sends a handoff. Its beats are listed below. A kill can take the place of any part that has not been sent yet, and nothing follows it.

.. list-table::
   :header-rows: 1

   * - ``ring_*_kind``
     - Beat
     - Data
   * - 0
     - Huffman header
     - bit 0 Huffman table valid, bits 9:1 number of weights
   * - 1
     - state data
     - after the Huffman header, ``ceil(weights / 16)`` beats of 16 weights (weight ``i`` of the beat in bits ``4i+3:4i``), none for an invalid table. After the FSE header, 16 beats of four 16-bit entries for each valid description, in the layout of the sequences decoder
   * - 7
     - FSE header
     - bits 2:0 FSE descriptions valid (literal length, offset, match length)
   * - 2
     - tail start
     - bits 9:0 history word address of the first tail beat, ``floor(b / 8)`` (late order only)
   * - 3
     - tail word
     - one history word
   * - 4
     - offsets
     - repeat offsets 1, 2 and 3 in bits 13:0, 29:16 and 45:32
   * - 5
     - info
     - next base, history count and remaining tail (below)
   * - 6
     - kill
     - none

The info beat holds ``b'`` in bits 12:0, ``h'`` in bits 26:13, the first word address of the tail words that follow it in bits 36:27, the number of those words in bits 47:37 and the order in bit 63 (1 for the early order below).

The entropy state goes first, because the next unit may need it in phase 2. Its Huffman part is sent as soon as the literals decoder says its state is ready, and its FSE part when the sequences decoder does. The sequences decoder only starts once the literals are decoded, so a single message would make every treeless block wait for the whole literal decoding of its predecessor.

The window follows in two parts. Part A is the sender's own output, from word ``floor(b / 8)`` up to the last output word. Part B is the inherited history that the output does not overwrite. It has ``1024 - |A|`` words from the word after part A when ``h + n >= 8192``, and ``floor(b / 8)`` words from address 0 otherwise. Every tail word goes to the same address in the receiver. The parts go in one of two orders.

- Early order, used when the sender knows ``b``, ``h`` and its output size ``n`` after its entropy state and before its executor has started, or in the cycle it starts: info beat, part B in address order, part A, offsets. The size comes from the sequences decoder, which sums the match lengths of all records (``n = lit_size`` plus that sum), and a raw or RLE unit knows it at once. The info beat then counts the words of both parts, which arrive as one range of addresses, and the next lane has the whole window when the offsets let its executor start.
- Late order, used otherwise: tail start, part A, offsets, info beat, part B from its newest word down to its oldest. Part A is cut through as the executor writes it, and part B streams while the next executor already runs.

In both orders part A is taken from the executor's write port when the sender has caught up with it, and read back from the history ring otherwise. A sender that was held up by the next lane catches up by reading at up to one word a cycle.

The receiver takes beats under these rules.

- Nothing is taken before the unit's phase 1 has ended. A first unit and a pass-through unit take nothing.
- State data of a compressed unit goes to the decoders' import ports, one weight or one entry a cycle, Huffman weights after the literals decoder has started and FSE entries after the sequences decoder has started. The import is closed with ``huf_imp_done`` and ``fse_imp_done``. A first or killed unit closes both imports with no valid description, so a decoder never waits for one.
- A raw or RLE unit that is not last keeps both headers and the state data in history words 0 and up, in the order received, and sends them on from there as they arrive. It takes no tail word until it has sent them, because the tail uses the same words.
- A compressed unit takes a tail word at once when its address is at or above the words of its own compressed block, and any other tail word only when both decoders have released the history ring.
- In the late order a part B word whose address the executor has already claimed for its own output (handed to its write port) is dropped, because newer output is there or on its way. The receiver comes before the executor's writes at the banks, so a word that is taken before the executor claims its address is still written first.
- An abort, killed or corrupt unit takes and drops everything up to the end of the handoff.

A raw or RLE unit waits for the next lane to take its unit before it takes its own window. The ring therefore needs at least three lanes. With two, the lane that sends the window would itself have to take the state first, and both would wait.

Executor
^^^^^^^^

The executor forms the unit's output in a 16-byte staging register and writes one whole word a cycle at best. It is a pipeline of five parts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - front end A
     - takes a sequence record and classifies its offset value: a literal offset (value minus 3) or repeat 1 to 3, shifted by one when the literal length is 0, where repeat 4 stands for repeat 1 minus 1
   * - front end B
     - resolves the offset from the repeat offsets and updates them, and advances the output position and the literal count
   * - front end C
     - checks the sequence and queues a copy command (eight entries), and a read command for a match whose offset is above 16
   * - readers
     - the literal reader streams the literal words from word 0 into a queue of four words, and the match reader reads the source words of each queued match once, two a cycle, into a queue of twelve words
   * - copy engine
     - copies up to 8 bytes a cycle into the staging register and queues each completed word for the history ring (six entries)

A sequence is corrupt, and the unit with it, when its offset is 0 or above the frame's window size, when it reaches before the frame start (offset above ``h`` plus the output before the match), when the unit grows beyond 8,192 bytes, or when the literals run out. A compressed unit carries its frame's window size (at most 8,192) on ``blk_size`` as its block size limit, and the lane also compares the unit's decoded size with it.

A copy cycle takes its bytes from the phase in progress and, when that phase ends inside the cycle, from the next one as well. A literal run can be followed by its own match when the match is read from the ring. A match can be followed by the literals of the next command, or by the next command's match when that command has no literals, its match is read from the ring and it goes on past the cycle. The match queue shows the bytes of that next match behind the one that ends. A literal run takes the literal stream or the RLE byte. A match with an offset ``o`` of 1 to 16 takes its bytes from a register of the last 16 output bytes, byte ``i`` of the cycle being recent byte ``16 - o + (i mod o)``, so a short repeat gives 8 bytes a cycle. Such a match always starts a cycle of its own, because its pattern may include the literals just before it. A longer match takes the match stream.

The match reader has two history ring ports. The second port reads the word after the first one, or the first word of the next match when the first port reads the last word of a match and the next match has two words or more in another bank. The grants can come in either order, so every word carries one of eight tags and the words enter the match stream in tag order. A source word among the last eight output words is taken from a register copy of them instead of the ring. At most seven output words are unwritten (six in the write queue and one at the write port), so older output words are in the ring, and a match never waits for its own output to be written, only for it to be formed.

Two waits keep the history consistent while the window is still arriving. A read of an inherited word waits until that word has arrived, and a read of an output word waits until it has been formed. Output words are not held back for the window. Instead the receiver drops a late window word whose address the executor has claimed, as described under Ring messages. The tail words still to come form one range of addresses, given by the receiver as its first address and the number of words left.

Deferred literals
^^^^^^^^^^^^^^^^^

An oversized compressed block (review finding R6) has its literals decoded in phase 4. The literals decoder keeps the block's Huffman streams in the literal buffer and writes the literals into a circular region of ``R`` words above them, whose size is derived under Oversized blocks in Literals section decoder. The executor then takes literal word ``i`` from word ``lit_region_base + (i & lit_region_mask)``. For every other unit the lane gives it a base of 0, a mask of 1,023 and 1,024 words ready, so its reads are as before. Three waits keep the two sides apart.

- The executor's literal reader waits until ``i < lit_words_ready``, the lowest literal word that the decoder has not yet written.
- The decoder writes word ``i`` only when ``i < lit_words_taken + R``, where ``lit_words_taken`` counts the executor's literal reads that have returned. A word held back waits in its stream engine, so the engine on the lower stream goes on.
- The decoder's reads of the kept streams wait behind its own writes on its literal buffer port.

The executor needs nothing from the decoder but literals, which come in order, so the region cannot deadlock even at one word. A block whose kept streams and bitstream leave no room for the region (only possible above 8,144 bytes) is still reported with ``lit_oversized``. Since the literals decoder keeps every Huffman section whose sequences would not fit above its literals, ``seq_oversized`` is raised by a valid block only when its literals are raw, which needs a block of at least 8,153 bytes.

Arbitration
^^^^^^^^^^^

Each bank serves one request a cycle. Requests for one bank are granted in the fixed order below, and a client holds its request until it is granted. The executor's reads come before its writes, because a read that waits stalls the copy at once while the write queue can absorb a few cycles. While a write waits at its port with two or more words in the write queue, the match reader issues no read to the bank of that write, so that the write gets its bank in the next cycle. The ring sender comes before the output port because the next lane of a long frame waits for the tail, while a unit that the merge has not yet reached can wait.

.. list-table::
   :header-rows: 1

   * - Order
     - History ring
     - Literal buffer
   * - 1
     - block writer
     - block writer
   * - 2
     - literals decoder
     - literals decoder, also its reads of kept streams in phase 4
   * - 3
     - sequences decoder
     - sequences decoder
   * - 4
     - ring receiver
     - executor literal reads
   * - 5
     - executor reads, first port
     -
   * - 6
     - executor reads, second port
     -
   * - 7
     - executor writes
     -
   * - 8
     - ring sender
     -
   * - 9
     - output port
     -

Clocks and reset
^^^^^^^^^^^^^^^^

The synchronized core reset is registered once more in the lane, and every register that needs one resets synchronously from it. The port buffers of the block port and the ring input run on ``clk``. Everything else runs behind the lane's clock gate, which is open while a unit is in the lane, while a beat waits at either input, and during reset. The literals decoder, the sequences decoder and the executor each have a gate of their own, open while the unit is busy, for its start, import and export cycles, and for one cycle after ``done`` and after each import closes, because the decoders update their state ready one edge after the import. All gates take ``scan_en`` as test enable. ``scan_out`` is tied to 0 until the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``stat_units``
     - units closed
   * - ``stat_huf_lookups``
     - ``huf_lookup`` pulses of the literals decoder
   * - ``stat_huf_cycles``
     - cycles with ``huf_active``
   * - ``stat_exec_cycles``
     - cycles in which the executor runs a unit of any kind, waits included

Verification
^^^^^^^^^^^^

The lane testbench joins three lanes in a ring, feeds them units in ring order with random gaps on the block port and random back-pressure at the output, and checks every unit's bytes and error flag. Its generator cuts frames written by libzstd (through the Python ``zstandard`` package, 8 KiB windows) into units and writes the expected output of each. The cases are listed below, and each was run with three seeds and once without gaps in Verilator, and once in the four-state simulator. A run that changes one expected byte fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Units
   * - basic
     - single-unit frames: raw blocks of 0 to 8,192 bytes, RLE blocks, pass-through chunks of 1 to 8,192 bytes
     - 15
   * - handoff
     - frames of raw and RLE blocks, including nine 1 KiB blocks in one frame
     - 19
   * - compressed
     - four frames of log text at levels 1, 3, 6 and 19
     - 16
   * - chain
     - frames cut into blocks of 1 to 8,192 bytes, with repeating patterns at offsets of 1 to 40, raw and RLE blocks inside frames, and empty last blocks
     - 43
   * - wrap
     - seven units on every lane
     - 21
   * - abort
     - abort units after two blocks, as a first unit and after a compressed block, a frame whose first block reaches before the frame start, so that its later units are killed, and a block whose last matches reach 12 KiB back behind a slow first block, so that its unit sends the early info beat before the executor finds the offset and the next unit is killed after it
     - 15
   * - oversized
     - blocks whose literals and sequences overflow the literal buffer, written by the project's stream writer behind 8 KiB of history: the block of finding R6 with a treeless block behind it, a block of 8,142 bytes that leaves a region of one word, a single stream of 1,000 literals behind a raw block, a corrupt kept stream whose frame is killed, a kill that reaches an oversized block, a block that fits in bytes but not with the four record words of the sequences decoder, libzstd blocks of 8,192 literals and no sequences, and a valid frame
     - 20

Throughput
^^^^^^^^^^

We measured where the lanes spend their time with a copy of the top-level testbench that reads the lane state every cycle, on the runs ``long_frame`` (one frame of 128 blocks of 8 KiB) and ``workload`` (the sustained workload of *Throughput budget*). A long frame is a chain, because every block needs the whole window and the offsets of the block before it, so one executor runs at a time and its rate is the frame's rate. The table gives one 8 KiB block of ``long_frame`` in steady state, from the start of its executor to the start of the next one.

.. list-table::
   :header-rows: 1

   * - Cycles a block
     - Before
     - After
   * - copy cycles
     - 1,173
     - 1,088
   * - waiting for match words
     - 79
     - 13
   * - write queue full
     - 0
     - 28
   * - start, flush and front end
     - 13
     - 16
   * - handoff, executor done to next executor start
     - 95
     - 8
   * - total (8,192 bytes)
     - 1,360
     - 1,152

The next table gives the share of all lane cycles (six lanes) in each state. Phase 3 is the wait for the predecessor's handoff, and the last three rows come after the executor has finished.

.. list-table::
   :header-rows: 1

   * - Lane state
     - long_frame before
     - long_frame after
     - workload before
     - workload after
   * - no unit
     - 2.5%
     - 2.7%
     - 2.0%
     - 2.1%
   * - phase 1
     - 2.1%
     - 2.5%
     - 2.0%
     - 2.3%
   * - phase 2, decoders
     - 22.5%
     - 26.4%
     - 26.2%
     - 30.4%
   * - phase 3, waiting for the handoff
     - 51.3%
     - 52.0%
     - 40.9%
     - 36.4%
   * - phase 4, copying
     - 14.0%
     - 15.2%
     - 12.9%
     - 13.9%
   * - phase 4, waiting for match or window words
     - 0.9%
     - 0.2%
     - 2.7%
     - 0.4%
   * - phase 4, write queue, records and other waits
     - 0.1%
     - 0.6%
     - 0.7%
     - 1.1%
   * - merge not taking the output
     - 0.0%
     - 0.0%
     - 2.7%
     - 4.5%
   * - ring sender still sending
     - 1.1%
     - 0.1%
     - 3.4%
     - 1.2%
   * - output port still reading back
     - 5.3%
     - 0.2%
     - 6.5%
     - 7.5%

The sequences decoder was not the limit. On long frames every record of a block is decoded and queued before its executor starts. The executor waits for records mainly in the first unit of a frame, whose tables are built while it already runs (0.5% of the lane cycles in the workload). The causes, largest first, were these.

- Part A was read back from the history ring at the lowest priority but one, so the sender fell about 90 words behind the executor on every 8 KiB block. The next executor then waited for the offsets until part A had been sent. The sender now takes part A from the executor's write port.
- The match reader stalled whenever one of its two reads met the executor's write at a bank, and read one match a cycle. Its reads now come before the writes, with the hold-back rule of the arbitration, its queue has twelve words, and its second port can start the next match.
- A match followed by the next command's match started a new cycle, which cost about 60 copy cycles a block. The next match from the ring now fills the rest of the cycle.
- With blocks below 8 KiB, part B came after the offsets, and the next executor waited for the older window words that its matches read. In the late order part B now comes newest word first and output writes no longer wait for it, and a unit that knows its size early sends the whole window before its offsets.

Each step was run on the whole top-level testbench, and every run that passed before still passed. The figures are ``long_frame_bytes_per_cycle`` and ``checker_bytes_per_cycle`` of the testbench.

.. list-table::
   :header-rows: 1

   * - Change
     - long_frame
     - workload
   * - none
     - 5.965
     - 5.488
   * - part A from the write port
     - 6.366
     - 5.763
   * - executor reads before its writes
     - 6.502
     - 5.836
   * - read held back from the bank of a waiting write
     - 6.561
     - 5.885
   * - part B newest first, late window words dropped
     - 6.561
     - 6.058
   * - tail words above the compressed block taken in phase 2
     - 6.561
     - 6.064
   * - next match from the ring in the same cycle
     - 6.672
     - 6.111
   * - match queue of twelve words
     - 6.824
     - 6.201
   * - hold-back from two queued writes instead of three
     - 6.892
     - 6.238
   * - second port starts the next match
     - 6.951
     - 6.279
   * - write queue of six words
     - 7.046
     - 6.323
   * - early order of the handoff
     - 7.052
     - 6.393

The goal of 7.9 bytes a cycle is not reached. A block of 8 KiB still takes 1,152 cycles where 1,037 are allowed, and most of the difference is copy cycles that end a segment early. The largest group is a match, then the next command's literals, then its match, which needs three segments in one cycle. We built that third segment, and it gave 0.4% more, but synthesis then missed the clock by 39 ps on the path from the copy lengths to the staging register, so it was taken out. The workload also loses time in frames of small blocks, whose lanes get their next block late (the merge takes a finished unit only in order) and then spend 2,600 to 3,500 cycles in phase 2 on a 2 KiB block. Starting the sequences decoder as soon as the literals header is known would remove much of that, but the literals decoder gives no signal for it yet.

Synthesis of the lane alone on the SS library at 1,176 ps gives 76,295 cells, 15,049 of them registers (72,790 and 14,522 before), and the layout estimate meets every path between registers, with 3.9 ps to spare on the worst. The tool then reports the clock missed by 59 ps on the paths from the performance counters to their output ports, which the lane before these changes shows in the same way under the present constraints. These figures rest on the typical-only SRAM view and are estimates.

The oversized case took 50,830 cycles with no gaps or back-pressure. A kept block with a wide region decodes at about one lookup a cycle, as any other block. The block with a region of one word runs at about one every two cycles, because engine B then waits for the executor to read engine A's stream, and lane 1, which has it, made 17,090 lookups in 28,539 cycles with ``huf_active``.

What is not built
^^^^^^^^^^^^^^^^^

- A compressed block with raw literals that overflow the literal buffer (``lit_oversized`` or ``seq_oversized``, from 8,153 bytes), or with Huffman literals that leave no room for a region (above 8,144 bytes), is reported as corrupt.
- The output port reads every word back from the history ring, a few cycles after it is written, instead of taking it from the executor's write port.
- A copy cycle takes at most two segments.
