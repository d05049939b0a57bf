#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import gen_cases as gc
import stream_writer as sw
import zdec_model as zm
import zstd_decode as zd

ROOT = Path(__file__).resolve().parent.parent
REPAIR = ROOT / "tests" / "cases" / "repair_format"
MAGIC = zd.ZSTD_MAGIC.to_bytes(4, "little")
KIB = gc.KIB

require = gc.require


# FRAMES

def software_raw_frame():
    """16 KiB window, one raw block of 100 bytes, no checksum."""
    return MAGIC + bytes([0x00, 0x20]) + sw.block_header("raw", 100, True) + bytes(range(100))


def software_content_size_frame():
    """16 KiB window and a content size of 0, one empty raw block."""
    return MAGIC + bytes([0x80, 0x20]) + bytes(4) + sw.block_header("raw", 0, True)


def software_reserved_frame():
    """8 KiB window with the reserved bit set, one empty raw block."""
    return MAGIC + bytes([0x08, 0x18]) + sw.block_header("raw", 0, True)


def decoded_empty_last_frame():
    """8 KiB window, a raw block of 20 bytes and an empty raw last block."""
    return (MAGIC + bytes([0x00, 0x18]) + sw.block_header("raw", 20, False)
            + b"zdec raw block 20 B." + sw.block_header("raw", 0, True))


def libzstd_empty_frame():
    frame = sw.zstandard.ZstdCompressor().compress(b"")
    require(frame == MAGIC + bytes.fromhex("2000010000"), f"libzstd wrote {frame.hex()}")
    return frame


def next_frame():
    return gc.valid(sw.libzstd_frame([sw.LogText(3100).take(300)]))


def window_block_frame(match_length):
    """1 KiB window and one compressed block of raw literals "abcd" and one
    sequence of 4 literals and a match at offset 4."""
    literals, _ = sw.encode_literals(b"abcd", "raw")
    sequences, _ = sw.encode_sequences([(4, match_length, 4 + 3)], ("predefined",) * 3,
                                       [None] * 3)
    body = literals + sequences
    return MAGIC + bytes([0x00, 0x00]) + sw.block_header("compressed", len(body), True) + body


def offset_frame(raw_sizes, literal_count, match_length, offset):
    """1 KiB window, no checksum: raw blocks of random bytes, then a last
    compressed block of raw literals and one sequence at the given offset."""
    data = random.Random(KIB).randbytes(sum(raw_sizes) + literal_count)
    builder = sw.FrameBuilder(window_size=KIB, checksum=False, content_size=False)
    start = 0
    for size in raw_sizes:
        builder.raw(data[start:start + size])
        start += size
    literals, _ = sw.encode_literals(data[start:], "raw")
    sequences, _ = sw.encode_sequences([(literal_count, match_length, offset + 3)],
                                       ("predefined",) * 3, [None] * 3)
    if offset > KIB:
        builder.corrupt_body(literals + sequences)
    else:
        builder.compressed_body(literals + sequences)
    return builder.frame()


def single_segment_frame():
    """Single segment, content size 1,500 and no checksum: a raw block of
    1,450 random bytes, then a compressed block of 10 raw literals and a
    match of 40 bytes at offset 1,400."""
    data = random.Random(1500).randbytes(1460)
    builder = sw.FrameBuilder(window_size=1500, checksum=False, single_segment=True)
    builder.raw(data[:1450])
    builder.sequences_block(data[1450:], [(10, 40, 1400 + 3)], "raw")
    return builder.frame()


def empty_literals_frame():
    """Raw "xy", compressed literals of regenerated size 0 in one stream of
    its end bit alone and no sequences, raw "z"."""
    builder = sw.FrameBuilder(checksum=True, content_size=False)
    builder.raw(b"xy")
    builder.compressed_body(bytes.fromhex("02c00081100100"), b"")
    builder.raw(b"z")
    return builder.frame()


