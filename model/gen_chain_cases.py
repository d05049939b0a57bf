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
CHAIN = ROOT / "tests" / "chain"
KIB = 1024
WINDOW = 8 * KIB
SHORT_REACH = 16

require = gc.require
CaseError = gc.CaseError


def explicit(offset):
    return offset + 3


# SEQUENCE PLANS

class Chain:
    """A frame built block by block, each block from explicit sequences. The
    builder's decoder keeps the frame's history, repeat offsets and tables,
    and every block is checked as it is added."""

    def __init__(self, seed, checksum=True, content_size=True):
        self.rng = random.Random(seed)
        self.text = sw.LogText(seed)
        self.builder = sw.FrameBuilder(checksum=checksum, content_size=content_size)
        self.boundary_offsets = set()
        self.start_residues = set()

    @property
    def position(self):
        return len(self.builder.mirror.output)

    @property
    def repeat(self):
        return list(self.builder.mirror.repeat)

    def resolve(self, repeat, literal_length, value):
        probe = zd.FrameDecoder.__new__(zd.FrameDecoder)
        probe.repeat = list(repeat)
        offset = probe.resolve_offset(literal_length, value)
        return offset, probe.repeat

    def plan(self, size, head=(), tail=(), short_share=0.4):
        """Sequences of a block of size bytes. head and tail are given as
        (literal length, match length, offset value) and the middle is filled
        with random explicit matches. Returns the sequences and the literal
        count, and records which offsets reach across the block start."""
        rng = self.rng
        start = self.position
        repeat = self.repeat
        sequences = []
        written = 0
        tail_bytes = sum(ll + ml for ll, ml, _ in tail)

        def add(literal_length, match_length, value):
            nonlocal written, repeat
            offset, repeat = self.resolve(repeat, literal_length, value)
            reach = start + written + literal_length
            require(offset <= min(reach, WINDOW), f"offset {offset} at {reach} is out of reach")
            if written + literal_length < offset <= SHORT_REACH:
                self.boundary_offsets.add(offset)
            sequences.append((literal_length, match_length, value))
            written += literal_length + match_length

        for entry in head:
            add(*entry)
        while True:
            literal_length = rng.choice([0, 0, 1, 2, 3, rng.randrange(4, 24)])
            if start + written == 0:
                literal_length = rng.randrange(4, 24)
            match_length = rng.choice([3, 4, 5, rng.randrange(6, 40), rng.randrange(40, 130)])
            if written + literal_length + match_length + tail_bytes > size:
                break
            reach = min(start + written + literal_length, WINDOW)
            if rng.random() < short_share:
                offset = rng.randrange(1, min(reach, SHORT_REACH) + 1)
            else:
                offset = rng.randrange(1, reach + 1)
            add(literal_length, match_length, explicit(offset))
        for entry in tail:
            add(*entry)
        require(written <= size, f"block plan of {written} bytes for {size}")
        literals = sum(ll for ll, _, _ in sequences) + size - written
        self.start_residues.add(start % 8)
        return sequences, literals

    def literal_mode(self, count, mode=None):
        if count < 32:
            return "raw"
        if mode is not None:
            return mode
        if self.builder.mirror.huffman is not None and self.rng.random() < 0.3:
            return "treeless"
        return self.rng.choice(["raw", "huffman", "huffman"])

    def block(self, size, head=(), tail=(), mode=None, modes=("predefined",) * 3):
        sequences, count = self.plan(size, head, tail)
        mode = self.literal_mode(count, mode)
        streams = 1 if count < 256 else 4
        info = self.builder.sequences_block(self.text.take(count), sequences, mode,
                                            streams, modes=modes)
        require(info.decoded == size, f"block decodes to {info.decoded}, not {size}")
        return info

    def raw(self, size):
        self.start_residues.add(self.position % 8)
        return self.builder.raw(self.text.take(size))

    def rle(self, size):
        self.start_residues.add(self.position % 8)
        return self.builder.rle(ord("#"), size)

    def frame(self):
        return gc.valid(self.builder.frame())


