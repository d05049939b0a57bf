#!/usr/bin/env python3
"""Write the unit and expected-output files of the lane testbench, one folder a case."""

import argparse
import os
import random
import sys

import zstandard

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import stream_writer  # noqa: E402
import lit_cases  # noqa: E402

KIND_COMPRESSED = 0
KIND_RAW = 1
KIND_RLE = 2
KIND_PASS = 3
KIND_ABORT = 4


class Case:
    def __init__(self):
        self.units = []

    def add(self, kind, first, last, frame, payload, size=0, expect=b"", error=False):
        self.units.append((kind, first, last, frame, payload, size, expect, error))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        unit_words = [len(self.units)]
        expect_words = []
        for kind, first, last, frame, payload, size, expect, error in self.units:
            unit_words.append((kind << 61) | (first << 60) | (last << 59) | ((frame & 0xFF) << 51)
                              | (size << 37) | len(payload))
            unit_words += words(payload)
            expect_words.append((int(error) << 63) | len(expect))
            expect_words += words(expect)
        for name, values in (("units.hex", unit_words), ("expect.hex", expect_words)):
            with open(os.path.join(folder, name), "w") as handle:
                for value in values:
                    handle.write(f"{value:016x}\n")


def words(data):
    padded = data + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]


def log_text(rng, size):
    """Log-like text with repeated fields, so that matches reach back across blocks."""
    hosts = [f"node{rng.randrange(40):02d}" for _ in range(8)]
    verbs = ["GET", "PUT", "POST", "DELETE"]
    paths = [f"/api/v{rng.randrange(3)}/item/{rng.randrange(1000)}" for _ in range(30)]
    lines = []
    total = 0
    stamp = 1700000000
    while total < size:
        stamp += rng.randrange(3)
        line = (f"{stamp} {rng.choice(hosts)} {rng.choice(verbs)} {rng.choice(paths)} "
                f"status={rng.choice([200, 200, 200, 404, 500])} bytes={rng.randrange(100000)}\n")
        lines.append(line)
        total += len(line)
    return "".join(lines).encode()[:size]


def frame_blocks(frame):
    """Split one Zstandard frame into (block type, block content, block size) triples."""
    position = frame_header_length(frame)
    blocks = []
    while True:
        header = int.from_bytes(frame[position:position + 3], "little")
        position += 3
        block_type = (header >> 1) & 3
        block_size = header >> 3
        if block_type == 1:
            blocks.append((block_type, frame[position:position + 1], block_size))
            position += 1
        else:
            blocks.append((block_type, frame[position:position + block_size], block_size))
            position += block_size
        if header & 1:
            return blocks


def regenerated(frame_header, blocks):
    """Decoded bytes of each block, found by feeding the frame one block at a time."""
    decoder = zstandard.ZstdDecompressor().decompressobj()
    outputs = []
    previous = decoder.decompress(frame_header)
    # the last-block flag stays clear, so that the decoder gives each block's bytes without ending the frame
    for block_type, content, size in blocks:
        block_header = (size << 3) | (block_type << 1)
        outputs.append(decoder.decompress(block_header.to_bytes(3, "little") + content))
    assert previous == b""
    return outputs


def add_zstd_frame(case, frame_number, data, level):
    parameters = zstandard.ZstdCompressionParameters.from_level(
        level, window_log=13, write_checksum=0, write_content_size=1)
    frame = zstandard.ZstdCompressor(compression_params=parameters).compress(data)
    blocks = frame_blocks(frame)
    outputs = regenerated(frame[:frame_header_length(frame)], blocks)
    assert b"".join(outputs) == data
    kinds = {0: KIND_RAW, 1: KIND_RLE, 2: KIND_COMPRESSED}
    for index, ((block_type, content, size), output) in enumerate(zip(blocks, outputs)):
        case.add(kinds[block_type], int(index == 0), int(index == len(blocks) - 1), frame_number,
                 content, size=size if block_type == 1 else 0, expect=output)
    return blocks, outputs


