Top level
~~~~~~~~~

The top level ``zdec`` turns the input stream into lane units, sends them to the six lanes in ring order, merges what the lanes return into output packets, checks the content checksum of every decoded frame and reports each frame over APB. Everything but the register file runs in ``clk``. The units below are one module each.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - reset synchronizers
     - ``zdec_reset``
     - both
   * - frame-header parser
     - ``zdec_parser``
     - clk
   * - dispatcher
     - ``zdec_dispatch``
     - clk
   * - in-order merge
     - ``zdec_merge``
     - clk
   * - xxHash64 checker
     - ``zdec_xxh`` (with ``zdec_xxh_mul`` and its carry-save adders)
     - clk, gated
   * - finalizer
     - ``zdec_xxh_final``
     - clk, gated
   * - status stage
     - ``zdec_top_status``
     - clk
   * - status FIFO
     - ``zdec_apb_fifo``
     - both
   * - counters and snapshot
     - ``zdec_top_counters``
     - clk
   * - register file
     - ``zdec_apb``
     - pclk

Parser
^^^^^^

Input beats are registered straight from the port and then queued three deep. The parser sees a 16-byte window that starts at any byte of the oldest beat and reaches into the next one. Each cycle it takes 0 to 8 bytes from the window. A take that ends the short last beat of a stream behind a full beat pops both.

At a frame start the parser waits until it sees 14 bytes or the end of the stream, copies them into a peek register and decides from that copy over three cycles:

- ``0xFD2FB528`` with the reserved bit clear, no dictionary ID and a window of at most 8 KiB is a decoded frame. The window is at most 8 KiB when the exponent of the window descriptor is below 3, or equal to 3 with a mantissa of 0. With Single_Segment_flag set it is the frame content size.
- ``0xFD2FB528`` otherwise is a software frame, and ``0x184D2A50`` to ``0x184D2A5F`` a skippable frame.
- Any other magic number starts a software packet that runs to the end of the stream.

A decoded frame is walked block by block. The header and the block headers are consumed, and each block's content becomes one unit (a raw block its bytes, an RLE block its one byte with the regenerated size, a compressed block its content with the frame's window size as its block size limit). The parser keeps the frame content size and the 4-byte checksum for the status stage.

A pass-through frame (skippable, software or unrecognised) becomes a byte stream from its magic number on. A software frame is walked through its block headers so that its end is found, and every consumed byte goes out.

The parser ends a frame early in these cases:

- The stream ends inside a block. The unit in progress ends with an empty beat, its record is marked cut, and the merge drops its bytes. An abort unit follows unless the block was the frame's last.
- The stream ends between blocks. An abort unit is sent. When the stream ends inside the checksum, the last unit has already gone, so no abort unit is sent and only the record is marked truncated.
- The stream ends before a data frame's header can be judged. The frame is taken as decoded and gets one abort unit, so its packet is empty and its code is 3.
- Fewer than 4 bytes are left at the end of a stream. They go out as a software packet with code 3.
- A block header has the reserved type, or a size above the window. An abort unit ends the frame with code 2, and the rest of the frame is walked and dropped.

Every frame leaves one record (kind, content size if present, checksum if present, truncated, corrupt) in a four-entry queue for the status stage. The parser waits at a frame start while that queue is full.

Dispatcher
^^^^^^^^^^

The dispatcher packs the parser's byte groups into lane beats of 8 bytes and sends each unit to the next lane in ring order, starting with lane 0 after reset. One set of output registers drives the block ports of all six lanes, and only the valid bit is per lane.

A pass-through frame is cut into units of exactly 8,192 bytes, the last one shorter. When a unit ends, a record (packet kind, last unit of its frame, cut short) goes into a 16-entry queue for the merge, in dispatch order.

The descriptor fields of the block port are used as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``blk_first``
     - ``blk_last``
   * - block of a decoded frame
     - first block
     - last block
   * - pass-through chunk
     - first chunk
     - always 0, because the end of a software or unrecognised frame is not known when its last chunk starts
   * - abort
     - no block of the frame was sent
     - 1

