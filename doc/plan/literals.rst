Literals section decoder
~~~~~~~~~~~~~~~~~~~~~~~~

The literals section decoder (``zdec_lit_decoder``) turns the literals section of one compressed block into plain literals in the literal buffer, from byte 0, written as whole 64-bit words. The section begins at byte 0 of the history ring, where the block writer has put the block. The format is that of "Zstandard Compression and the 'application/zstd' Media Type", sections 3.1.1.3.1 (Literals Section), 4.2 (Huffman Coding) and 4.1.1 (FSE Table Description).

The unit is built from five modules:

- ``zdec_lit_decoder`` parses the section header, reads direct weights, completes the weights with the implied last one, holds the weights and the Huffman table, copies raw literals, and sequences the unit,
- ``zdec_huf_fse_weights`` decodes FSE-compressed weights (table description, symbol spread, two interleaved states),
- ``zdec_huf_table_builder`` fills the Huffman table from the weights,
- ``zdec_huf_stream`` decodes one Huffman stream (two instances, A and B),
- ``zdec_lit_writer`` queues literal words for the literal buffer and merges the words that two streams share.

Operation
^^^^^^^^^

After ``start`` the decoder reads word 0 of the history ring and decodes the section header from its first five bytes. What follows depends on the literals block type.

- Raw literals are copied from the history ring to the literal buffer. Each output word is formed from two source words shifted by the header size (1 to 3 bytes). The copy runs at one word a cycle. It holds a credit for each read until the word is queued, and takes at most five credits, which the writer can always hold.
- RLE literals write nothing. The byte is given on ``lit_rle_byte`` and ``lit_rle`` is set.
- Compressed literals read their Huffman tree description. A header byte of 128 or more gives direct 4-bit weights, about one weight a cycle. A smaller header byte gives FSE-compressed weights, decoded by ``zdec_huf_fse_weights``. It reads one normalized count in three cycles, spreads the symbols at one table entry a cycle, computes each entry's bits and baseline in two cycles, and then decodes one weight a cycle. Its decoding table (64 entries of 16 bits, with the symbol in bits 12:9, the number of bits in 8:6 and the baseline in 5:0) is written in whole words into rows 0 to 15 of Huffman table bank 0, which is free until the Huffman table is built. The two states alternate, and each reads its next table entry while the other one steps. A state that cannot step reads its entry again, because the macro output is valid for one cycle only. The last weight is then computed from the sum of the others.
- Treeless literals wait for the inherited weights (``huf_imp_done``).

The table builder then fills the Huffman table, and the two stream engines decode the streams. With four streams, engine A decodes stream 1 and then stream 3, and engine B decodes stream 2 and then stream 4 (numbered as in the format). Each engine gets both of its streams at its start, and reads the last word of its second stream as soon as every word of its first one is in its window. A single stream is decoded by engine A alone. ``done`` is a pulse when the last literal word has been written, and ``hist_free`` rises with it.

The slow steps (header, direct weights, FSE weights, jump table) read bytes through a one-word cache in front of the history-ring port. The cache is cleared at every ``start``.

Lookup loop
^^^^^^^^^^^

The Huffman lookup is a loop of two cycles through the table macros, and the two engines take alternate cycles, so the table gives one lookup a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1 (address)
     - The engine takes 11 bits below its bit pointer from its 128-bit window (a 128-to-1 selection) and drives them to the table, where bit 10 enables one bank and bits 9:2 give the row. The engine whose turn it is drives the shared address.
   * - 2 (read)
     - The macro output is selected by the registered bank bit and entry bits 1:0. The code length moves the bit pointer down, and the symbol goes into the engine's word assembly.

Each engine keeps two aligned history-ring words in its window and one prefetched word. At the start of a stream it reads two words at once, and the first one (which holds the end marker) goes straight into the window. After that the window moves down by a word when fewer than 65 bits are left in it and the prefetched word has arrived, and the next word is then read. An engine waits when fewer than 11 bits are left and more words are still to come. Bits below the first byte of a stream are cleared as the word arrives, so the final lookups of a stream see zeros there, as the format requires.

At the end of a stream the bit pointer must stand exactly on the first bit of the stream, with every word of the stream consumed. Anything else is a corrupt section.