def add_chained_frame(case, frame_number, pieces, level):
    """A frame cut into blocks at the given piece boundaries, so that small blocks chain across lanes."""
    parameters = zstandard.ZstdCompressionParameters.from_level(level, window_log=13, write_checksum=0)
    compressor = zstandard.ZstdCompressor(compression_params=parameters).compressobj()
    frame = b""
    for piece in pieces:
        frame += compressor.compress(piece)
        frame += compressor.flush(zstandard.COMPRESSOBJ_FLUSH_BLOCK)
    frame += compressor.flush(zstandard.COMPRESSOBJ_FLUSH_FINISH)
    blocks = frame_blocks(frame)
    outputs = regenerated(frame[:frame_header_length(frame)], blocks)
    assert b"".join(outputs) == b"".join(pieces)
    kinds = {0: KIND_RAW, 1: KIND_RLE, 2: KIND_COMPRESSED}
    for index, ((block_type, content, size), output) in enumerate(zip(blocks, outputs)):
        case.add(kinds[block_type], int(index == 0), int(index == len(blocks) - 1), frame_number,
                 content, size=size if block_type == 1 else 0, expect=output)


def pattern_text(rng, size):
    """Short repeating patterns, so that matches overlap their own output at offsets of 1 to 40."""
    out = bytearray()
    while len(out) < size:
        period = rng.choice([1, 2, 3, 5, 7, 8, 9, 15, 16, 17, 24, 31, 40])
        unit = bytes(rng.randrange(97, 123) for _ in range(period))
        out += unit * rng.randrange(2, 60)
        out += bytes(rng.randrange(256) for _ in range(rng.randrange(0, 12)))
    return bytes(out[:size])


def frame_header_length(frame):
    descriptor = frame[4]
    single_segment = (descriptor >> 5) & 1
    return (5 + (0 if single_segment else 1) + [0, 1, 2, 4][descriptor & 3]
            + [1 if single_segment else 0, 2, 4, 8][descriptor >> 6])


def case_basic(rng):
    case = Case()
    frame = 0
    for size in (0, 1, 7, 8, 9, 100, 1000, 8192):
        data = bytes(rng.randrange(256) for _ in range(size))
        case.add(KIND_RAW, 1, 1, frame, data, expect=data)
        frame += 1
    for size in (1, 13, 8192):
        byte = rng.randrange(256)
        case.add(KIND_RLE, 1, 1, frame, bytes([byte]), size=size, expect=bytes([byte]) * size)
        frame += 1
    for size in (1, 8, 8191, 8192):
        data = bytes(rng.randrange(256) for _ in range(size))
        case.add(KIND_PASS, 1, 1, frame, data, expect=data)
        frame += 1
    return case


def case_handoff(rng):
    """Frames of raw and RLE blocks, whose window goes from lane to lane."""
    case = Case()
    frame = 0
    plans = [
        [("raw", 3000), ("rle", 100), ("raw", 8192), ("raw", 5), ("rle", 4000)],
        [("raw", 1024)] * 9,
        [("rle", 7), ("raw", 8191), ("raw", 0), ("rle", 8192), ("raw", 13)],
    ]
    for plan in plans:
        for index, (kind, size) in enumerate(plan):
            first = int(index == 0)
            last = int(index == len(plan) - 1)
            if kind == "raw":
                data = bytes(rng.randrange(256) for _ in range(size))
                case.add(KIND_RAW, first, last, frame, data, expect=data)
            else:
                byte = rng.randrange(256)
                case.add(KIND_RLE, first, last, frame, bytes([byte]), size=size, expect=bytes([byte]) * size)
        frame += 1
    return case


def case_compressed(rng):
    """Zstandard frames of log text with 8 KiB windows, whose matches reach into earlier blocks."""
    case = Case()
    frame = 0
    for size, level in ((30000, 1), (50000, 3), (20000, 19), (9000, 6)):
        add_zstd_frame(case, frame, log_text(rng, size), level)
        frame += 1
    return case


def case_wrap(rng):
    """More than six units on each lane, mixed kinds, so that every history ring is reused."""
    case = Case()
    frame = 0
    for repeat in range(6):
        add_zstd_frame(case, frame, log_text(rng, rng.randrange(1000, 20000)), 3)
        frame += 1
        data = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 8193)))
        case.add(KIND_PASS, 1, 1, frame, data, expect=data)
        frame += 1
        byte = rng.randrange(256)
        size = rng.randrange(1, 8193)
        case.add(KIND_RLE, 1, 1, frame, bytes([byte]), size=size, expect=bytes([byte]) * size)
        frame += 1
    return case