def empty_treeless_frame():
    """Huffman literals and no sequences, then treeless literals of
    regenerated size 0 on that table, then raw "z"."""
    builder = sw.FrameBuilder(checksum=True, content_size=False)
    builder.sequences_block(b"treeless after huffman", [], "huffman", 1)
    builder.compressed_body(bytes.fromhex("0340000100"), b"")
    builder.raw(b"z")
    return builder.frame()


# CHECKS

def software(frame):
    header = zd.parse_frame_header(frame, 0)
    require(header.reserved or header.window_size > zm.WINDOW_LIMIT, "frame would be decoded")
    require(not header.checksum_flag, "frame has a checksum")
    # libzstd refuses the reserved bit, as the model's decoder does
    sw.check_stream(frame, valid=not header.reserved)
    return frame


def decoded(frame):
    gc.valid(frame)
    header = zd.parse_frame_header(frame, 0)
    require(not header.checksum_flag, "frame has a checksum")
    return frame


def beyond_window(frame):
    """A frame that is corrupt only for an offset beyond its window. The
    model's decoder tests the frame's start first, so the offset reaches no
    further back than that. libzstd decodes such a frame, so it checks only
    the blocks before the bad one."""
    result = zd.decode_frame(frame)
    require(result.truncated is None and result.error is not None
            and "beyond the window" in result.error, f"model gives {result.error}")
    theirs = sw.libzstd_decompress(frame)
    require(theirs[:result.good_bytes] == bytes(result.content), "decoders disagree")
    return frame


# CASES
# Each case gives its streams and the codes that the interface asks for,
# which the model must give too.

def case_end_software_raw():
    return [software(software_raw_frame())], [5]


def case_end_software_empty():
    return [software(software_content_size_frame())], [5]


def case_end_software_reserved():
    return [software(software_reserved_frame())], [5]


def case_end_decoded_empty_last():
    return [decoded(decoded_empty_last_frame())], [0]


def case_end_empty_input():
    return [decoded(libzstd_empty_frame())], [0]


END_CASES = [case_end_software_raw, case_end_software_empty, case_end_software_reserved,
             case_end_decoded_empty_last, case_end_empty_input]


def case_end_control():
    follow = next_frame()
    streams = []
    codes = []
    for case in END_CASES:
        [stream], [code] = case()
        streams.append(stream + follow)
        codes += [code, 0]
    return streams, codes


def case_window_over():
    frame = gc.corrupt(window_block_frame(2000))
    require(zd.decode_frame(frame).blocks[0].size == 11, "block is not 11 bytes")
    return [frame], [2]


def case_window_exact():
    frame = decoded(window_block_frame(1020))
    require(len(zd.decompress(frame)) == 1024, "block does not fill the window")
    return [frame], [0]


def case_offset_over_window():
    frame = beyond_window(offset_frame([1000, 1000], 4, 16, 1500))
    require(zd.decode_frame(frame).blocks[2].max_offset == 1500, "offset is not 1,500")
    return [frame], [2]


def case_offset_at_window():
    frame = decoded(offset_frame([1000, 1000], 4, 16, KIB))
    require(zd.decode_frame(frame).blocks[2].max_offset == KIB, "offset is not the window")
    return [frame], [0]


def case_offset_over_window_literals():
    frame = beyond_window(offset_frame([100], 1000, 20, KIB + 1))
    require(zd.decode_frame(frame).blocks[1].max_offset == KIB + 1, "offset is not 1,025")
    return [frame], [2]


def case_offset_at_window_literals():
    frame = decoded(offset_frame([100], 1000, 20, KIB))
    require(len(zd.decompress(frame)) == 1120, "frame is not 1,120 bytes")
    return [frame], [0]


def case_offset_single_segment():
    frame = decoded(single_segment_frame())
    result = zd.decode_frame(frame)
    require(result.header.single_segment and result.header.window_size == 1500,
            "window is not a content size of 1,500")
    require(result.blocks[1].max_offset == 1400 and len(result.content) == 1500,
            "frame is not 1,500 bytes with an offset of 1,400")
    return [frame], [0]