We measured 0.992 lookups a cycle over the four-stream cases of the testbench with full grants (39,534 lookups in 39,856 cycles with ``huf_active`` high), 0.993 to 0.995 on blocks that libzstd wrote from 8 KiB of log text (about 2,700 literals each), and 0.995 to 0.996 over the random sections. The loss is about 5 cycles at the start, while the first words arrive, and a few cycles at the end, so small sections lose more (0.94 for 300 literals, 0.69 for 37).

Huffman table
^^^^^^^^^^^^^

The table always has 2,048 entries, whatever the table log of the tree. A symbol with code length ``n`` takes ``2^(11 - n)`` consecutive entries, so the loop never shifts by the table log. Entry ``i`` is in bank ``i[10]``, row ``i[9:2]``, bits ``16*i[1:0]+15 : 16*i[1:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - symbol
   * - 11:8
     - code length, 1 to 11
   * - 15:12
     - zero

Symbols are placed in order of increasing weight, and in symbol order within one weight, as in the format. The builder makes two passes over the weights. The first counts the symbols of each weight, checks that the weights add up to a power of two of at most 2,048, and gives the first entry of each weight. The second writes the entries.

- A symbol with at least four entries fills whole words, one word a cycle.
- Symbols with two entries (code length 10) are collected in pairs into one word.
- Symbols with one entry (code length 11) are collected four to a word.

The region of one-entry symbols can end in the middle of a word, where the two-entry region begins. That word is held back and written once at the end, with both halves. Every table word is thus written exactly once. A build takes the 512 word writes, one cycle for each symbol in the first pass, and one cycle for each symbol with fewer than four entries in the second, about 540 cycles for a tree of a few symbols and 780 for 120.

Literal buffer words
^^^^^^^^^^^^^^^^^^^^

Each engine collects its literals into an aligned 64-bit word and hands the word over when its last byte is filled or its stream ends. A word that holds only bytes of its own stream is queued for the literal buffer at once. A word shared with a neighbouring stream (four-stream sizes that are not a multiple of 32) is partial, and goes into a merge table of four entries instead, where the bytes of both streams are collected. The merge table is written out after the last stream. At most four words can be partial, namely those that contain the stream boundaries at 1, 2 and 3 segments and the last word. The bytes of the last word beyond ``lit_size`` are undefined.

The writer has a queue of four words and an output register that drives ``lb_req``, ``lb_addr`` and ``lb_wdata``. The decoder never reads the literal buffer.

Entropy state
^^^^^^^^^^^^^

The decoder holds one weight buffer of 256 entries of 4 bits with a count. It holds the unit's own weights (the last one included) for a compressed block, and the inherited weights for the other types.

- Imported weights are written into the buffer from ``start`` until the section header shows compressed literals. From then on, imports are dropped, because the block's own tree replaces them.
- A treeless block builds its table from the imported weights once ``huf_imp_done`` has arrived with ``huf_imp_valid``. A treeless block in a first unit, or with no valid import, is corrupt.
- Raw and RLE blocks keep the imported weights as their own. Imports are taken after ``done`` as well, until the next ``start``.
- The export port reads the same buffer. ``huf_exp_weight`` is registered from ``huf_exp_addr``, and ``huf_exp_count`` is the count.

.. list-table::
   :header-rows: 1

   * - Literals type
     - ``huf_state_ready`` rises
     - ``huf_state_valid``
   * - compressed
     - after the last weight has been computed and checked
     - 1
   * - treeless
     - when the import is done (never in a first unit)
     - ``huf_imp_valid``, and 0 makes the block corrupt
   * - raw, RLE
     - after the header in a first unit, otherwise when the import is done
     - ``huf_imp_valid``, 0 in a first unit
   * - corrupt before the state is ready
     - with ``done``
     - 0

The state is final once ``huf_state_ready`` has risen. An error found later, in the jump table or a stream, leaves both levels as they are, because the lane then ends the frame with a kill message.

The export port needs the unit's clock, so the lane top must count an export read as a handshake towards the decoder in its clock-gate enable.

Errors
^^^^^^

``lit_error`` is set with ``done`` when any of the following holds. The decoder then drains its reads and writes before ``done``.

- the section (header size plus regenerated, RLE or compressed size) ends beyond ``block_size``, or more than 8,192 literals are regenerated,
- compressed or treeless literals with a regenerated size of 0, or four streams whose fourth stream would have a negative size (three segments of ``ceil(size / 4)`` exceed the size, which happens for 1, 2 and 5 literals),
- a tree description longer than the compressed size, an FSE description with an accuracy log above 6, normalized counts that do not end at exactly 1, more than 13 symbols, a header that leaves no bitstream, an end marker of zero, or more than 255 weights,
- a weight above 11, weights that add up to 0 or to 2,048 or more, a remainder that is not a power of two, or a number of weight-1 symbols (the last one included) that is odd or below 2,
- a jump-table size of 0, a fourth stream of 0 bytes or less, or an empty single stream,
- a Huffman stream with an end marker of zero, or one that does not end exactly on its first bit,
- treeless literals in a first unit or without a valid inherited table of at least two symbols.

``lit_oversized`` is set with ``done`` for raw and Huffman literals when ``roundup8(lit_size) + block_size - seq_offset`` exceeds 8,192, that is when the literals and the sequences section together do not fit in the literal buffer. The literals are still decoded.

Size and timing
^^^^^^^^^^^^^^^

We synthesized the unit once on its own with the ASAP7 LVT libraries at the SS corner and ran a quick placement and resizer pass on it, with a 1,176 ps clock, 30 ps uncertainty, 200 ps input delay (450 ps on ``hist_gnt`` and ``lb_gnt``, which come from the lane arbiters) and the 218 ps read delay of the macro model. These figures are estimates, because the floorplan, the clock tree and the real neighbours were missing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 31,039, of which 5,023 flip-flops
   * - cell area
     - 5,161 um2
   * - buffers added by the resizer
     - 1,959
   * - worst setup slack after resizing
     - +2 ps

The largest parts are the weight buffer (1,024 flip-flops with its write decode and two 256-to-1 read selections), the FSE weight decoder, the two stream engines (each with a 128-to-1 selection of 11 bits) and the writer's queue and merge table. The unit alone is about the size that the plan gives for a whole lane (28,000 instances), so the lane estimate must be revised.

Not built
^^^^^^^^^

- The deferred decoding of an oversized block in phase 4 (review finding R6) is not built.
- The decoder does not read the literal buffer, so ``lb_rvalid`` and ``lb_rdata`` are unused.

Verification
^^^^^^^^^^^^

The unit testbench ``tb/unit/lit_tb.sv`` drives the decoder with its own history-ring and literal-buffer models and checks every case against a reference decoder in Python (``tb/unit/lit_cases.py``), which also writes the cases into ``tests/cases/unit_lit``. The cases are sections from our own raw, RLE and Huffman writers (direct weights, one and four streams, treeless with an import, an own tree that must drop an import, sizes not a multiple of 32, corrupt sections) and real blocks from the Python ``zstandard`` package (FSE weights, one and four streams, treeless blocks that inherit the table of the previous block). The reference decoder is checked by round trips through our writer and by the fact that the literals of a real block must appear in order in the block's input.

Every case runs twice. The first pass has random grants on both ports, gates the unit clock as the lane top does (open while ``busy``, for ``start``, imports and export reads, and in reset), and cuts every fifth case short with a reset before it runs in full. The second pass has full grants and a free clock, and measures the lookup rate.

The testbench checks ``done`` and its outputs, that ``done`` lasts one cycle, every literal byte, that each literal-buffer word below ``roundup8(lit_size)`` is written exactly once and no other word at all, that the history ring is never written, ``hist_free``, ``busy`` after ``done``, the state flags, and every exported weight. The state is read as soon as it is ready, while the unit may still be decoding.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Result
   * - fixed cases, both passes
     - 42
     - 84 passed, 0 failed
   * - random sections (``--stress``, seeds 1 to 10), 116 of them corrupt
     - 1,999
     - 3,998 passed, 0 failed
   * - lookups a cycle on four-stream sections, full grants
     - 21
     - 0.992

Run it from the top of the repository as follows. ``+corrupt=N`` changes one expected byte of case ``N`` and must make the run fail, and ``+only=N`` runs one case.

.. code-block:: sh

   python3 tb/unit/lit_cases.py
   verilator --binary --timing -j 2 -Wno-fatal --top-module lit_tb tb/unit/lit_tb.sv \
       rtl/zdec_lit_decoder.sv rtl/zdec_huf_stream.sv rtl/zdec_huf_fse_weights.sv \
       rtl/zdec_huf_table_builder.sv rtl/zdec_lit_writer.sv rtl/zdec_ram_256x64.sv \
       tb/models/fakeram_256x64.v
   obj_dir/Vlit_tb