def boundary_head(chain, index):
    """Matches in the first bytes of a block that reach into the block before:
    a short offset at the first byte, a short one behind a few literals and a
    long one, which is exactly the window once the frame has 8 KiB."""
    start = chain.position
    short = 1 + index % SHORT_REACH
    second = 1 + (index * 7 + 3) % SHORT_REACH
    lead = 1 + index % 3
    head = [(0, 3 + index % 5, explicit(min(short, start)))]
    reach = 3 + index % 5 + lead
    head.append((lead, 4, explicit(min(start + reach, max(second, reach + 1)))))
    reach += 4
    if start >= WINDOW:
        longest = WINDOW
    else:
        longest = chain.rng.randrange(SHORT_REACH + 1, max(SHORT_REACH + 2, start + reach))
    head.append((index % 2, 5, explicit(min(longest, start + reach + index % 2))))
    return head


def repeat_head(index):
    """The first sequences of a block take the offsets inherited from the
    block before, by each repeat code and by offset value 3 with no
    literals."""
    patterns = [
        [(0, 4, 1), (0, 5, 3), (2, 4, 1)],
        [(0, 6, 2), (1, 4, 3), (0, 3, 3)],
        [(0, 5, 3), (0, 4, 3), (0, 3, 3), (0, 4, 1)],
        [(3, 4, 1), (1, 5, 2), (0, 4, 2)],
        [(0, 4, 1), (0, 4, 2), (0, 4, 3)],
        [(1, 7, 3), (0, 5, 1), (2, 3, 2)],
    ]
    return patterns[index % len(patterns)]


def repeat_tail(index):
    """Last matches of a block, which set the repeat offsets that the next
    block starts from. The last of them becomes the first repeat offset and
    is 5 or more, so that offset value 3 with no literals never gives 0."""
    near = 5 + index % 11
    return [(2, 4, explicit(3 + index)), (1, 5, explicit(40 + 13 * index)), (0, 4, explicit(near))]


# CASE A: BLOCK STARTS

def case_boundary():
    frames = []

    # tiny and small blocks, so an 8 KiB window spans all six lanes
    chain = Chain(2101)
    sizes = [1001, 1, 515, 3, 770, 260, 9, 1500, 2, 333, 64, 1023, 17, 450, 1200, 37, 611, 5]
    for index, size in enumerate(sizes):
        if index == 0:
            chain.block(size)
        elif size < 3:
            chain.block(size, mode="raw")
        elif size < 12:
            offset = min(1 + index % SHORT_REACH, chain.position)
            chain.block(size, head=[(0, size, explicit(offset))], mode="raw")
        else:
            chain.block(size, head=boundary_head(chain, index))
    frames.append(chain.frame())
    window_frame = chain

    # each offset 1 to 16 at the first byte of a block, block starts on every residue
    chain = Chain(2103, checksum=False)
    chain.block(700, mode="huffman")
    for offset in range(1, SHORT_REACH + 1):
        size = 120 + 67 * offset + offset % 8
        chain.block(size, head=[(0, 3 + offset % 4, explicit(offset)),
                                (offset % 3, 4, explicit(SHORT_REACH + 1 + 37 * offset))])
    frames.append(chain.frame())

    # full blocks, and offsets of exactly 8 KiB from the first byte
    full = Chain(2102)
    for index, size in enumerate([8192, 8189, 8192, 6, 8190, 4099, 8192, 8187]):
        if index == 0:
            full.block(size, mode="huffman")
        elif size < 12:
            full.block(size, head=[(0, size, explicit(9))], mode="raw")
        else:
            full.block(size, head=boundary_head(full, index))
    frames.append(full.frame())

    chains = [window_frame, chain]
    boundary = set().union(*(c.boundary_offsets for c in chains))
    residues = set().union(*(c.start_residues for c in chains))
    missing = sorted(set(range(1, SHORT_REACH + 1)) - boundary)
    require(not missing, f"no boundary match at offsets {missing}")
    require(residues == set(range(8)), f"block starts only at residues {sorted(residues)}")

    stream = sw.seekable_stream(frames)
    gc.valid(stream)
    rng = random.Random(2104)
    return [stream], (lambda beat: rng.choice([0] * 24 + [1, 3, 11])), None