def case_empty_literals():
    frame = gc.valid(empty_literals_frame())
    block = zd.decode_frame(frame).blocks[1]
    require(block.literal_mode == "huffman" and block.literals == 0, "block 1 is not empty Huffman")
    return [frame], [0]


def case_empty_treeless():
    frame = gc.valid(empty_treeless_frame())
    block = zd.decode_frame(frame).blocks[1]
    require(block.literal_mode == "treeless" and block.literals == 0, "block 1 is not empty treeless")
    return [frame], [0]


CASE_LIST = {
    "end_software_raw": case_end_software_raw,
    "end_software_empty": case_end_software_empty,
    "end_software_reserved": case_end_software_reserved,
    "end_decoded_empty_last": case_end_decoded_empty_last,
    "end_empty_input": case_end_empty_input,
    "end_control": case_end_control,
    "window_over": case_window_over,
    "window_exact": case_window_exact,
    "offset_over_window": case_offset_over_window,
    "offset_at_window": case_offset_at_window,
    "offset_over_window_literals": case_offset_over_window_literals,
    "offset_at_window_literals": case_offset_at_window_literals,
    "offset_single_segment": case_offset_single_segment,
    "empty_literals": case_empty_literals,
    "empty_treeless": case_empty_treeless,
}


# FILES

README = """Format repair test vectors of zdec
==================================

These cases hold data frames that end exactly where their stream ends,
blocks that decode to more than a window below 8 KiB, offsets beyond such a
window, and compressed literals of regenerated size 0. They are written by
``model/gen_repair_format_cases.py``, and ``make repair-format-cases`` fails
when the files here differ from what the generator writes. The expected
results come from the engine model of the interface specification, and the
generator stops unless the model gives the status codes listed below. Every
decodable frame is read by both the model's own decoder and libzstd. A
corrupt frame is refused by both, except where its only fault is an offset
beyond the window. libzstd decodes such a frame, so its output is compared
with the model's only up to the corrupt block. The file format is that of the
top-level cases (see *Test vectors of zdec*, section File format), and ``make
repair-format-test`` runs each case on the chain testbench
``tb/chain/zdec_chain_tb.sv``.

The codes follow the interface (*Interface of zdec*, sections Input stream
and Status entries). A frame that is complete when its stream ends is not
truncated. The block size limit of a decoded frame is its window size, for
the decoded size of a block as well as for its Block_Size (RFC 8878, section
3.1.1.2.4). An offset reaches back at most the window size, whether its
source lies in the same block or an earlier one, and with Single_Segment_flag
set the window size is the frame content size. A single Huffman stream with
an empty content holds its end bit alone and is legal (RFC 8878, section
3.1.1.3.1.1).

Cases
-----

In the first five cases, one frame without a checksum is the whole stream,
with ``s_axis_tlast`` on its last byte.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Codes
   * - ``end_software_raw``
     - a software frame with a 16 KiB window and one raw block of 100 bytes
       (109 bytes)
     - 5
   * - ``end_software_empty``
     - a software frame with a 16 KiB window, a content size of 0 and one
       empty raw block (13 bytes)
     - 5
   * - ``end_software_reserved``
     - a software frame with an 8 KiB window, the reserved bit set and one
       empty raw block (9 bytes)
     - 5
   * - ``end_decoded_empty_last``
     - a decoded frame with an 8 KiB window of a raw block of 20 bytes and an
       empty raw last block
     - 0
   * - ``end_empty_input``
     - the frame that libzstd writes for an empty input: single segment,
       content size 0 and one empty raw block, with an empty packet
     - 0
   * - ``end_control``
     - the five frames above, each followed in its stream by a libzstd frame
       of 300 bytes with a checksum
     - 5, 0, 5, 0, 5, 0, 0, 0, 0, 0
   * - ``window_over``
     - a frame with a 1 KiB window and no checksum, whose one compressed
       block of 11 bytes holds raw literals ``abcd`` and one sequence of 4
       literals, match length 2,000 and offset 4, and decodes to 2,004 bytes.
       The packet may hold undefined bytes, and the status mask leaves out
       the length.
     - 2
   * - ``window_exact``
     - the same frame with match length 1,020, which decodes to exactly the
       window of 1,024 bytes
     - 0
   * - ``offset_over_window``
     - a frame with a 1 KiB window and no checksum of two raw blocks of 1,000
       random bytes and a compressed block of 4 raw literals and one sequence
       of 4 literals, match length 16 and offset 1,500. The offset lies
       within the 2,004 bytes decoded so far. The packet and status are
       checked as for ``window_over``.
     - 2
   * - ``offset_at_window``
     - the same frame with offset 1,024, which decodes to 2,020 bytes
     - 0
   * - ``offset_over_window_literals``
     - a frame with a 1 KiB window and no checksum of a raw block of 100
       random bytes and a compressed block of 1,000 raw literals and one
       sequence of 1,000 literals, match length 20 and offset 1,025, which
       reaches into the raw block
     - 2
   * - ``offset_at_window_literals``
     - the same frame with offset 1,024, which decodes to 1,120 bytes
     - 0
   * - ``offset_single_segment``
     - a single-segment frame with a content size of 1,500 and no checksum,
       of a raw block of 1,450 random bytes and a compressed block of 10 raw
       literals and one sequence of 10 literals, match length 40 and offset
       1,400
     - 0
   * - ``empty_literals``
     - a frame with an 8 KiB window and a checksum of three blocks: raw
       ``xy``, a compressed block ``02 c0 00 81 10 01 00`` (compressed
       literals in one stream, regenerated size 0, compressed size 3, direct
       weights 1 and 0, a stream of its end bit alone, no sequences) and raw
       ``z``
     - 0
   * - ``empty_treeless``
     - a frame with an 8 KiB window and a checksum of three blocks: Huffman
       literals in one stream and no sequences, a compressed block
       ``03 40 00 01 00`` (treeless literals on that table, regenerated size
       0, compressed size 1, no sequences) and raw ``z``
     - 0

Counters are exact in every case but ``window_over``,
``offset_over_window`` and ``offset_over_window_literals``, where only the
frame codes are checked.
"""