def case_abort(rng):
    """Frames cut short by an abort unit, each followed by frames that must still decode."""
    case = Case()
    frame = 0
    data = bytes(rng.randrange(256) for _ in range(2000))
    case.add(KIND_RAW, 1, 0, frame, data, expect=data)
    case.add(KIND_RLE, 0, 0, frame, b"\x41", size=300, expect=b"\x41" * 300)
    case.add(KIND_ABORT, 0, 1, frame, b"", error=True)
    frame += 1
    case.add(KIND_ABORT, 1, 1, frame, b"", error=True)
    frame += 1
    add_zstd_frame(case, frame, log_text(rng, 12000), 3)
    frame += 1

    # a frame truncated after its first compressed block
    text = log_text(rng, 20000)
    parameters = zstandard.ZstdCompressionParameters.from_level(3, window_log=13, write_checksum=0)
    compressed = zstandard.ZstdCompressor(compression_params=parameters).compress(text)
    blocks = frame_blocks(compressed)
    outputs = regenerated(compressed[:frame_header_length(compressed)], blocks)
    kinds = {0: KIND_RAW, 1: KIND_RLE, 2: KIND_COMPRESSED}
    block_type, content, size = blocks[0]
    case.add(kinds[block_type], 1, 0, frame, content, size=size if block_type == 1 else 0, expect=outputs[0])
    case.add(KIND_ABORT, 0, 1, frame, b"", error=True)
    frame += 1

    # a later block presented as the first of its frame reaches before the frame start
    block_type, content, size = blocks[1]
    case.add(kinds[block_type], 1, 0, frame, content, size=size if block_type == 1 else 0, error=True)
    for index in range(2, len(blocks)):
        block_type, content, size = blocks[index]
        case.add(kinds[block_type], 0, int(index == len(blocks) - 1), frame, content,
                 size=size if block_type == 1 else 0, error=True)
    frame += 1

    # a block whose last sequences reach 12 KiB back, behind a slow first block, so that its window
    # description can be sent before the executor finds the offset above 8 KiB and the unit is killed
    earlier = log_text(rng, 8192)
    later = pattern_text(rng, 4096) + earlier[:1000]
    parameters = zstandard.ZstdCompressionParameters.from_level(3, window_log=14, write_checksum=0)
    compressor = zstandard.ZstdCompressor(compression_params=parameters).compressobj()
    stream = compressor.compress(earlier) + compressor.flush(zstandard.COMPRESSOBJ_FLUSH_BLOCK)
    stream += compressor.compress(later) + compressor.flush(zstandard.COMPRESSOBJ_FLUSH_FINISH)
    pair = frame_blocks(stream)
    assert [block[0] for block in pair] == [2, 2] and self_contained(pair[1][1])
    case.add(KIND_COMPRESSED, 1, 0, frame, pair[0][1], expect=earlier)
    case.add(KIND_COMPRESSED, 0, 0, frame, pair[1][1], error=True)
    case.add(KIND_RLE, 0, 1, frame, b"\x42", size=100, error=True)
    frame += 1
    add_zstd_frame(case, frame, log_text(rng, 9000), 1)
    return case


def self_contained(block):
    """Whether a compressed block has sequences and describes its own literal and sequence tables."""
    literal_type = block[0] & 3
    size_format = (block[0] >> 2) & 3
    if literal_type == 3:
        return False
    if literal_type in (0, 1):
        header = {0: 1, 2: 1, 1: 2, 3: 3}[size_format]
        regenerated_size = int.from_bytes(block[:header], "little") >> (3 if header == 1 else 4)
        section = header + (regenerated_size if literal_type == 0 else 1)
    else:
        header, width = {0: (3, 10), 1: (3, 10), 2: (4, 14), 3: (5, 18)}[size_format]
        value = int.from_bytes(block[:header], "little")
        section = header + ((value >> (4 + width)) & ((1 << width) - 1))
    count = block[section]
    if count == 0:
        return False
    modes = block[section + (1 if count < 128 else 2 if count < 255 else 3)]
    return all((modes >> shift) & 3 != 3 for shift in (6, 4, 2))