def check_boundary(result):
    decoded = [frame for frame in result.frames if frame.kind == "decoded"]
    reach = max(block.max_offset for frame in decoded for block in frame.blocks)
    require(reach == WINDOW, f"longest offset {reach}")
    spans = [frame for frame in decoded
             if len({unit.lane for unit in frame.units[-7:]}) == zm.LANES
             and sum(block.decoded for block in frame.blocks[-7:]) < WINDOW]
    require(spans, "no window spans all six lanes")


# CASE B: INHERITED REPEAT OFFSETS

def repeat_chain(seed, sizes, table_modes=False):
    chain = Chain(seed)
    for index, size in enumerate(sizes):
        head = repeat_head(index) if index else ()
        tail = repeat_tail(index)
        modes = ("predefined",) * 3
        if table_modes:
            modes = ("compressed",) * 3 if index == 0 else ("repeat",) * 3
        chain.block(size, head, tail, modes=modes)
    return chain


def case_repeats():
    frames = [repeat_chain(2201, [2000, 1500, 3001, 999, 4000, 700, 2222, 1234, 3333]).frame(),
              repeat_chain(2202, [300, 411, 1202, 517, 260, 903, 644, 388, 1025],
                               table_modes=True).frame(),
              repeat_chain(2203, [8192, 8191, 6000, 8185, 7001, 8192, 5003]).frame()]
    stream = sw.seekable_stream(frames)
    gc.valid(stream)
    rng = random.Random(2204)
    return [stream], (lambda beat: rng.choice([0] * 16 + [2, 7])), None


# CASE C: RESOLVE-PASS ERRORS

def faulty_frame(seed, sizes, index, fault):
    """A chain whose block index is replaced by a faulty one. The good chain
    gives the blocks around it, so the blocks behind the fault still use the
    repeat offsets and tables of a real frame."""
    good = Chain(seed)
    bad = sw.FrameBuilder()
    for position, size in enumerate(sizes):
        head = repeat_head(position) if position else ()
        tail = repeat_tail(position)
        if position == index:
            bad.corrupt_body(fault(good, size))
        good.block(size, head, tail)
        if position != index:
            kind, body, _ = good.builder.blocks[-1]
            bad.blocks.append((kind, body, None))
    return gc.corrupt(bad.frame(content_size=len(good.builder.content)))


def offset_past_data(chain, size):
    """The last sequence reaches one byte before the start of the frame."""
    sequences, _ = chain.plan(size - 40)
    reach = chain.position + decoded_by(sequences) + 7
    sequences.append((7, 33, explicit(reach + 1)))
    return fault_body(chain, sequences)


def offset_past_window(chain, size):
    """The last sequence reaches one byte beyond the 8 KiB window."""
    sequences, _ = chain.plan(size - 20)
    require(chain.position + decoded_by(sequences) > WINDOW, "frame too short for the window")
    sequences.append((4, 16, explicit(WINDOW + 1)))
    return fault_body(chain, sequences)


def zero_offset(chain, size):
    """The block before ends on offset 1, so offset value 3 with no literals
    at the first byte gives offset 0."""
    require(chain.repeat[0] == 1, f"first repeat offset {chain.repeat[0]}")
    sequences, _ = chain.plan(size - 4)
    return fault_body(chain, [(0, 4, 3)] + sequences)


def zero_offset_late(chain, size):
    """Offset 1 and then offset value 3 with no literals, as the last two
    sequences."""
    sequences, _ = chain.plan(size - 12)
    return fault_body(chain, sequences + [(2, 5, explicit(1)), (0, 5, 3)], 3)


def literals_overrun(chain, size):
    """The last sequence takes 9 literals more than the section holds."""
    sequences, _ = chain.plan(size - 30)
    return fault_body(chain, sequences + [(20, 10, explicit(5))], -9)