def write_hex(path, lines, digits, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}, generated by model/gen_repair_format_cases.py\n")
        for word in lines:
            handle.write(f"{word:0{digits}x}\n")


def write_case(name, streams, directory):
    result = zm.run_engine(streams)
    write_hex(directory / f"{name}_in.hex", zm.input_lines(streams), 40, f"{name}: input beats")
    write_hex(directory / f"{name}_out.hex", zm.output_lines(result.packets), 40,
              f"{name}: expected output beats")
    write_hex(directory / f"{name}_status.hex", zm.status_lines(result), 16,
              f"{name}: status entries and masks")
    write_hex(directory / f"{name}_counts.hex", zm.count_lines(result), 16,
              f"{name}: lane units and lookups, checker bytes and frames, exact flag")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the format repair test vectors.")
    parser.add_argument("cases", nargs="*", help="case names (all when none)")
    parser.add_argument("--out", type=Path, default=REPAIR)
    parser.add_argument("--units", action="store_true", help="list every frame and its units")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.cases or list(CASE_LIST):
        streams, codes = CASE_LIST[name]()
        result = write_case(name, streams, args.out)
        given = [entry.code for entry in result.status]
        require(given == codes, f"{name}: the model gives codes {given}, the interface {codes}")
        print(gc.summary(name, streams, result))
        if args.units:
            print(gc.unit_listing(result))
    (args.out / "README.rst").write_text(README)
    return 0


if __name__ == "__main__":
    sys.exit(main())
