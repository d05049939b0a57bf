Sequences section decoder
=========================

The sequences section decoder (``zdec_seq_decoder``) turns the sequences section of one compressed block into a stream of decoded sequences for the executor. It reads the section header and the three FSE table descriptions from the history ring, builds the literal-length, offset and match-length decoding tables, copies the sequence bitstream into the literal buffer behind the literals, and then decodes one sequence every two cycles into a record queue in the free part of the literal buffer. The format is that of "Zstandard Compression and the 'application/zstd' Media Type", sections 3.1.1.3.2 (Sequences Section) and 4.1 (FSE).

The unit is built from four modules:

- ``zdec_seq_header`` parses the number of sequences, the modes byte and the table descriptions,
- ``zdec_fse_builder`` holds one table description and builds its decoding table (one instance for each table),
- ``zdec_seq_engine`` runs the decoding loop and turns codes into values,
- ``zdec_seq_decoder`` sequences the unit, copies the bitstream, and keeps the entropy state, the record queue and the output.

Operation
---------

``start`` is taken only while the decoder is idle. ``hist_free`` is low from the cycle after ``start`` until the bitstream is copied, and the other results hold until the next ``start``. A unit goes through four steps.

1. The header parser reads the section from byte ``seq_offset`` of the history ring, one field every two to four cycles. ``hdr_done`` and ``seq_count`` follow. A section of 0 sequences ends here, and so does a section that is corrupt or oversized.
2. The three builders start in parallel when the header is parsed. A table in repeat mode waits for the imported description. At the same time the bitstream words are copied from the history ring to the literal buffer, word for word without realignment, so that the bitstream ends in word ``lit_base / 8 + w - 1``. The copy runs from the top word down, one word a cycle when both ports grant, and ``hist_free`` rises when it is complete.
3. When all three tables are built and the top word is copied, the engine reads the bitstream backwards and decodes the sequences. It fetches only words that are already copied, and the copy has the first claim on the literal-buffer port.
4. Each record goes straight to the output register while the record queue is empty and nothing is read from it. Otherwise it is written to the queue and read back in order. A read of the queue goes ahead of a write whenever the output register has room, and the engine waits meanwhile. Records that queued up while the executor was busy with a long match therefore drain first, and do not share the port with new records. ``done`` is a pulse in the cycle in which the last record is taken.

The literal buffer from ``lit_base`` to its end belongs to the decoder during the unit. The bitstream takes ``w = floor((block_size - 1) / 8) - floor(s / 8) + 1`` words, where ``s`` is the byte offset of the bitstream in the block. The record queue takes the remaining ``1024 - lit_base / 8 - w`` words and must have at least 4 of them. A section that leaves fewer is reported with ``seq_oversized`` and not decoded.

Decoding loop
-------------

The three FSE states advance together in a loop of two cycles. The state itself is held in the address register of its table macro.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1 (update)
     - From the window register, each state's bits are taken at its own depth and width and ORed with the state's baseline, which has zeros below its number of bits. The results drive the three table addresses. The extra bits of the sequence are taken from the same window into the value stage, and the bit pointer moves down by the bits of the step.
   * - 2 (read)
     - The macros give the three entries, and the low state bit selects the half of an LL or ML word. The six field depths of the next step are formed from the entries as sums of three numbers each. The window for the next step (96 bits from the top of the unread bitstream) is formed from a cache of four bitstream words.

One sequence takes two cycles when the next bitstream words are in the cache. The engine fetches a word whenever the cache has room, ahead of record reads and writes on the decoder's literal-buffer port. The largest step is 89 bits (31 offset, 16 match-length and 16 literal-length extra bits, then 9, 9 and 8 state bits), which always fits in the 96-bit window.

The order of fields in the bitstream is that of the format: the initial LL, OF and ML states, then for every sequence the OF, ML and LL extra bits followed, except after the last sequence, by the LL, ML and OF state bits. The initial states take one step of their own with zero baselines.

Table entries
-------------

The literal-length and match-length tables hold two 32-bit entries in a 64-bit word: state ``s`` is in row ``s[8:1]``, in bits 31:0 for an even state and 63:32 for an odd one. The offset table holds one entry in each 32-bit word at row ``s[7:0]``. The builder stores the sums that the read cycle needs, so that no lookup follows the macro.

.. list-table::
   :header-rows: 1

   * - Bits
     - LL and ML entry
     - OF entry
   * - 5:0 / 4:0
     - code (symbol)
     - code, which is also the number of extra bits
   * - 9:6 / 8:5
     - number of state bits
     - number of state bits
   * - 18:10 / 16:9
     - baseline of the next state
     - baseline of the next state
   * - 23:19 / 22:17
     - extra bits of the code
     - code plus state bits
   * - 28:24
     - extra bits plus state bits
     -

An RLE table is one entry at state 0 with no state bits. A predefined table is built from the distributions of the format by the same builder.

The builder writes the symbol of every state in spread order with a read-modify-write of the word, because the spread visits the two states of a word at different times. It then reads the words in state order and writes each word once, whole, with both final entries, one word every two cycles. A table of accuracy log ``a`` takes about ``2 * 2^a`` cycles for the spread and ``2^a`` (LL and ML) or ``2 * 2^a`` (OF) for the state pass. From ``start`` to the first record we measured 383 cycles with predefined tables, 805 with accuracy logs 7, 6 and 7, and 1,826 with accuracy logs 9, 8 and 9 (of which 215 are the header).

