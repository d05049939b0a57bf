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

The literals decoder starts when phase 1 ends. The sequences decoder starts when the literals decoder is done without error, with ``lit_base`` at ``lit_size`` rounded up to 8 (0 for RLE literals), or at ``lit_seq_base`` when the literals decoder has kept the streams of an oversized block (``lit_deferred``). The executor starts when, in addition, both decoders have released the history ring (``hist_free`` or ``done``) and, for a unit that is not first, the offsets and info messages have arrived. A raw or RLE unit starts the executor as soon as those messages are in, or at once when it is first.

Any error ends the unit as an error unit: an abort unit, a kill, ``lit_error``, ``lit_oversized``, ``seq_error``, ``seq_oversized`` or an executor check. The output port then ends the unit with a beat of no bytes and ``out_error``, after any beats it has already given. The executor and the sequence stream are drained, and the decoders run to ``done``. With ``lit_deferred`` set, ``lit_error`` can also come after ``done``, and the unit error is given to the literals decoder as ``cancel``, which stops its decoding of kept streams.

Ring messages
^^^^^^^^^^^^^

A unit that is neither the last of its frame nor a pass-through or abort unit sends a handoff. Its beats are given below in the order in which they are sent. A kill can take the place of any part that has not been sent yet, up to the info message, and nothing follows it.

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
     - bits 9:0 history word address of the first tail beat, ``floor(b / 8)``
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

The info beat holds ``b'`` in bits 12:0, ``h'`` in bits 26:13, the first word address of the remaining tail in bits 36:27 and the number of its words in bits 47:37.

The entropy state goes first, because the next unit may need it in phase 2. Its Huffman part is sent as soon as the literals decoder says its state is ready, and its FSE part when the sequences decoder does. The sequences decoder only starts once the literals are decoded, so a single message would make every treeless block wait for the whole literal decoding of its predecessor. The tail follows in two parts. Part A is the sender's own output, from word ``floor(b / 8)`` up to the last output word, sent as each word is written. Part B is the inherited history that the output has not overwritten. It is sent after the info beat, in address order from the word after part A, and has ``1024 - |A|`` words when ``h + n >= 8192`` and ``floor(b / 8)`` words (addresses 0 up) otherwise. Every tail word goes to the same address in the receiver.

The receiver takes beats under these rules.

- Nothing is taken before the unit's phase 1 has ended. A first unit and a pass-through unit take nothing.
- State data of a compressed unit goes to the decoders' import ports, one weight or one entry a cycle, Huffman weights after the literals decoder has started and FSE entries after the sequences decoder has started. The import is closed with ``huf_imp_done`` and ``fse_imp_done``. A first or killed unit closes both imports with no valid description, so a decoder never waits for one.
- A raw or RLE unit that is not last keeps both headers and the state data in history words 0 and up, in the order received, and sends them on from there as they arrive. It takes no tail word until it has sent them, because the tail uses the same words.
- A compressed unit takes tail words only when both decoders have released the history ring.
- An abort, killed or corrupt unit takes and drops everything up to the end of the handoff.

A raw unit waits for the next lane to take its unit before it takes its own window. The ring therefore needs at least three lanes. With two, the lane that sends the window would itself have to take the state first, and both would wait.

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
     - the literal reader streams the literal words from word 0 into a queue of four words, and the match reader reads the source words of each queued match once, two a cycle, into a queue of eight words
   * - copy engine
     - copies up to 8 bytes a cycle into the staging register and queues each completed word for the history ring (four entries)

A sequence is corrupt, and the unit with it, when its offset is 0 or above 8,192, when it reaches before the frame start (offset above ``h`` plus the output before the match), when the unit grows beyond 8,192 bytes, or when the literals run out. The lane is not told the frame's window size, so an offset between the window size and 8,192 is not caught here.

A copy cycle takes its bytes from the phase in progress and, when that phase ends inside the cycle, from the next one as well. A literal run can be followed by its own match when the match is read from the ring, and a match can be followed by the literals of the next command. A literal run takes the literal stream or the RLE byte. A match with an offset ``o`` of 1 to 16 takes its bytes from a register of the last 16 output bytes, byte ``i`` of the cycle being recent byte ``16 - o + (i mod o)``, so a short repeat gives 8 bytes a cycle. Such a match always starts a cycle of its own, because its pattern may include the literals just before it. A longer match takes the match stream.

The match reader has two history ring ports, and the two words of a pair lie in adjacent banks. Their grants can come in either order, so every word carries one of eight tags and the words enter the match stream in tag order. A source word among the last eight output words is taken from a register copy of them instead of the ring. Older output words have left the write queue and are in the ring, so a match never waits for its own output to be written, only for it to be formed.

