#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import stream_writer as sw
import zdec_model as zm
import zstd_decode as zd

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
KIB = 1024


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# FRAME HELPERS

def valid(frame):
    sw.check_stream(frame)
    return frame


def software_valid(frame, dict_free=None):
    """A frame that only the model decoder reads as it stands. libzstd checks
    the same blocks under the header given in dict_free."""
    ours = zd.decompress(frame)
    if dict_free is not None:
        require(ours == sw.check_stream(dict_free), "software frame differs")
    return frame


def corrupt(frame):
    sw.check_stream(frame, valid=False)
    result = zd.decode_frame(frame)
    require(result.error is not None and result.truncated is None, "corrupt frame not refused")
    return frame


def truncated(frame, where):
    result = zd.decode_frame(frame)
    require(result.truncated == where, f"frame truncated at {result.truncated}, not {where}")
    reader = sw.zstandard.ZstdDecompressor().decompressobj()
    reader.decompress(frame)
    require(not reader.eof, "libzstd reads a truncated frame to its end")
    return frame


def chunks_of(data, sizes):
    out = []
    pos = 0
    for size in sizes:
        out.append(data[pos:pos + size])
        pos += size
    require(pos == len(data), "chunk sizes do not cover the data")
    return out


def log_frame(text, sizes, level=3, **options):
    data = text.take(sum(sizes))
    return valid(sw.libzstd_frame(chunks_of(data, sizes), level, **options))


def block_sizes(rng, count, low=1 * KIB, high=8 * KIB):
    return [rng.randrange(low, high + 1) for _ in range(count)]


# CASES

def case_formats():
    text = sw.LogText(101)
    frames = []

    # libzstd frames: sizes 1 to 7 mod 8, an empty last block, small windows
    frames.append(log_frame(text, [1001, 2050, 3003], 3))
    frames.append(log_frame(text, [4100, 5125], 9, content_size=False, last_empty=True))
    frames.append(log_frame(text, [1026, 1027, 1028, 1029, 1030], 3, window_log=10,
                            checksum=False))
    frames.append(log_frame(text, [5006], 3))
    frames.append(log_frame(text, [2007, 3000], -5, checksum=False))
    frames.append(log_frame(text, [8192, 8192, 700], 12, last_empty=True))
    frames.append(valid(sw.libzstd_frame([b""], 3)))

    # treeless and repeat-mode blocks on six lanes in a row, behind a raw block
    builder = sw.FrameBuilder()
    builder.content_block(text.take(3001), "huffman", 4, "direct", ("compressed",) * 3)
    builder.raw(text.take(1003))
    builder.content_block(text.take(2005), "treeless", 4, modes=("repeat",) * 3)
    builder.content_block(text.take(700), "treeless", 1, modes=("repeat", "predefined", "repeat"))
    builder.content_block(text.take(1999), "treeless", 4, modes=("repeat",) * 3)
    builder.content_block(text.take(2500), "treeless", 4, modes=("compressed", "repeat", "repeat"))
    builder.content_block(text.take(1800), "treeless", 4, modes=("repeat",) * 3)
    builder.content_block(text.take(600), "treeless", 1, modes=("repeat",) * 3)
    builder.rle(ord("-"), 777)
    literals = text.take(1530)
    builder.sequences_block(literals, [], "huffman", 4, "fse", expected=literals)
    frames.append(valid(builder.frame(last_empty=True)))

    # single segment with a one-byte content size, no checksum
    builder = sw.FrameBuilder(checksum=False, single_segment=True)
    builder.content_block(text.take(200), "huffman", 1)
    frames.append(valid(builder.frame()))

    # RLE sequence modes, RLE and raw literals, a full-size RLE block
    builder = sw.FrameBuilder(content_size=False)
    builder.raw(text.take(1000))
    builder.sequences_block(b"x" * 155, [(3, 6, 70 + i) for i in range(50)], "rle",
                            modes=("rle",) * 3)
    builder.sequences_block(text.take(13), [(13, 20, 400)], "raw")
    builder.rle(0x20, 8192)
    builder.sequences_block(b"=" * 7, [], "rle", expected=b"=" * 7)
    builder.content_block(text.take(4001), "huffman", 4, "fse",
                          ("predefined", "compressed", "predefined"))
    frames.append(valid(builder.frame()))

    # sequence tables carried over raw and RLE blocks, with no Huffman table in the frame
    frames.append(forwarded_tables_frame(text, rle_first=False))
    frames.append(forwarded_tables_frame(text, rle_first=True))

    # the first repeat offset less one, on every lane
    frames.append(repeat_minus_one_frame(text))

    # literal counts of 1 to 7 mod 8 in one frame, four streams not a multiple of 32
    builder = sw.FrameBuilder()
    for count in (1025, 1538, 2051, 516, 1029, 2054, 1031):
        literals = text.take(count)
        builder.sequences_block(literals, [], "huffman" if count > 600 else "raw",
                                4 if count > 600 else 1, expected=literals)
    frames.append(valid(builder.frame()))

    # an empty frame from the writer, without content size or checksum
    builder = sw.FrameBuilder(checksum=False, content_size=False)
    frames.append(valid(builder.frame(last_empty=True)))

    # tiny frames, so that more than 16 status entries are written
    frames.append(sw.skippable_frame(b""))
    for size in (1, 2, 3, 4, 5, 6, 7):
        frames.append(log_frame(text, [size], 3, checksum=size % 2 == 1))
    builder = sw.FrameBuilder(checksum=False)
    builder.rle(ord("z"), 300)
    frames.append(valid(builder.frame()))
    builder = sw.FrameBuilder()
    builder.raw(b"fcs")
    frames.append(valid(builder.frame()))

    stream = sw.seekable_stream(frames)
    valid(stream)
    rng = random.Random(7)
    return [stream], (lambda beat: rng.choice([0] * 20 + [1, 2, 5, 17])), None