def oversized_output(chain, size):
    """The sequences of an 8 KiB block decode to 8,200 bytes."""
    sequences, _ = chain.plan(WINDOW - 120)
    trailing = WINDOW + 8 - decoded_by(sequences) - 100
    return fault_body(chain, sequences + [(0, 100, explicit(9))], trailing)


def decoded_by(sequences):
    return sum(ll + ml for ll, ml, _ in sequences)


def fault_body(chain, sequences, trailing=0):
    """Raw literals for the sequences, with trailing literals more (or fewer)
    than they take."""
    count = sum(ll for ll, _, _ in sequences) + trailing
    section, _ = sw.encode_literals(chain.text.take(count), "raw")
    tables, _ = sw.encode_sequences(sequences, ("predefined",) * 3, [None] * 3)
    return section + tables


def ends_on_offset_one(seed, sizes, index):
    """faulty_frame with block index - 1 ending on offset 1."""
    good = Chain(seed)
    bad = sw.FrameBuilder()
    for position, size in enumerate(sizes):
        head = repeat_head(position) if position and position != index else ()
        tail = repeat_tail(position)
        if position == index - 1:
            tail = tail + [(3, 4, explicit(1))]
        if position == index:
            bad.corrupt_body(zero_offset(good, size))
            good.block(size, (), tail)
            continue
        good.block(size, head, tail)
        kind, body, _ = good.builder.blocks[-1]
        bad.blocks.append((kind, body, None))
    return gc.corrupt(bad.frame(content_size=len(good.builder.content)))


# blocks of the valid chain behind each fault, so that the faults fall on six lanes
BETWEEN = [3, 3, 3, 3, 8, 5]


def case_errors():
    text = sw.LogText(2300)
    frames = [gc.log_frame(text, [3000, 2000], 3)]
    faults = [
        (lambda: faulty_frame(2301, [1500, 2500, 1800, 900, 1200, 700], 1, offset_past_data),
         "reaches before the start"),
        (lambda: ends_on_offset_one(2302, [1200, 900, 2000, 1500, 800, 1000], 2),
         "repeat offset resolves to 0"),
        (lambda: faulty_frame(2303, [1100, 1300, 700, 2500, 900, 1100], 3, literals_overrun),
         "more literals than were decoded"),
        (lambda: faulty_frame(2305, [3000, 2500, 1800, 1900, 1200, 2000, 700], 5,
                              offset_past_window), "beyond the window"),
        (lambda: faulty_frame(2306, [800, 1700, 2600, 1300, 900], 3, zero_offset_late),
         "repeat offset resolves to 0"),
        (lambda: faulty_frame(2304, [900, 1200, 1500, 1100, 8192, 1000, 2000], 4, oversized_output),
         "block size limit"),
    ]
    for number, (build, reason) in enumerate(faults):
        frame = build()
        result = zd.decode_frame(frame)
        require(reason in result.error, f"fault {number}: {result.error}")
        require(result.error_block < len(result.blocks) - 1, f"fault {number} is in the last block")
        frames.append(frame)
        sizes = [700 + 111 * number, 1500, 903, 2048, 600, 1200, 450, 999][:BETWEEN[number]]
        frames.append(repeat_chain(2310 + number, sizes).frame())
    frames.append(gc.log_frame(text, [4000, 4000, 1000], 3))
    rng = random.Random(2320)
    return [b"".join(frames)], (lambda beat: rng.choice([0] * 12 + [1, 5])), None


def check_errors(result):
    lanes = set()
    for frame in result.frames:
        failed = [unit for unit in frame.units if unit.error]
        if failed:
            lanes.add(failed[0].lane)
    missing = sorted(set(range(zm.LANES)) - lanes)
    require(not missing, f"no faulty block on lanes {missing}")


# CASE D: KEPT LITERAL STREAMS