def case_chain(rng):
    """Frames of small and odd-sized blocks, whose 8 KiB window spans many earlier units."""
    case = Case()
    frame = 0
    text = log_text(rng, 24000)
    add_chained_frame(case, frame, [text[i:i + 1024] for i in range(0, len(text), 1024)], 3)
    frame += 1
    text = pattern_text(rng, 20000)
    sizes = [777, 1000, 3, 2500, 8192, 1, 640, 4100, 999]
    pieces = []
    position = 0
    for size in sizes:
        pieces.append(text[position:position + size])
        position += size
    add_chained_frame(case, frame, pieces, 19)
    frame += 1
    mixed = [log_text(rng, 3000), bytes(rng.randrange(256) for _ in range(2000)), b"\x20" * 3000,
             pattern_text(rng, 5000), log_text(rng, 7000)]
    add_chained_frame(case, frame, mixed, 3)
    frame += 1
    add_chained_frame(case, frame, [pattern_text(rng, 6000)], 1)
    return case


def oversized_literals(rng, size, alphabet, spread):
    symbols = bytes(range(97, 97 + alphabet))
    chances = [spread ** i for i in range(alphabet)]
    return bytes(rng.choices(symbols, chances, k=size))


def far_sequences(rng, literal_count, count):
    """Three-byte matches at offsets of 4,000 to 8,000 bytes, as in the block of finding R6."""
    lengths = [rng.randrange(11) for _ in range(count)]
    while sum(lengths) > literal_count:
        lengths[rng.randrange(count)] = 0
    return [(length, 3, rng.randrange(4000, 8000) + 3) for length in lengths]


def kept_room(literals, sequences, streams, by_bytes=True):
    """Room that an oversized block leaves for the literal region, None when it is not oversized.

    With by_bytes false, only blocks whose literals and sequences fit in bytes but not in words count.
    """
    section, _ = stream_writer.encode_literals(literals, "huffman", None, streams)
    sequence_section, _ = stream_writer.encode_sequences(sequences, ("predefined",) * 3, None)
    block_size = len(section) + len(sequence_section)
    words = (len(literals) + 7) // 8 + (block_size - 1) // 8 - len(section) // 8 + 1
    over_bytes = ((len(literals) + 7) & ~7) + len(sequence_section) > 8192
    if words <= 1020 or block_size > 8192 or over_bytes != by_bytes:
        return None
    return lit_cases.kept_plan(len(section), block_size)[0]


def add_builder_frame(case, frame_number, builder, broken=None):
    """The blocks of a frame builder as units; from the broken block on, every unit is an error unit."""
    position = 0
    content = builder.content
    count = len(builder.blocks)
    for index, (kind, body, info) in enumerate(builder.blocks):
        output = content[position:position + info.decoded]
        position += info.decoded
        error = broken is not None and index >= broken
        payload = body
        if broken == index:
            payload = bytearray(body)
            payload[broken_position(body)] ^= 0x01
            payload = bytes(payload)
        kinds = {"compressed": KIND_COMPRESSED, "raw": KIND_RAW}
        case.add(kinds[kind], int(index == 0), int(index == count - 1), frame_number, payload,
                 expect=b"" if error else output, error=error)