def forwarded_tables_frame(text, rle_first):
    """Thirteen blocks, compressed with raw literals and raw or RLE in turn.
    Each compressed block after the first repeats all three sequence tables,
    which reach it through the lane of the block in between. The frame has an
    odd block count, so two of them in a row put the compressed blocks on
    every lane."""
    builder = sw.FrameBuilder()
    modes = ("compressed",) * 3
    for index in range(13):
        if index % 2 == 0:
            info = builder.content_block(text.take(420 + 37 * index), "raw", modes=modes)
            require(info.sequences > 0, "block without sequences cannot repeat its tables")
            modes = ("repeat",) * 3
        elif (index // 2) % 2 == int(rle_first):
            builder.raw(text.take(150 + 11 * index))
        else:
            builder.rle(ord("#"), 90 + index)
    return valid(builder.frame())


def repeat_minus_one_frame(text):
    """Seven blocks in a row with matches at offset value 3 and no literals
    (the first repeat offset less one), each followed by a match at the first
    repeat offset. The last match of a block is of the first kind, so the next
    block starts from the repeat offsets it leaves."""
    builder = sw.FrameBuilder()
    for index in range(7):
        literals = text.take(300 + 13 * index)
        sequences = [(20, 6, 1), (60, 6, 40 + index + 3), (0, 5, 3), (25, 7, 1), (0, 4, 3),
                     (30, 6, 1), (0, 5, 3)]
        builder.sequences_block(literals, sequences, "huffman" if index % 2 else "raw")
    return valid(builder.frame())


LITERAL_KINDS = [("raw", None, False), ("rle", None, False), ("huffman", "direct", False),
                 ("huffman", "direct", True), ("huffman", "fse", False), ("huffman", "fse", True),
                 ("treeless", None, False), ("treeless", None, True)]


def formats_gaps(result):
    """Features that the formats case must hold and this result lacks."""
    blocks = [block for frame in result.frames for block in frame.blocks]
    compressed = [block for block in blocks if block.kind == "compressed"]
    gaps = []
    kinds = {block.kind for block in blocks}
    for kind in ("raw", "rle", "compressed"):
        if kind not in kinds:
            gaps.append(f"{kind} block")
    literal = {(b.literal_mode, b.weights_mode, b.four_streams) for b in compressed}
    for wanted in LITERAL_KINDS:
        if wanted not in literal:
            gaps.append(f"literal section {wanted}")
    for index, (name, *_) in enumerate(zd.SEQUENCE_FIELDS):
        used = {b.sequence_modes[index] for b in compressed if b.sequence_modes}
        for mode in zd.MODE_NAMES:
            if mode not in used:
                gaps.append(f"{name} table in {mode} mode")
    if not any(b.sequences == 0 for b in compressed):
        gaps.append("block without sequences")
    for residue in range(1, 8):
        if not any(b.literals % 8 == residue for b in compressed):
            gaps.append(f"literal count of {residue} mod 8")
        if not any(b.decoded % 8 == residue for b in blocks):
            gaps.append(f"block size of {residue} mod 8")
    if not any(b.four_streams and b.literals % 32 for b in blocks):
        gaps.append("four-stream section off a multiple of 32")
    if not any(b.last and b.kind == "raw" and b.size == 0 and b.index > 0 for b in blocks):
        gaps.append("multi-block frame with an empty last block")

    treeless_lanes = set()
    repeat_lanes = set()
    behind_raw = False
    for frame in result.frames:
        for index, block in enumerate(frame.blocks):
            lane = frame.units[index].lane
            if block.literal_mode == "treeless":
                treeless_lanes.add(lane)
                behind_raw |= index > 0 and frame.blocks[index - 1].kind == "raw"
            if block.sequence_modes and "repeat" in block.sequence_modes:
                repeat_lanes.add(lane)
    for lane in range(zm.LANES):
        if lane not in treeless_lanes:
            gaps.append(f"treeless block on lane {lane}")
        if lane not in repeat_lanes:
            gaps.append(f"repeat-mode block on lane {lane}")
    if not behind_raw:
        gaps.append("treeless block behind a raw block")
    return gaps


def check_formats(result):
    gaps = formats_gaps(result)
    require(not gaps, "formats case lacks: " + ", ".join(gaps))


def case_workload():
    text = sw.LogText(202)
    rng = random.Random(202)
    frames = []
    plans = [[8 * KIB], [8 * KIB] * 32, block_sizes(rng, 16), [8 * KIB] * 8,
             block_sizes(rng, 24, 4 * KIB), [2 * KIB] * 10, block_sizes(rng, 32),
             [8 * KIB] * 4, block_sizes(rng, 12, 6 * KIB), [8 * KIB] * 20, block_sizes(rng, 5),
             [8 * KIB] * 3]
    for index, sizes in enumerate(plans):
        frames.append(log_frame(text, sizes, 5, content_size=index % 3 != 1,
                                checksum=index % 4 != 2, last_empty=index % 5 == 3))
    stream = sw.seekable_stream(frames)
    decoded = len(sw.check_stream(stream))
    require(decoded >= 1024 * KIB, f"workload decodes to {decoded} bytes")
    require(4.5 <= decoded / len(stream) <= 6.5, f"workload ratio {decoded / len(stream):.2f}")
    return [stream], None, f"{decoded} bytes decoded from {len(stream)}"


def case_long_frame():
    text = sw.LogText(303)
    frame = log_frame(text, [8 * KIB] * 128, 5)
    return [frame], None, f"{len(frame)} bytes in"


def case_passthrough():
    text = sw.LogText(404)
    rng = random.Random(404)
    first = []
    first.append(sw.skippable_frame(b"seek table placeholder", 3))
    first.append(log_frame(text, [3000, 2000], 3))

    # window of 16 KiB, over 8 KiB of compressed data
    data = text.take(48 * KIB) + rng.randbytes(4 * KIB)
    wide = valid(sw.libzstd_frame([data], 1, window_log=14))
    require(zd.parse_frame_header(wide, 0).window_size == 16 * KIB and len(wide) > 8 * KIB,
            "software frame not as intended")
    first.append(wide)
    first.append(log_frame(text, [1500], 3))

    # dictionary ID, blocks that do not use a dictionary
    dict_builder = sw.FrameBuilder(dict_id=0x1234)
    plain_builder = sw.FrameBuilder()
    block_text = text.take(2000)
    for builder in (dict_builder, plain_builder):
        builder.raw(b"dictionary frame\n")
        builder.content_block(block_text, "huffman", 4)
    first.append(software_valid(dict_builder.frame(), plain_builder.frame()))

    first.append(sw.skippable_frame(rng.randbytes(20 * KIB), 0xA))

    # reserved bit set: both decoders refuse it, the engine passes it on
    reserved_builder = sw.FrameBuilder(reserved=True)
    plain_builder = sw.FrameBuilder()
    block_text = text.take(1200)
    for builder in (reserved_builder, plain_builder):
        builder.content_block(block_text, "huffman", 1)
    reserved = reserved_builder.frame()
    sw.check_stream(reserved, valid=False)
    require("reserved bit" in zd.decode_frame(reserved).error, "reserved bit not seen")
    valid(plain_builder.frame())
    first.append(reserved)

    # single segment whose content size is above 8 KiB
    builder = sw.FrameBuilder(single_segment=True, window_size=12000)
    builder.content_block(text.take(6000), "huffman", 4)
    builder.content_block(text.take(6000), "treeless", 4, modes=("repeat",) * 3)
    single = valid(builder.frame())
    require(zd.parse_frame_header(single, 0).window_size == 12000, "single segment window")
    first.append(single)

    # windows of 7 KiB (decoded, with a block of exactly that size) and 9 KiB
    for window, sizes in ((7 * KIB, [7 * KIB, 3000]), (9 * KIB, [5000, 5000])):
        builder = sw.FrameBuilder(window_size=window)
        for size in sizes:
            builder.content_block(text.take(size), "huffman", 4)
        first.append(valid(builder.frame()))

    first.append(log_frame(text, [700, 800], 3))
    first.append(b"\x00\x01\x02\x03" + rng.randbytes(9 * KIB + 5))

    second = [log_frame(text, [4000, 4000], 3)]
    second.append(sw.seek_table(second))
    gap_rng = random.Random(405)
    return ([b"".join(first), b"".join(second)],
            (lambda beat: gap_rng.choice([0] * 12 + [3, 40])), None)


def case_errors():
    text = sw.LogText(505)
    streams = []

    # corrupt blocks, a corrupt block followed by a raw one, a checksum mismatch
    first = [log_frame(text, [2000, 3000], 3)]
    frame = sw.libzstd_frame(chunks_of(text.take(8 * KIB), [2 * KIB] * 4), 3)
    first.append(corrupt(sw.clear_end_mark(frame, 2)))
    first.append(log_frame(text, [1800], 3))

    first.append(_offset_frame(text))
    first.append(log_frame(text, [2500, 2500], 3, checksum=False))

    builder = sw.FrameBuilder()
    builder.content_block(text.take(3000), "huffman", 4)
    donor = sw.FrameBuilder()
    donor.content_block(text.take(3000), "huffman", 4)
    broken = bytearray(donor.blocks[0][1])
    broken[-1] = 0
    builder.corrupt_body(bytes(broken))
    builder.raw(b"tail5")
    first.append(corrupt(builder.frame(content_size=None)))

    bad = sw.break_checksum(log_frame(text, [3000, 1000], 3))
    sw.check_stream(bad, valid=False)
    require(zd.decode_frame(bad).checksum_ok is False, "checksum mismatch not seen")
    first.append(bad)
    first.append(log_frame(text, [1000], 3))

    frame = sw.libzstd_frame(chunks_of(text.take(4 * 2048), [2048] * 4), 3)
    first.append(truncated(sw.cut_after_block(frame, 0), "between"))
    streams.append(b"".join(first))

    # Huffman tree descriptions that fail before the table exists, in blocks that are not last
    broken_trees = [_bad_tree_frame(text, "direct"), log_frame(text, [1400], 3),
                    _bad_tree_frame(text, "fse")]

    # truncated inside the checksum
    second = [log_frame(text, [1500, 1500], 3), log_frame(text, [900], 3)]
    frame = log_frame(text, [2200, 2200], 3)
    second.append(truncated(sw.cut_inside_checksum(frame), "checksum"))
    streams.append(b"".join(second))

    # truncated inside a block
    third = [log_frame(text, [1200], 3)]
    frame = sw.libzstd_frame(chunks_of(text.take(6000), [2000] * 3), 3)
    third.append(truncated(sw.cut_inside_block(frame, 1), "block"))
    streams.append(b"".join(third))

    streams.append(b"".join(broken_trees) + log_frame(text, [2100, 2100], 3)
                   + log_frame(text, [3333], 3))
    gap_rng = random.Random(506)
    return streams, (lambda beat: gap_rng.choice([0] * 10 + [2, 9])), None


def _bad_tree_frame(text, weights_mode):
    """Block 1 has its Huffman weights all zero (direct) or an accuracy log of 20
    (FSE), and a raw block follows it."""
    builder = sw.FrameBuilder()
    builder.content_block(text.take(2500), "huffman", 4, weights_mode)
    literals = text.take(1500)
    section, _ = sw.encode_literals(literals, "huffman", None, 4, weights_mode)
    sequences, _ = sw.encode_sequences([], ("predefined",) * 3, [None] * 3)
    body = bytearray(section + sequences)

    # tree description after a literals header of 3 to 5 bytes
    start = 3 + max(0, ((body[0] >> 2) & 3) - 1)
    if weights_mode == "direct":
        for index in range(start + 1, start + 1 + (body[start] - 127 + 1) // 2):
            body[index] = 0
    else:
        body[start + 1] |= 0x0F

    builder.corrupt_body(bytes(body))
    builder.raw(text.take(300))
    frame = corrupt(builder.frame(content_size=None))
    require("Huffman weights" in zd.decode_frame(frame).error, "tree fault not reported")
    return frame


def _offset_frame(text):
    """Block 0 reaches 500 bytes back after 10 literals."""
    literals = text.take(10)
    section, _ = sw.encode_literals(literals, "raw")
    sequences, _ = sw.encode_sequences([(10, 8, 503)], ("predefined",) * 3, [None] * 3)
    builder = sw.FrameBuilder()
    builder.corrupt_body(section + sequences)
    builder.raw(b"after the bad offset\n")
    frame = corrupt(builder.frame(content_size=None))
    require("offset" in zd.decode_frame(frame).error, "offset fault not reported")
    return frame


def case_order():
    text = sw.LogText(606)
    rng = random.Random(606)
    frames = []
    for size in (2000, 3000, 8 * KIB, 4500, 6000, 7001):
        frames.append(log_frame(text, [size], 3))
    frames.append(log_frame(text, [4 * KIB] * 7, 3))

    # ten 1 KiB blocks whose matches reach across most of the 8 KiB window
    period = text.take(7 * KIB + 300)
    data = (period * 2)[:10 * KIB]
    frame = valid(sw.libzstd_frame(chunks_of(data, [KIB] * 10), 12))
    reach = max(b.max_offset for b in zd.decode_frame(frame).blocks)
    require(reach > 7 * KIB, f"longest offset {reach}")
    frames.append(frame)

    # an 8 KiB raw block after an 8 KiB compressed block
    builder = sw.FrameBuilder()
    builder.compressed_body(sw.libzstd_first_block(text.take(8 * KIB)))
    builder.raw(rng.randbytes(8 * KIB))
    frame = valid(builder.frame())
    blocks = zd.decode_frame(frame).blocks
    require([(b.kind, b.decoded) for b in blocks] == [("compressed", 8 * KIB), ("raw", 8 * KIB)],
            "raw block not written")
    frames.append(frame)

    for index in range(6):
        frames.append(log_frame(text, block_sizes(rng, 3 + index, 1 * KIB, 3 * KIB), 3,
                                last_empty=index % 2 == 0))
    stream = sw.seekable_stream(frames)
    valid(stream)
    return [stream], None, None


def check_order(result):
    require(min(result.lane_units()) > 6, f"lane units {result.lane_units()}")


R6_LITERALS = 5192


def case_oversized():
    text = sw.LogText(707)
    rng = random.Random(707)
    frames = [log_frame(text, [3000, 3000], 3)]
    for literal_mode in ("huffman", "rle"):
        frames.append(oversized_frame(text, rng, literal_mode))
        frames.append(log_frame(text, [2500], 3))

    # the Huffman block once more on lanes 5, 2, 0, 4 and 1
    for between in (0, 1, 1, 0, 0):
        frames.append(oversized_frame(text, rng, "huffman"))
        if between:
            frames.append(log_frame(text, [2500], 3))

    # literals alone that fill the buffer, one block on each lane
    builder = sw.FrameBuilder()
    for count in (8192, 8191, 8186, 8177, 8160, 8155):
        literals = text.take(count)
        builder.sequences_block(literals, [], "huffman", 4, expected=literals)
    frames.append(valid(builder.frame()))
    return [b"".join(frames)], None, None


def oversized_frame(text, rng, literal_mode):
    """The R6 block between two content blocks: 5,192 literals and 1,000
    three-byte matches at offsets of 4,000 to 8,000 bytes, 8 KiB decoded."""
    builder = sw.FrameBuilder()
    builder.content_block(text.take(8 * KIB), "huffman", 4)
    if literal_mode == "huffman":
        literals = bytes(rng.choices(b"ab-c", weights=[60, 25, 10, 5], k=R6_LITERALS))
    else:
        literals = b"." * R6_LITERALS
    lengths = [rng.randrange(11) for _ in range(1000)]
    while sum(lengths) > R6_LITERALS:
        lengths[rng.randrange(1000)] = 0
    sequences = [(length, 3, rng.randrange(4000, 8000) + 3) for length in lengths]
    info = builder.sequences_block(literals, sequences, literal_mode, 4,
                                   modes=("predefined",) * 3)
    body = builder.blocks[-1][1]
    sequence_bytes = len(body) - _literals_section_size(body)
    require(info.decoded == 8 * KIB, f"R6 block decodes to {info.decoded}")
    require(len(body) <= 8 * KIB, "R6 block too large")
    if literal_mode == "huffman":
        require(R6_LITERALS + sequence_bytes > 8 * KIB,
                f"literals and sequences take only {R6_LITERALS + sequence_bytes} bytes")
    builder.content_block(text.take(1000), "treeless", 4)
    return valid(builder.frame())


def check_oversized(result):
    r6_lanes = set()
    full_lanes = set()
    for frame in result.frames:
        for index, block in enumerate(frame.blocks):
            lane = frame.units[index].lane
            if block.literal_mode != "huffman":
                continue
            if block.literals == R6_LITERALS:
                r6_lanes.add(lane)
            # above 1,019 literal words the section is kept even without sequences
            if block.sequences == 0 and block.literals > 1019 * 8:
                full_lanes.add(lane)
    for name, lanes in (("Huffman R6 block", r6_lanes), ("full block of literals", full_lanes)):
        missing = sorted(set(range(zm.LANES)) - lanes)
        require(not missing, f"no {name} on lanes {missing}")


def _literals_section_size(body):
    decoder = zd.FrameDecoder(zd.FrameHeader(zd.ZSTD_MAGIC, 0, window_size=8192))
    info = zd.BlockInfo(0, 0, "compressed", len(body), False)
    _, end = decoder.decode_literals(body, 0, len(body), info)
    return end


def case_a():
    text = sw.LogText(808)
    frames = [log_frame(text, [2000], 3), sw.skippable_frame(b"stream a marker", 1),
              log_frame(text, [2500, 2500], 3), log_frame(text, [1800, 900], 3)]
    return [b"".join(frames)], None, None


def case_b():
    text = sw.LogText(909)
    builder = sw.FrameBuilder()
    builder.content_block(text.take(1500), "huffman", 4)
    builder.raw(text.take(301))
    frames = [log_frame(text, [1200, 1300], 3), valid(builder.frame()),
              log_frame(text, [3100], 3, checksum=False)]
    gap_rng = random.Random(910)

    # the first beat goes in the first cycle after a reset, so it has no gap
    def gaps(beat):
        return gap_rng.choice([0] * 6 + [1, 4]) if beat else 0

    return [b"".join(frames)], gaps, None


# EXECUTOR QUEUE
# Long matches alternate with runs of short sequences, so that the sequences
# decoder sets the pace and the executor's command queue carries it through
# each long match. exec_queue keeps its long matches to 80 to 86 bytes.
# exec_queue_long takes 96 to 112 bytes: there the records overflow into the
# record queue in the literal buffer, which gives fewer than one record
# every two cycles while the decoder still writes to it, and the design
# misses the bound (an open item). Lengths are in bytes.
QUEUE_FRAMES = 6
QUEUE_LONG = (80, 87)
QUEUE_LONGER = (96, 113)
QUEUE_SHORTS = (20, 27)
QUEUE_OUTPUT = 8 * KIB - 64


def queue_sequences(text, rng, long_range):
    """Raw literals and sequences of one block of at most QUEUE_OUTPUT bytes.
    Short sequences come first, until the long matches have 256 bytes to
    reach into."""
    lengths = []
    offsets = []
    position = 0
    while True:
        period = [] if position < 256 else [(rng.randrange(4), rng.randrange(*long_range))]
        for _ in range(rng.randrange(*QUEUE_SHORTS)):
            period.append((rng.randrange(1, 4), rng.randrange(3, 6)))
        if position + sum(ll + ml for ll, ml in period) > QUEUE_OUTPUT:
            break
        for literal_length, match_length in period:
            written = position + literal_length
            if match_length > 8:
                offsets.append(rng.randrange(256, min(written, 4 * KIB) + 1))
            else:
                offsets.append(rng.randrange(1, min(written, 16) + 1))
            lengths.append((literal_length, match_length))
            position = written + match_length
    literals = text.take(sum(ll for ll, _ in lengths) + rng.randrange(8, 24))
    return literals, [(ll, ml, offset + 3) for (ll, ml), offset in zip(lengths, offsets)]


def queue_frames(seed, long_range):
    text = sw.LogText(seed)
    rng = random.Random(seed)
    frames = []
    for _ in range(QUEUE_FRAMES):
        builder = sw.FrameBuilder()
        builder.sequences_block(*queue_sequences(text, rng, long_range), "raw")
        frames.append(valid(builder.frame()))
    return [b"".join(frames)], None, None


def case_exec_queue():
    return queue_frames(1010, QUEUE_LONG)


def case_exec_queue_long():
    return queue_frames(1011, QUEUE_LONGER)


# a decoder that keeps the sequences of every block
class SequenceLog(zd.FrameDecoder):
    def __init__(self, header):
        super().__init__(header)
        self.log = []

    def decode_sequences(self, buf, pos, end, info):
        sequences = super().decode_sequences(buf, pos, end, info)
        self.log.append((info, sequences))
        return sequences


def sequence_lines(streams, result):
    """A head word for every compressed unit (1, lane, literals after the
    last sequence, sequence count), then a word for each of its sequences
    (literal length, match length)."""
    lengths = []
    for stream in streams:
        pos = 0
        while pos < len(stream):
            frame = zd.decode_frame(stream, pos)
            decoder = SequenceLog(frame.header)
            for block in frame.blocks:
                decoder.decode_block(stream, block)
            lengths.append(decoder.log)
            pos = frame.end
    lines = []
    for frame, log in zip(result.frames, lengths):
        require(len(frame.units) == len(log), f"frame {frame.number} has blocks without sequences")
        for unit, (info, sequences) in zip(frame.units, log):
            used = sum(ll for ll, _, _ in sequences)
            lines.append((1 << 60) | (unit.lane << 56) | ((info.literals - used) << 32) | len(sequences))
            lines += [(ll << 16) | ml for ll, ml, _ in sequences]
    return lines


CASE_LIST = {
    "formats": (case_formats, check_formats),
    "workload": (case_workload, None),
    "long_frame": (case_long_frame, None),
    "passthrough": (case_passthrough, None),
    "errors": (case_errors, None),
    "order": (case_order, check_order),
    "oversized": (case_oversized, check_oversized),
    "a": (case_a, None),
    "b": (case_b, None),
    "exec_queue": (case_exec_queue, None),
    "exec_queue_long": (case_exec_queue_long, None),
}

EXTRA_FILES = {
    "exec_queue": ("seq", sequence_lines, "sequence lengths of every unit"),
    "exec_queue_long": ("seq", sequence_lines, "sequence lengths of every unit"),
}


# FILES

def write_hex(path, lines, digits, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}, generated by model/gen_cases.py\n")
        for word in lines:
            handle.write(f"{word:0{digits}x}\n")


def write_case(name, streams, gaps, directory):
    result = zm.run_engine(streams)
    write_hex(directory / f"{name}_in.hex", zm.input_lines(streams, gaps), 40,
              f"{name}: input beats")
    write_hex(directory / f"{name}_out.hex", zm.output_lines(result.packets), 40,
              f"{name}: expected output beats")
    write_hex(directory / f"{name}_status.hex", zm.status_lines(result), 16,
              f"{name}: status entries and masks")
    write_hex(directory / f"{name}_counts.hex", zm.count_lines(result), 16,
              f"{name}: lane units and lookups, checker bytes and frames, exact flag")
    return result


def summary(name, streams, result):
    codes = {}
    for entry in result.status:
        codes[entry.code] = codes.get(entry.code, 0) + 1
    return (f"{name}: {len(streams)} stream(s), {sum(len(s) for s in streams)} bytes in, "
            f"{len(result.packets)} frames, codes {dict(sorted(codes.items()))}, "
            f"{len(result.units)} units, lanes {result.lane_units()}, "
            f"lookups {result.lane_lookups()}, checker bytes {result.checker_bytes}, "
            f"exact {result.exact}")


def unit_listing(result):
    lines = []
    for frame, entry in zip(result.frames, result.status):
        lines.append(f"  frame {frame.number} stream {frame.stream} at {frame.start}: "
                     f"{frame.kind}, status 0x{entry.word:08x} {frame.detail}".rstrip())
        for unit in frame.units:
            lines.append(f"    unit {unit.index} lane {unit.lane}: {unit.kind} {unit.size} bytes"
                         f", decoded {unit.decoded}, lookups {unit.huffman_lookups}"
                         + (", error" if unit.error else ""))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names (all when none)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--units", action="store_true", help="list every frame and its units")
    args = parser.parse_args(argv)
    names = args.cases or list(CASE_LIST)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        build, check = CASE_LIST[name]
        streams, gaps, note = build()
        result = write_case(name, streams, gaps, args.out)
        if name in EXTRA_FILES:
            kind, lines, title = EXTRA_FILES[name]
            write_hex(args.out / f"{name}_{kind}.hex", lines(streams, result), 16, f"{name}: {title}")
        if check:
            check(result)
        print(summary(name, streams, result) + (f", {note}" if note else ""))
        if args.units:
            print(unit_listing(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