Merge
^^^^^

The merge reads the lanes' output ports in ring order, one whole unit from each, and needs no tags. ``out_ready`` is registered, so a four-beat queue takes the beats, and the merge switches to the next lane in the cycle after an end beat.

Each unit's bytes are packed into a 16-byte hold register. A beat leaves only when bytes beyond it arrive, so every beat but the last of a packet is full. The last beat leaves with ``m_axis_tlast`` when the frame's last unit ends, and a packet with no bytes is one beat with ``m_axis_tkeep`` 0. Decoded-frame bytes are packed in the same way into 8-byte words for the checker, and the last word of each frame carries 0 to 7 bytes and an end flag.

The output port registers load only from the head of a four-beat ring, so ``m_axis_tready`` drives just their load enable and the read pointer.

Each packet ends with a result (packet kind, error, length modulo 2^20) for the status stage.

Checker and finalizer
^^^^^^^^^^^^^^^^^^^^^

The checker collects 8-byte words into 32-byte stripes. A complete stripe moves to an issue register, which feeds one word a cycle into the loop. The input multiply by PRIME64_2 is a three-cycle pipeline ahead of the loop. The loop itself takes four cycles, and the four accumulators take it in turn:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - select the accumulator (or its start value in a frame's first stripe), add the scaled word, rotate by 31
   * - 2
     - partial products of PRIME64_1, four carry-save trees of seven terms each
   * - 3
     - one carry-save tree from eight terms to two
   * - 4
     - carry-propagate add into the accumulator

Word k reads its accumulator no earlier than four cycles after word k-4, so the loop never stalls and the checker takes 8 bytes every cycle. Bytes that do not complete a stripe are never added, because a stripe enters the loop only once all four of its words are present.

PRIME64_1 is recoded into canonical signed digits, as in "Compensated CIC-Cosine Decimation Filter", section 2. Its 36 ones become 22 nonzero digits (positive digits at ``0xA040020208000A88``, negative digits at ``0x0208885082144001``). A negative digit adds the inverted shifted operand, and the ten ones that complete the two's complements are added as one more term. PRIME64_2 has 25 digits and uses the same tree, which has 28 slots.

At a frame end the checker writes a job with the frame length, the tail of up to 31 bytes and a flag for a frame of 32 bytes or more into a two-entry queue. The accumulators follow into a queue of their own 11 cycles later. By then the frame's last stripe has left the loop, and the next frame's first stripe has not yet written an accumulator.

The finalizer takes one job at a time. It merges the accumulators, adds the length, hashes the tail words, the 4-byte part and the single bytes, and mixes the digest. It multiplies by a constant with one add a cycle, two digit positions a step, because canonical signed digits are never adjacent. A multiply therefore takes 34 cycles and a frame at most about 1,080 cycles. A frame of 8 KiB takes 1,024 cycles in the checker, so frames below about 8 KiB can outrun the finalizer. The checker then stalls the merge while the job queue is full, and no frame is lost.

Status stage
^^^^^^^^^^^^

The status stage takes the parser record, the merge result and, for a decoded frame, the digest, all in frame order. The code is chosen by the first rule that applies:

.. list-table::
   :header-rows: 1

   * - Rule
     - Code
   * - the frame is truncated, whatever its kind
     - 3
   * - skippable, software or unrecognised frame
     - 4, 5 or 6
   * - a lane error, a block header that the parser rejected, or a decoded length that differs from the frame content size
     - 2
   * - the low 32 bits of the digest differ from the checksum
     - 1
   * - any other decoded frame
     - 0

The frame number counts frames since the core reset, and the length is the packet's byte count.

Register file
^^^^^^^^^^^^^

The registers, their addresses and their access timing are given in the interface description. The status FIFO stores its entries in ``clk`` registers and exchanges 5-bit Gray pointers through ``zdec_sync``. An entry is read only after its write pointer has crossed, so it is stable when ``pclk`` samples it.

The overflow flag is kept in ``clk``, where every dropped entry is seen, and it crosses to ``pclk`` as a level. A write of 1 to bit 1 of STATUS crosses back as a toggle.

A write to SNAPSHOT raises a request level. The counters block raises its acknowledge on the first ``clk`` edge at which it sees the request, and copies every counter on the next edge. SNAPSHOT_BUSY stays high until the acknowledge has fallen again in ``pclk``. The copies are read from ``pclk`` directly. They change only on the ``clk`` edge on which a copy loads them or the core reset clears them, and nothing holds a read off that edge, so a read at that moment can return a mix of old and new bits.

Resets
^^^^^^

``rst_n`` passes three flops in ``clk`` and ``apb_presetn`` three flops in ``pclk``, so assertion and release both change only at an edge of their own clock. The second flop of each chain gates the ports. ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are registers that load 0 whenever it is low. A port therefore closes in the cycle in which its logic enters reset and opens no earlier than the first cycle after it leaves.

The status FIFO and the snapshot handshake have a reset for each side, and the FIFO's ``clk`` side also has a hold:

- The hold is asserted with the core reset and stops pushes, until the ``clk`` side has seen the ``pclk`` side in reset.
- The ``pclk`` side is reset while the APB reset or the hold (synchronized into ``pclk``) is asserted, and clears the read pointer.
- The ``clk`` side is reset while the ``pclk`` side's reset (synchronized back into ``clk``) is asserted, and clears the write pointer.

In a core reset each side therefore clears its pointer only while the other side is held, and the ``clk`` side comes out last. An APB reset alone starts with the ``pclk`` side, which comes out with the APB logic. After a core reset, ``s_axis_tready`` stays low until the FIFO's ``clk`` side is out as well, or the first frame's entry would be dropped.

``scan_mode`` bypasses all synchronizers on the way to a reset. The hold resets no flop and has no bypass. The checker and the finalizer have their own clock gates, enabled while they hold work, while a word or job is offered, and while the core reset is asserted.

What was checked
^^^^^^^^^^^^^^^^

The unit benches in ``tb/unit`` run in Verilator with ``--binary --timing``. They read the packages of ``rtl`` first, then the other RTL files, the memory models of ``tb/models`` and the kit's clock-gate cell. Their vectors are written by the generators beside them into a scratch folder, for example ``python3 tb/unit/top_path_gen.py DIR/path``, and are named with ``+vectors=DIR/path``. Every bench ends with a line of passed and failed checks.

.. list-table::
   :header-rows: 1

   * - Bench
     - Content
     - Result
   * - ``top_xxh_tb``
     - 67 frames of 0 to 8,192 bytes, half back to back, digests from the Python model in ``top_xxh_gen.py``, random stalls of the finalizer
     - 67 passed, and a vector with one wrong digest fails
   * - ``top_status_tb``
     - registers, one wait state, pslverr, irq, overflow and W1C, snapshot, each reset alone with entries waiting, an access in the first cycle after the APB reset
     - 44 passed
   * - ``top_path_tb``
     - streams from ``top_path_gen.py`` with raw and RLE frames, an 8 KiB window over eight lanes, skippable frames that end on a chunk boundary, software frames, ten frames of 1 to 10 bytes, an unrecognised magic number, corrupt blocks, and truncation inside a block, inside the checksum and inside a header. With ``+reset_at=N`` the core reset is asserted alone after N input beats and the streams are offered again from the first cycle of ``s_axis_tready``.
     - 8,357 passed with the lanes, and 8,473 to 16,187 with a core reset after 1, 300, 5,000, 8,000 and 8,300 of the 8,638 beats. A parser that leaves ``s_axis_tready`` open for one cycle into the reset fails.

Not built
^^^^^^^^^

- The top's own scan chains (``scan_out[27:24]`` is tied to 0 until layout stitches them).
- ``blk_last`` of pass-through chunks (see the table above).