Records
-------

A record is one 64-bit word in the queue and on the output.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Output
   * - 15:0
     - literal length
     - ``seq_ll``
   * - 31:16
     - match length, 3 already added
     - ``seq_ml``
   * - 63:32
     - Offset_Value of the format
     - ``seq_ofv``

``seq_last`` marks the record numbered ``seq_count - 1``. A length that does not fit 16 bits makes the section corrupt.

The decoder also adds up the match lengths of the records it has decoded in ``match_total`` (17 bits, held at 0x1FFFF once it gets there) and raises ``lengths_known`` when every record is decoded, the section is neither corrupt nor oversized, and the header is parsed. The lane adds ``lit_size`` to get the unit's output size before the executor runs, so that the ring sender can describe the window early. Both hold until the next ``start``.

Entropy state
-------------

Each builder holds its table's description, and the description that a unit passes on is the one it used. A table this unit describes itself (predefined, RLE or compressed) passes its own description. A table in repeat mode, and every table of a unit with 0 sequences, passes the imported one.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bits
     - Content
   * - 0
     - 1:0
     - mode: 0 predefined, 1 RLE, 2 compressed
   * - 0
     - 5:2
     - accuracy log (compressed mode only, else 0)
   * - 0
     - 11:6
     - the symbol (RLE mode) or the last symbol with a count (compressed mode), else 0
   * - 0
     - 15:12
     - 0
   * - k = 1 to last symbol + 1
     - 15:0
     - normalized count of symbol ``k - 1``, two's complement (-1 is the "less than 1" probability)

``fse_exp_table`` is 0 for LL, 1 for OF and 2 for ML, as in ``fse_state_valid``. Entries past the last symbol read as undefined. ``fse_exp_data`` is a register that follows the address by one cycle, so the decoder's clock must run while the export is read.

The counts are turned into the builder's next-state counters in place, so ``fse_state_ready`` rises only when the tables of the unit are built (or at once when none are built). The ring sender must finish reading the export before the next ``start``. Imports are taken one cycle after the port and only into tables that the unit does not describe itself. An import may arrive at any time between ``start`` and ``done``. ``fse_state_valid`` gives, for each table, whether a description exists for the next block. In a first unit, the tables that the unit does not describe are invalid.

Errors
------

``seq_error`` is set for:

- reserved bits of the modes byte that are not 0,
- an RLE symbol or a described symbol above the table's last code (35, 31, 52),
- an accuracy log above 9 (LL and ML) or 8 (OF), or counts that do not sum to the table size,
- repeat mode in a first unit or without a valid imported description,
- a section of 0 sequences that does not end at the block end, or a bitstream of no bytes,
- a number of sequences above 0xFFFF,
- a last bitstream byte of 0, a bitstream read past its first bit, or bits left over after the last sequence,
- a literal or match length above 0xFFFF.

Bits left over are found only at the last sequence, so records can precede ``seq_error``. The last record of a corrupt section is never given, so ``seq_last`` never comes with an error. Before the error ``done``, outstanding reads are drained and running builds are stopped.

Results
-------

The unit testbench (``tb/unit/seq_tb.sv`` with cases written by ``tb/unit/seq_cases.py``) runs 52 sections, each with its own starting repeat offsets, history and ``lit_size`` and a window of 8,192 bytes, against a Python model of the format and of the resolve pass, with random grants on both memory ports and random ``seq_ready``, and ten of them aim at the resolve pass (every repeat code with and without literals, an offset of 0, an offset one beyond the history, literals running out, 8,193 bytes of output, a late ``offsets_valid`` and a cancel while records wait). Besides every record, ``seq_last``, the flags, the match length sum, the exported descriptions, writes below ``lit_base`` and ``busy`` after ``done``, it checks ``rep_out_1`` to ``rep_out_3`` and the record at which ``resolve_error`` is raised, after which the testbench asserts ``cancel`` and the remaining records must arrive with their offset values.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequences
     - Result
   * - predefined, RLE, compressed and repeat modes, imported and late-imported descriptions, an offset table of low-probability symbols only, a single-symbol table, zero-count runs, random mixes
     - 1 to 1,000
     - pass
   * - 0, 1, 127, 128, 0x7EFF and 0x7F05 sequences
     - 0 to 32,517
     - pass
   * - corrupt sections (10 kinds, one of them found while a table is built and followed by a section) and an oversized section
     - 5 to 300
     - pass
   * - core reset while tables are built and while sequences are decoded, each followed by a section started in the first cycle after the reset
     - 1,000 and 128
     - pass
   * - no back-pressure, predefined tables, accuracy logs 7, 6, 7 and accuracy logs 9, 8, 9
     - 1,000 each
     - 0.500 sequences per cycle after the first record, and 0.39, 0.36 and 0.26 from ``start``

Synthesis of the unit alone on the SS RVT library at 1,176 ps, with 30 ps uncertainty and an estimate of the layout, meets the clock with 5 ps to spare. It gives 18,060 cells, 3,657 of them registers, and the three table macros. These figures rest on the typical-only SRAM view and are estimates.

Not built
---------

- Decoding of an oversized block (literals and bitstream together above 8 KiB less the 4 queue words), which keeps its compressed literals and is decoded in phase 4.
- Table building before the whole header is parsed.
- Checks of an imported description beyond its mode, accuracy log and symbol range.