Two waits keep the history consistent while the window is still arriving. A read of an inherited word waits until that word has arrived, and a read of an output word waits until it has been formed. An output word is written only when the tail word for its address has arrived, so no late window word lands on newer output. The tail words still to come form one range of addresses, given by the receiver as its next address and the number of words left.

Deferred literals
^^^^^^^^^^^^^^^^^

An oversized compressed block (review finding R6) has its literals decoded in phase 4. The literals decoder keeps the block's Huffman streams in the literal buffer and writes the literals into a circular region of ``R`` words above them, whose size is derived under Oversized blocks in Literals section decoder. The executor then takes literal word ``i`` from word ``lit_region_base + (i & lit_region_mask)``. For every other unit the lane gives it a base of 0, a mask of 1,023 and 1,024 words ready, so its reads are as before. Three waits keep the two sides apart.

- The executor's literal reader waits until ``i < lit_words_ready``, the lowest literal word that the decoder has not yet written.
- The decoder writes word ``i`` only when ``i < lit_words_taken + R``, where ``lit_words_taken`` counts the executor's literal reads that have returned. A word held back waits in its stream engine, so the engine on the lower stream goes on.
- The decoder's reads of the kept streams wait behind its own writes on its literal buffer port.

The executor needs nothing from the decoder but literals, which come in order, so the region cannot deadlock even at one word. A block whose kept streams and bitstream leave no room for the region (only possible above 8,144 bytes) is still reported with ``lit_oversized``. Since the literals decoder keeps every Huffman section whose sequences would not fit above its literals, ``seq_oversized`` is raised by a valid block only when its literals are raw, which needs a block of at least 8,153 bytes.

Arbitration
^^^^^^^^^^^

Each bank serves one request a cycle. Requests for one bank are granted in the fixed order below, and a client holds its request until it is granted. The ring sender comes before the output port because the next lane of a long frame waits for the tail, while a unit that the merge has not yet reached can wait.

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
     - executor writes
     -
   * - 6
     - executor reads, first port
     -
   * - 7
     - executor reads, second port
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

The lane testbench joins three lanes in a ring, feeds them units in ring order with random gaps on the block port and random back-pressure at the output, and checks every unit's bytes and error flag. Its generator cuts frames written by libzstd (through the Python ``zstandard`` package, 8 KiB windows) into units and writes the expected output of each. The cases are listed below, and each was run with three seeds in Verilator and once in the four-state simulator. A run that changes one expected byte fails.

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
     - abort units after two blocks, as a first unit and after a compressed block, and a frame whose first block reaches before the frame start, so that its later units are killed
     - 12
   * - oversized
     - blocks whose literals and sequences overflow the literal buffer, written by the project's stream writer behind 8 KiB of history: the block of finding R6 with a treeless block behind it, a block of 8,142 bytes that leaves a region of one word, a single stream of 1,000 literals behind a raw block, a corrupt kept stream whose frame is killed, a kill that reaches an oversized block, a block that fits in bytes but not with the four record words of the sequences decoder, libzstd blocks of 8,192 literals and no sequences, and a valid frame
     - 20

We measured the rate with no gaps or back-pressure. A 256 KiB frame of log text at level 3 took 62,169 cycles on three lanes (4.2 bytes a cycle), and 40 single-block frames of 8 KiB took 64,065 cycles (5.1 bytes a cycle). The executor itself gave these figures on lane 0.

.. list-table::
   :header-rows: 1

   * - Workload
     - Sequences
     - Cycles running
     - Bytes a cycle running
     - Cycles a sequence copying
     - Waiting for match words
     - Waiting for records
   * - 256 KiB frame
     - 7,210
     - 16,192
     - 5.6
     - 1.93
     - 11%
     - 3%
   * - single-block frames
     - 9,164
     - 26,711
     - 4.3
     - 1.92
     - 11%
     - 23%

The sequences decoder gives at most one sequence every two cycles, which bounds this text (12.5 bytes a sequence) at 6.25 bytes a cycle. Between two blocks of a long frame the next executor waits about 100 cycles, mostly for tail words that the next lane could not take while its decoders still read its compressed block from the same addresses.

The oversized case took 50,830 cycles with no gaps or back-pressure. A kept block with a wide region decodes at about one lookup a cycle, as any other block. The block with a region of one word runs at about one every two cycles, because engine B then waits for the executor to read engine A's stream, and lane 1, which has it, made 17,090 lookups in 28,539 cycles with ``huf_active``.

What is not built
^^^^^^^^^^^^^^^^^

- A compressed block with raw literals that overflow the literal buffer (``lit_oversized`` or ``seq_oversized``, from 8,153 bytes), or with Huffman literals that leave no room for a region (above 8,144 bytes), is reported as corrupt.
- The output port reads every word back from the history ring, a few cycles after it is written, instead of taking it from the executor's write port.
- Offsets are checked against 8,192 bytes, not against the frame's own window size.