def broken_position(body):
    """A bit of the last Huffman stream whose flip is only found while that stream is decoded."""
    end = lit_cases.decode_section(body, True, None)[2]
    for position in range(end - 1, end // 2, -1):
        flipped = bytearray(body)
        flipped[position] ^= 0x01
        try:
            lit_cases.decode_section(bytes(flipped), True, None)
        except lit_cases.Corrupt as corrupt:
            if getattr(corrupt, "in_stream", False):
                return position
    raise ValueError("no bit gives a stream error")


def case_oversized(rng):
    """Blocks whose literals and sequences overflow the literal buffer, so that their literals are decoded in phase 4."""
    case = Case()
    text = stream_writer.LogText(rng.randrange(1000))
    frame = 0

    # the block of finding R6, four streams, a wide region
    builder = stream_writer.FrameBuilder()
    builder.content_block(text.take(8192), "huffman", 4)
    literals = oversized_literals(rng, 5192, 4, 0.4)
    builder.sequences_block(literals, far_sequences(rng, 5192, 1000), "huffman", 4)
    builder.content_block(text.take(1000), "treeless", 4)
    add_builder_frame(case, frame, builder)
    frame += 1

    # four streams near 8 KiB, a region of a few words
    for count in range(2300, 2000, -8):
        literals = oversized_literals(rng, 8192 - 3 * count, 16, 0.9)
        sequences = far_sequences(rng, len(literals), count)
        room = kept_room(literals, sequences, 4)
        if room is not None and 1 <= room <= 8:
            break
    else:
        raise SystemExit("no block leaves a small region")
    builder = stream_writer.FrameBuilder()
    builder.content_block(text.take(8192), "huffman", 4)
    builder.sequences_block(literals, sequences, "huffman", 4)
    add_builder_frame(case, frame, builder)
    frame += 1

    # one stream behind a raw block
    builder = stream_writer.FrameBuilder()
    builder.raw(bytes(rng.randrange(256) for _ in range(8192)))
    literals = oversized_literals(rng, 1000, 3, 0.3)
    for count in range(2380, 2000, -10):
        sequences = far_sequences(rng, 1000, count)
        room = kept_room(literals, sequences, 1)
        if room is not None and room >= 1:
            break
    else:
        raise SystemExit("no single-stream block fits")
    builder.sequences_block(literals, sequences, "huffman", 1)
    builder.content_block(text.take(3000), "huffman", 4)
    add_builder_frame(case, frame, builder)
    frame += 1

    # a corrupt kept stream, the rest of the frame is killed, the next frame decodes
    builder = stream_writer.FrameBuilder()
    builder.content_block(text.take(8192), "huffman", 4)
    literals = oversized_literals(rng, 5192, 4, 0.4)
    builder.sequences_block(literals, far_sequences(rng, 5192, 1000), "huffman", 4)
    builder.content_block(text.take(2000), "huffman", 4)
    add_builder_frame(case, frame, builder, broken=1)
    frame += 1

    # a kill reaches the oversized block, which must stop its kept streams
    builder = stream_writer.FrameBuilder()
    builder.content_block(text.take(8192), "huffman", 4)
    literals = oversized_literals(rng, 5192, 4, 0.4)
    builder.sequences_block(literals, far_sequences(rng, 5192, 1000), "huffman", 4)
    add_builder_frame(case, frame, builder, broken=0)
    frame += 1

    # literals and sequences that fit in bytes but leave fewer than four record words
    for count in range(600, 1200, 10):
        sequences = far_sequences(rng, 8192 - 3 * count, count)
        size = 8176 - len(stream_writer.encode_sequences(sequences, ("predefined",) * 3, None)[0])
        if size + 3 * count > 8192:
            continue
        literals = oversized_literals(rng, size, 4, 0.4)
        sequences = far_sequences(rng, size, count)
        if kept_room(literals, sequences, 4, by_bytes=False):
            break
    else:
        raise SystemExit("no block needs the record words")
    builder = stream_writer.FrameBuilder()
    builder.content_block(text.take(8192), "huffman", 4)
    builder.sequences_block(literals, sequences, "huffman", 4)
    add_builder_frame(case, frame, builder)
    frame += 1

    # libzstd blocks of 8,192 literals and no sequences, which fill the buffer exactly
    add_zstd_frame(case, frame, oversized_literals(rng, 3 * 8192, 40, 0.9), 3)
    frame += 1
    add_zstd_frame(case, frame, log_text(rng, 9000), 3)
    return case


CASES = {
    "chain": case_chain,
    "basic": case_basic,
    "handoff": case_handoff,
    "compressed": case_compressed,
    "wrap": case_wrap,
    "abort": case_abort,
    "oversized": case_oversized,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder that receives one folder a case")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for name, build in CASES.items():
        case = build(random.Random(f"{arguments.seed}-{name}"))
        case.write(os.path.join(arguments.out, name))
        print(f"{name}: {len(case.units)} units")


if __name__ == "__main__":
    main()