def oversized_block(chain):
    """The R6 block of the oversized case: 5,192 low-entropy Huffman
    literals in four streams and 1,000 three-byte matches at offsets of 4,000
    to 8,000 bytes."""
    rng = chain.rng
    literals = bytes(rng.choices(b"ab-c", weights=[60, 25, 10, 5], k=gc.R6_LITERALS))
    lengths = [rng.randrange(11) for _ in range(1000)]
    while sum(lengths) > gc.R6_LITERALS:
        lengths[rng.randrange(1000)] = 0
    sequences = [(length, 3, rng.randrange(4000, 8000) + 3) for length in lengths]
    info = chain.builder.sequences_block(literals, sequences, "huffman", 4,
                                         modes=("predefined",) * 3)
    require(info.decoded == WINDOW, f"R6 block decodes to {info.decoded}")
    body = chain.builder.blocks[-1][1]
    kept = gc._literals_section_size(body)
    require(gc.R6_LITERALS + len(body) - kept > WINDOW, "R6 literals and sequences fit")
    return body


def stream_bounds(body):
    """Start and end of each of the four Huffman streams in a block body."""
    first = body[0]
    header = (3, 3, 4, 5)[(first >> 2) & 3]
    description = body[header]
    pos = header + 1 + ((description - 127 + 1) // 2 if description >= 128 else description)
    end = gc._literals_section_size(body)
    sizes = [int.from_bytes(body[pos + 2 * i:pos + 2 * i + 2], "little") for i in range(3)]
    pos += 6
    bounds = []
    for size in sizes + [end - pos - sum(sizes)]:
        bounds.append((pos, pos + size))
        pos += size
    return bounds


def broken_stream(body, stream, where):
    """Flips a byte of one stream until both decoders refuse it. where is
    the share of the stream from its start."""
    start, end = stream_bounds(body)[stream]
    for step in range(end - start):
        position = start + (int((end - start) * where) + step) % (end - start)
        broken = bytearray(body)
        broken[position] ^= 0x5A
        yield bytes(broken)


def kept_frame(seed, sizes, index, stream, where):
    """A chain whose block index is the R6 block with stream broken."""
    good = Chain(seed)
    blocks = []
    for position, size in enumerate(sizes):
        if position == index:
            blocks.append(oversized_block(good))
            continue
        head = repeat_head(position) if position else ()
        good.block(size, head, repeat_tail(position))
        blocks.append(good.builder.blocks[-1][1])
    for broken in broken_stream(blocks[index], stream, where):
        bad = sw.FrameBuilder()
        for position, body in enumerate(blocks):
            if position == index:
                bad.corrupt_body(broken)
            else:
                bad.blocks.append(("compressed", body, None))
        frame = bad.frame(content_size=len(good.builder.content))
        result = zd.decode_frame(frame)
        if result.error_block != index or "Huffman stream" not in result.error:
            continue
        try:
            return gc.corrupt(frame)
        except (AssertionError, CaseError):
            continue
    raise CaseError(f"no byte of stream {stream} breaks the R6 block")


def kept_valid_frame(seed):
    chain = Chain(seed)
    for position, size in enumerate([4000, 4500, None, 1500, 2200, 900]):
        if size is None:
            oversized_block(chain)
            continue
        head = repeat_head(position) if position else ()
        chain.block(size, head, repeat_tail(position))
    return chain.frame()


def case_kept():
    text = sw.LogText(2400)
    frames = [gc.log_frame(text, [2500, 2500], 3),
              kept_frame(2401, [3000, 5300, None, 1500, 2000, 1000], 2, 3, 0.5),
              gc.log_frame(text, [3100], 3),
              kept_frame(2402, [2000, 1000, 3000, 2500, None, 1200, 800], 4, 0, 0.9),
              kept_valid_frame(2403),
              kept_frame(2404, [8192, None, 700, 2100], 1, 2, 0.3),
              gc.log_frame(text, [4000, 1800], 3)]
    return [b"".join(frames)], None, None


def check_kept(result):
    lanes = set()
    for frame in result.frames:
        for index, block in enumerate(frame.blocks):
            if block.literals == gc.R6_LITERALS and block.literal_mode == "huffman":
                lanes.add(frame.units[index].lane)
                require(0 < index < len(frame.blocks) - 1, "R6 block not in mid-chain")
    require(len(lanes) >= 3, f"R6 blocks on lanes {sorted(lanes)} only")


# CASE E: RAW AND RLE BLOCKS IN CHAINS

def pass_through_chain(seed, plan):
    """plan holds ("compressed", size), ("raw", size) or ("rle", size). A compressed
    block behind a raw or RLE one starts on the repeat offsets that passed
    through it, and repeats the sequence tables too."""
    chain = Chain(seed)
    previous = None
    for index, (kind, size) in enumerate(plan):
        if kind == "raw":
            chain.raw(size)
        elif kind == "rle":
            chain.rle(size)
        else:
            head = repeat_head(index) if index else ()
            first = chain.builder.mirror.tables[0] is None
            modes = ("compressed",) * 3 if first else ("repeat",) * 3
            mode = "treeless" if previous in ("raw", "rle") and chain.builder.mirror.huffman else None
            chain.block(size, head, repeat_tail(index), mode=mode, modes=modes)
        previous = kind
    return chain.frame()


def case_raw_rle():
    frames = [
        pass_through_chain(2501, [("compressed", 3000), ("raw", 1001), ("compressed", 2200),
                                  ("rle", 77), ("compressed", 1500), ("raw", 5), ("rle", 300),
                                  ("compressed", 2600), ("compressed", 900), ("raw", 1203),
                                  ("compressed", 1700)]),
        pass_through_chain(2502, [("compressed", 1200), ("rle", 8192), ("compressed", 4000),
                                  ("raw", 8191), ("compressed", 3000), ("rle", 3),
                                  ("compressed", 800), ("raw", 66), ("rle", 1027),
                                  ("compressed", 2100)]),
        pass_through_chain(2503, [("compressed", 600), ("compressed", 300), ("raw", 2),
                                  ("compressed", 500), ("rle", 1), ("compressed", 700), ("raw", 7),
                                  ("compressed", 650), ("rle", 13), ("compressed", 400)]),
        # 8 KiB raw and RLE units that start off the word grid
        pass_through_chain(2505, [("compressed", 1203), ("raw", 8190), ("compressed", 500),
                                  ("rle", 8191), ("compressed", 1400), ("raw", 8189),
                                  ("compressed", 600)]),
    ]
    stream = sw.seekable_stream(frames)
    gc.valid(stream)
    rng = random.Random(2504)
    return [stream], (lambda beat: rng.choice([0] * 20 + [1, 4])), None


def check_raw_rle(result):
    lanes = set()
    for frame in result.frames:
        for index, block in enumerate(frame.blocks[1:], 1):
            if block.kind == "compressed" and frame.blocks[index - 1].kind in ("raw", "rle"):
                lanes.add(frame.units[index].lane)
    missing = sorted(set(range(zm.LANES)) - lanes)
    require(not missing, f"no compressed block behind a raw or RLE one on lanes {missing}")


CASE_LIST = {
    "boundary": (case_boundary, check_boundary),
    "repeats": (case_repeats, None),
    "errors": (case_errors, check_errors),
    "kept": (case_kept, check_kept),
    "raw_rle": (case_raw_rle, check_raw_rle),
}


# FILES

def write_hex(path, lines, digits, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}, generated by model/gen_chain_cases.py\n")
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


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the chain test vectors.")
    parser.add_argument("cases", nargs="*", help="case names (all when none)")
    parser.add_argument("--out", type=Path, default=CHAIN)
    parser.add_argument("--units", action="store_true", help="list every frame and its units")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.cases or list(CASE_LIST):
        build, check = CASE_LIST[name]
        streams, gaps, note = build()
        result = write_case(name, streams, gaps, args.out)
        if check:
            check(result)
        print(gc.summary(name, streams, result) + (f", {note}" if note else ""))
        if args.units:
            print(gc.unit_listing(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
