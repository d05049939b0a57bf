from dataclasses import dataclass, field

ZSTD_MAGIC = 0xFD2FB528
SKIPPABLE_MASK = 0xFFFFFFF0
SKIPPABLE_MAGIC = 0x184D2A50
BLOCK_SIZE_CAP = 128 * 1024

MASK64 = (1 << 64) - 1


class ZstdError(Exception):
    pass


class TruncatedInput(ZstdError):
    pass


# XXHASH64

PRIME64_1 = 11400714785074694791
PRIME64_2 = 14029467366897019727
PRIME64_3 = 1609587929392839161
PRIME64_4 = 9650029242287828579
PRIME64_5 = 2870177450012600261


def _rotl(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK64


def _round(acc, lane):
    acc = (acc + lane * PRIME64_2) & MASK64
    acc = _rotl(acc, 31)
    return (acc * PRIME64_1) & MASK64


def _merge(acc, value):
    acc ^= _round(0, value)
    return (acc * PRIME64_1 + PRIME64_4) & MASK64


def xxh64(data, seed=0):
    length = len(data)
    pos = 0
    if length >= 32:
        v1 = (seed + PRIME64_1 + PRIME64_2) & MASK64
        v2 = (seed + PRIME64_2) & MASK64
        v3 = seed & MASK64
        v4 = (seed - PRIME64_1) & MASK64
        limit = length - 32
        while pos <= limit:
            v1 = _round(v1, int.from_bytes(data[pos:pos + 8], "little"))
            v2 = _round(v2, int.from_bytes(data[pos + 8:pos + 16], "little"))
            v3 = _round(v3, int.from_bytes(data[pos + 16:pos + 24], "little"))
            v4 = _round(v4, int.from_bytes(data[pos + 24:pos + 32], "little"))
            pos += 32
        h = (_rotl(v1, 1) + _rotl(v2, 7) + _rotl(v3, 12) + _rotl(v4, 18)) & MASK64
        h = _merge(h, v1)
        h = _merge(h, v2)
        h = _merge(h, v3)
        h = _merge(h, v4)
    else:
        h = (seed + PRIME64_5) & MASK64
    h = (h + length) & MASK64

    while pos + 8 <= length:
        h ^= _round(0, int.from_bytes(data[pos:pos + 8], "little"))
        h = (_rotl(h, 27) * PRIME64_1 + PRIME64_4) & MASK64
        pos += 8
    if pos + 4 <= length:
        h ^= (int.from_bytes(data[pos:pos + 4], "little") * PRIME64_1) & MASK64
        h = (_rotl(h, 23) * PRIME64_2 + PRIME64_3) & MASK64
        pos += 4
    while pos < length:
        h ^= (data[pos] * PRIME64_5) & MASK64
        h = (_rotl(h, 11) * PRIME64_1) & MASK64
        pos += 1

    h ^= h >> 33
    h = (h * PRIME64_2) & MASK64
    h ^= h >> 29
    h = (h * PRIME64_3) & MASK64
    h ^= h >> 32
    return h


# BIT READERS

def _extract(buf, low, count):
    if count == 0:
        return 0
    first = low >> 3
    last = (low + count - 1) >> 3
    value = int.from_bytes(buf[first:last + 1], "little")
    return (value >> (low & 7)) & ((1 << count) - 1)


class BackwardBits:
    """Bitstream read from its last byte down, as every entropy stream is."""

    def __init__(self, buf, what):
        if len(buf) == 0:
            raise ZstdError(f"{what}: empty bitstream")
        top = buf[-1]
        if top == 0:
            raise ZstdError(f"{what}: last byte of bitstream is zero (no end mark)")
        self.buf = bytes(buf)
        self.position = 8 * (len(buf) - 1) + top.bit_length() - 1

    def read(self, count):
        self.position -= count
        if self.position >= 0:
            return _extract(self.buf, self.position, count)
        kept = count + self.position
        if kept <= 0:
            return 0
        return _extract(self.buf, 0, kept) << (-self.position)

    def peek(self, count):
        if self.position >= count:
            return _extract(self.buf, self.position - count, count)
        if self.position <= 0:
            return 0
        return _extract(self.buf, 0, self.position) << (count - self.position)

    def overflowed(self):
        return self.position < 0

    def finished(self):
        return self.position == 0


# FSE TABLES

def read_fse_description(buf, pos, end, max_symbol, max_log, what):
    """Returns (counts, accuracy_log, bytes_used) of one table description."""
    avail = end - pos
    if avail < 1:
        raise ZstdError(f"{what}: missing table description")
    bitpos = 0
    limit_bits = 8 * avail
    chunk = buf[pos:end]

    def take(count):
        nonlocal bitpos
        if bitpos + count > limit_bits:
            raise ZstdError(f"{what}: table description runs past its section")
        value = _extract(chunk, bitpos, count)
        bitpos += count
        return value

    def look(count):
        have = min(count, limit_bits - bitpos)
        if have <= 0:
            return 0
        return _extract(chunk, bitpos, have)

    accuracy_log = take(4) + 5
    if accuracy_log > max_log:
        raise ZstdError(f"{what}: accuracy log {accuracy_log} above {max_log}")
    remaining = (1 << accuracy_log) + 1
    threshold = 1 << accuracy_log
    width = accuracy_log + 1
    counts = []
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            repeat = take(2)
            zeros = repeat
            while repeat == 3:
                repeat = take(2)
                zeros += repeat
            counts.extend([0] * zeros)
        if len(counts) > max_symbol:
            raise ZstdError(f"{what}: symbol beyond {max_symbol}")
        top = (2 * threshold - 1) - remaining
        low = look(width - 1) & (threshold - 1)
        if low < top:
            value = take(width - 1) & (threshold - 1)
        else:
            value = take(width)
            if value >= threshold:
                value -= top
        count = value - 1
        remaining -= -count if count < 0 else count
        counts.append(count)
        previous_zero = count == 0
        while remaining < threshold:
            width -= 1
            threshold >>= 1
    return counts, accuracy_log, (bitpos + 7) >> 3


def build_fse_table(counts, accuracy_log):
    """Decoding table as three lists: symbol, number of bits, baseline."""
    size = 1 << accuracy_log
    symbols = [0] * size
    high = size - 1
    next_state = [0] * len(counts)
    for symbol, count in enumerate(counts):
        if count == -1:
            symbols[high] = symbol
            high -= 1
            next_state[symbol] = 1
        else:
            next_state[symbol] = count
    step = (size >> 1) + (size >> 3) + 3
    mask = size - 1
    position = 0
    for symbol, count in enumerate(counts):
        for _ in range(max(count, 0)):
            symbols[position] = symbol
            position = (position + step) & mask
            while position > high:
                position = (position + step) & mask
    bits = [0] * size
    baselines = [0] * size
    for state in range(size):
        symbol = symbols[state]
        value = next_state[symbol]
        next_state[symbol] += 1
        nbits = accuracy_log - (value.bit_length() - 1)
        bits[state] = nbits
        baselines[state] = (value << nbits) - size
    return FseTable(accuracy_log, symbols, bits, baselines)


@dataclass
class FseTable:
    accuracy_log: int
    symbols: list
    bits: list
    baselines: list


def rle_table(symbol):
    return FseTable(0, [symbol], [0], [0])


# HUFFMAN TABLES

HUF_MAX_BITS = 11


@dataclass
class HuffmanTable:
    max_bits: int
    symbols: list
    lengths: list
    weights: list


def build_huffman_table(explicit):
    total = 0
    for weight in explicit:
        if weight > HUF_MAX_BITS:
            raise ZstdError(f"Huffman weight {weight} too large")
        if weight:
            total += 1 << (weight - 1)
    if total == 0:
        raise ZstdError("Huffman weights are all zero")
    max_bits = total.bit_length()
    if max_bits > HUF_MAX_BITS:
        raise ZstdError(f"Huffman code of {max_bits} bits")
    rest = (1 << max_bits) - total
    if rest & (rest - 1):
        raise ZstdError("Huffman weights do not complete a prefix code")
    weights = list(explicit) + [rest.bit_length()]
    size = 1 << max_bits
    symbols = [0] * size
    lengths = [0] * size
    position = 0
    for weight in range(1, max_bits + 1):
        span = 1 << (weight - 1)
        nbits = max_bits + 1 - weight
        for symbol, w in enumerate(weights):
            if w == weight:
                symbols[position:position + span] = [symbol] * span
                lengths[position:position + span] = [nbits] * span
                position += span
    return HuffmanTable(max_bits, symbols, lengths, weights)


# SEQUENCE CODES

LL_BASE = list(range(16)) + [16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256, 512,
                             1024, 2048, 4096, 8192, 16384, 32768, 65536]
LL_BITS = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
ML_BASE = list(range(3, 35)) + [35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99, 131, 259, 515,
                                1027, 2051, 4099, 8195, 16387, 32771, 65539]
ML_BITS = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]

LL_DEFAULT = [4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2,
              2, 3, 2, 1, 1, 1, 1, 1, -1, -1, -1, -1]
ML_DEFAULT = [1, 4, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
              1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
              -1, -1, -1, -1, -1, -1, -1]
OF_DEFAULT = [1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
              -1, -1, -1, -1, -1]

# name, maximum symbol, maximum accuracy log, default counts, default log
SEQUENCE_FIELDS = (
    ("literal length", 35, 9, LL_DEFAULT, 6),
    ("offset", 31, 8, OF_DEFAULT, 5),
    ("match length", 52, 9, ML_DEFAULT, 6),
)
MODE_NAMES = ("predefined", "rle", "compressed", "repeat")

_DEFAULT_TABLES = None


def default_tables():
    global _DEFAULT_TABLES
    if _DEFAULT_TABLES is None:
        _DEFAULT_TABLES = [build_fse_table(f[3], f[4]) for f in SEQUENCE_FIELDS]
    return _DEFAULT_TABLES


# RESULTS

@dataclass
class BlockInfo:
    index: int
    offset: int              # position of the block header in the input
    kind: str                # raw, rle, compressed, reserved
    size: int                # Block_Size field
    last: bool
    decoded: int = 0
    literal_mode: str = None  # raw, rle, huffman, treeless
    weights_mode: str = None  # direct, fse
    four_streams: bool = False
    literals: int = 0
    sequences: int = 0
    sequence_modes: tuple = None
    max_offset: int = 0
    error: str = None

    @property
    def end(self):
        return self.offset + 3 + (1 if self.kind == "rle" else self.size)


@dataclass
class FrameHeader:
    magic: int
    header_size: int
    window_size: int = 0
    single_segment: bool = False
    reserved: bool = False
    checksum_flag: bool = False
    dict_id: int = 0
    dict_id_flag: int = 0
    content_size: int = None
    skippable_size: int = 0


@dataclass
class FrameResult:
    start: int
    kind: str                    # data, skippable
    header: FrameHeader = None
    blocks: list = field(default_factory=list)
    content: bytearray = field(default_factory=bytearray)
    end: int = None              # position after the frame, None when truncated
    error: str = None            # first corruption, if any
    error_block: int = None      # index of the block where it was found
    good_bytes: int = 0          # bytes of the blocks before error_block
    truncated: str = None        # header, block, between, checksum
    checksum: int = None         # the frame's stored value
    checksum_ok: bool = None


# FRAME HEADER

def parse_frame_header(buf, pos):
    if len(buf) - pos < 4:
        raise TruncatedInput("frame magic number cut short")
    magic = int.from_bytes(buf[pos:pos + 4], "little")
    if (magic & SKIPPABLE_MASK) == SKIPPABLE_MAGIC:
        if len(buf) - pos < 8:
            raise TruncatedInput("skippable frame header cut short")
        size = int.from_bytes(buf[pos + 4:pos + 8], "little")
        return FrameHeader(magic, 8, skippable_size=size)
    if magic != ZSTD_MAGIC:
        raise ZstdError(f"unknown magic number 0x{magic:08X}")
    descriptor = buf[pos + 4] if len(buf) - pos > 4 else 0
    fcs_flag = descriptor >> 6
    single = bool(descriptor & 0x20)
    reserved = bool(descriptor & 0x08)
    checksum = bool(descriptor & 0x04)
    did_flag = descriptor & 3
    did_bytes = (0, 1, 2, 4)[did_flag]
    fcs_bytes = (1 if single else 0, 2, 4, 8)[fcs_flag]
    size = 5 + (0 if single else 1) + did_bytes + fcs_bytes
    if len(buf) - pos < size:
        raise TruncatedInput("frame header cut short")
    cursor = pos + 5
    header = FrameHeader(magic, size, single_segment=single, reserved=reserved,
                         checksum_flag=checksum, dict_id_flag=did_flag)
    if not single:
        window = buf[cursor]
        cursor += 1
        exponent = window >> 3
        mantissa = window & 7
        base = 1 << (10 + exponent)
        header.window_size = base + (base >> 3) * mantissa
    header.dict_id = int.from_bytes(buf[cursor:cursor + did_bytes], "little")
    cursor += did_bytes
    if fcs_bytes:
        value = int.from_bytes(buf[cursor:cursor + fcs_bytes], "little")
        if fcs_bytes == 2:
            value += 256
        header.content_size = value
    if single:
        header.window_size = header.content_size
    return header


# FRAME DECODER

class FrameDecoder:
    def __init__(self, header):
        self.header = header
        self.window_size = header.window_size
        self.block_limit = min(header.window_size, BLOCK_SIZE_CAP)
        self.output = bytearray()
        self.huffman = None
        self.tables = [None, None, None]
        self.repeat = [1, 4, 8]

    # literals

    def decode_literals(self, buf, pos, end, info):
        if pos >= end:
            raise ZstdError("literals section missing")
        first = buf[pos]
        mode = first & 3
        size_format = (first >> 2) & 3
        if mode < 2:
            header_bytes = (1, 2, 1, 3)[size_format]
        else:
            header_bytes = (3, 3, 4, 5)[size_format]
        if end - pos < header_bytes:
            raise ZstdError("literals header runs past the block")
        value = int.from_bytes(buf[pos:pos + header_bytes], "little")
        if mode < 2:
            regenerated = value >> (3 if header_bytes == 1 else 4)
        else:
            width = (10, 10, 14, 18)[size_format]
            regenerated = (value >> 4) & ((1 << width) - 1)
            compressed = value >> (4 + width)
        if regenerated > self.block_limit:
            raise ZstdError(f"{regenerated} literals exceed the block size limit")
        pos += header_bytes
        info.literals = regenerated

        if mode == 0:
            info.literal_mode = "raw"
            if end - pos < regenerated:
                raise ZstdError("raw literals run past the block")
            return bytes(buf[pos:pos + regenerated]), pos + regenerated
        if mode == 1:
            info.literal_mode = "rle"
            if end - pos < 1:
                raise ZstdError("RLE literal byte missing")
            return bytes([buf[pos]]) * regenerated, pos + 1

        info.literal_mode = "huffman" if mode == 2 else "treeless"
        streams = 1 if size_format == 0 else 4
        info.four_streams = streams == 4
        if compressed > end - pos:
            raise ZstdError("compressed literals run past the block")
        section_end = pos + compressed
        if mode == 2:
            weights, pos = self.read_huffman_description(buf, pos, section_end, info)
            self.huffman = build_huffman_table(weights)
        elif self.huffman is None:
            raise ZstdError("treeless literals with no earlier Huffman table in the frame")
        table = self.huffman
        if streams == 1:
            literals = self.decode_huffman_stream(buf[pos:section_end], regenerated, table, 0)
            return literals, section_end
        if regenerated == 0:
            raise ZstdError("four-stream literals of size 0")
        if section_end - pos < 10:
            raise ZstdError("four-stream literals too short for the jump table")
        sizes = [int.from_bytes(buf[pos + 2 * i:pos + 2 * i + 2], "little") for i in range(3)]
        pos += 6
        sizes.append(section_end - pos - sum(sizes))
        if min(sizes) < 1:
            raise ZstdError("four-stream jump table does not fit the literals section")
        segment = (regenerated + 3) // 4
        counts = [segment, segment, segment, regenerated - 3 * segment]
        if counts[3] < 0:
            raise ZstdError(f"{regenerated} literals are too few for four streams")
        parts = []
        for index in range(4):
            parts.append(self.decode_huffman_stream(buf[pos:pos + sizes[index]], counts[index],
                                                    table, index))
            pos += sizes[index]
        return b"".join(parts), section_end

    def read_huffman_description(self, buf, pos, end, info):
        if pos >= end:
            raise ZstdError("Huffman table description missing")
        first = buf[pos]
        pos += 1
        if first >= 128:
            info.weights_mode = "direct"
            count = first - 127
            length = (count + 1) // 2
            if end - pos < length:
                raise ZstdError("direct Huffman weights run past the literals section")
            weights = []
            for index in range(count):
                byte = buf[pos + index // 2]
                weights.append(byte >> 4 if index % 2 == 0 else byte & 15)
            return weights, pos + length

        info.weights_mode = "fse"
        if first == 0 or end - pos < first:
            raise ZstdError("FSE-compressed Huffman weights run past the literals section")
        section_end = pos + first
        counts, log, used = read_fse_description(buf, pos, section_end, 12, 6, "Huffman weights")
        table = build_fse_table(counts, log)
        pos += used
        if pos >= section_end:
            raise ZstdError("Huffman weights bitstream missing")
        bits = BackwardBits(buf[pos:section_end], "Huffman weights")
        state1 = bits.read(log)
        state2 = bits.read(log)
        weights = []
        while len(weights) < 256:
            weights.append(table.symbols[state1])
            state1 = table.baselines[state1] + bits.read(table.bits[state1])
            if bits.overflowed():
                weights.append(table.symbols[state2])
                break
            weights.append(table.symbols[state2])
            state2 = table.baselines[state2] + bits.read(table.bits[state2])
            if bits.overflowed():
                weights.append(table.symbols[state1])
                break
        if len(weights) > 255:
            raise ZstdError("more than 255 Huffman weights")
        return weights, section_end

    def decode_huffman_stream(self, chunk, count, table, index):
        what = f"Huffman stream {index}"
        bits = BackwardBits(chunk, what)
        max_bits = table.max_bits
        symbols = table.symbols
        lengths = table.lengths
        out = bytearray(count)
        for position in range(count):
            entry = bits.peek(max_bits)
            out[position] = symbols[entry]
            bits.position -= lengths[entry]
            if bits.position < 0:
                raise ZstdError(f"{what}: read past the start of the bitstream")
        if not bits.finished():
            raise ZstdError(f"{what}: {bits.position} bits left after {count} literals")
        return bytes(out)

    # sequences

    def decode_sequences(self, buf, pos, end, info):
        if pos >= end:
            raise ZstdError("sequences section missing")
        first = buf[pos]
        count_bytes = 1 if first < 128 else 2 if first < 255 else 3
        if end - pos < count_bytes:
            raise ZstdError("sequence count runs past the block")
        if first < 128:
            number = first
        elif first < 255:
            number = ((first - 128) << 8) + buf[pos + 1]
        else:
            number = buf[pos + 1] + (buf[pos + 2] << 8) + 0x7F00
        pos += count_bytes
        info.sequences = number
        if number == 0:
            if pos != end:
                raise ZstdError("bytes after an empty sequences section")
            return []
        if pos >= end:
            raise ZstdError("sequence modes missing")
        modes_byte = buf[pos]
        pos += 1
        if modes_byte & 3:
            raise ZstdError("reserved bits set in the sequence modes")
        modes = ((modes_byte >> 6) & 3, (modes_byte >> 4) & 3, (modes_byte >> 2) & 3)
        info.sequence_modes = tuple(MODE_NAMES[m] for m in modes)
        tables = []
        for index, mode in enumerate(modes):
            name, max_symbol, max_log, _, _ = SEQUENCE_FIELDS[index]
            if mode == 0:
                table = default_tables()[index]
            elif mode == 1:
                if pos >= end:
                    raise ZstdError(f"{name} RLE symbol missing")
                symbol = buf[pos]
                pos += 1
                if symbol > max_symbol:
                    raise ZstdError(f"{name} RLE symbol {symbol} out of range")
                table = rle_table(symbol)
            elif mode == 2:
                counts, log, used = read_fse_description(buf, pos, end, max_symbol, max_log,
                                                         f"{name} table")
                table = build_fse_table(counts, log)
                pos += used
            else:
                table = self.tables[index]
                if table is None:
                    raise ZstdError(f"{name} repeat mode with no earlier table in the frame")
            tables.append(table)
        self.tables = tables

        bits = BackwardBits(buf[pos:end], "sequence bitstream")
        ll_table, of_table, ml_table = tables
        ll_state = bits.read(ll_table.accuracy_log)
        of_state = bits.read(of_table.accuracy_log)
        ml_state = bits.read(ml_table.accuracy_log)
        sequences = []
        for index in range(number):
            of_code = of_table.symbols[of_state]
            ll_code = ll_table.symbols[ll_state]
            ml_code = ml_table.symbols[ml_state]
            offset_value = (1 << of_code) + bits.read(of_code)
            match_length = ML_BASE[ml_code] + bits.read(ML_BITS[ml_code])
            literal_length = LL_BASE[ll_code] + bits.read(LL_BITS[ll_code])
            if index + 1 < number:
                ll_state = ll_table.baselines[ll_state] + bits.read(ll_table.bits[ll_state])
                ml_state = ml_table.baselines[ml_state] + bits.read(ml_table.bits[ml_state])
                of_state = of_table.baselines[of_state] + bits.read(of_table.bits[of_state])
            if bits.overflowed():
                raise ZstdError(f"sequence bitstream exhausted at sequence {index}")
            sequences.append((literal_length, match_length, offset_value))
        if not bits.finished():
            raise ZstdError(f"sequence bitstream has {bits.position} bits left over")
        return sequences

    def resolve_offset(self, literal_length, offset_value):
        repeat = self.repeat
        if offset_value > 3:
            offset = offset_value - 3
            self.repeat = [offset, repeat[0], repeat[1]]
            return offset
        index = offset_value - 1 if literal_length else offset_value
        if index == 0:
            return repeat[0]
        if index == 1:
            offset = repeat[1]
            self.repeat = [offset, repeat[0], repeat[2]]
            return offset
        offset = repeat[2] if index == 2 else repeat[0] - 1
        if offset == 0:
            raise ZstdError("repeat offset resolves to 0")
        self.repeat = [offset, repeat[0], repeat[1]]
        return offset

    # blocks

    def decode_compressed(self, buf, pos, end, info):
        literals, pos = self.decode_literals(buf, pos, end, info)
        sequences = self.decode_sequences(buf, pos, end, info)
        out = self.output
        block_start = len(out)
        used = 0
        for literal_length, match_length, offset_value in sequences:
            if used + literal_length > len(literals):
                raise ZstdError("sequences use more literals than were decoded")
            out += literals[used:used + literal_length]
            used += literal_length
            offset = self.resolve_offset(literal_length, offset_value)
            info.max_offset = max(info.max_offset, offset)
            if offset > len(out):
                raise ZstdError(f"offset {offset} reaches before the start of the frame "
                                f"({len(out)} bytes decoded)")
            if offset > self.window_size:
                raise ZstdError(f"offset {offset} beyond the window of {self.window_size}")
            source = len(out) - offset
            if offset >= match_length:
                out += out[source:source + match_length]
            else:
                for step in range(match_length):
                    out.append(out[source + step])
        out += literals[used:]
        if len(out) - block_start > self.block_limit:
            raise ZstdError("block decodes to more than the block size limit")
        return len(out) - block_start

    def decode_block(self, buf, info):
        start = info.offset + 3
        if info.kind == "raw":
            self.output += buf[start:start + info.size]
            return info.size
        if info.kind == "rle":
            self.output += bytes([buf[start]]) * info.size
            return info.size
        return self.decode_compressed(buf, start, start + info.size, info)


def read_block_header(buf, pos, index):
    if len(buf) - pos < 3:
        raise TruncatedInput("block header cut short")
    value = int.from_bytes(buf[pos:pos + 3], "little")
    kind = ("raw", "rle", "compressed", "reserved")[(value >> 1) & 3]
    info = BlockInfo(index=index, offset=pos, kind=kind, size=value >> 3, last=bool(value & 1))
    if len(buf) < info.end:
        raise TruncatedInput(f"block {index} cut short")
    return info


def decode_frame(buf, pos=0):
    """Decodes one frame at pos. Corruption and truncation are reported in the
    result, and block headers are still followed to find the frame's end."""
    result = FrameResult(start=pos, kind="data")
    try:
        header = parse_frame_header(buf, pos)
    except TruncatedInput:
        result.truncated = "header"
        return result
    result.header = header
    if header.magic != ZSTD_MAGIC:
        result.kind = "skippable"
        end = pos + 8 + header.skippable_size
        if end > len(buf):
            result.truncated = "block"
        else:
            result.end = end
            result.content = bytearray(buf[pos + 8:end])
        return result

    decoder = FrameDecoder(header)
    if header.reserved:
        result.error = "reserved bit set in the frame header"
        result.error_block = 0
    cursor = pos + header.header_size
    index = 0
    while True:
        try:
            info = read_block_header(buf, cursor, index)
        except TruncatedInput:
            result.truncated = "between" if len(buf) == cursor else "block"
            break
        result.blocks.append(info)
        cursor = info.end
        if result.error is None:
            before = len(decoder.output)
            try:
                if info.kind == "reserved":
                    raise ZstdError("reserved block type")
                if info.size > decoder.block_limit:
                    raise ZstdError(f"block of {info.size} bytes exceeds the limit "
                                    f"of {decoder.block_limit}")
                info.decoded = decoder.decode_block(buf, info)
            except ZstdError as error:
                del decoder.output[before:]
                info.error = str(error)
                result.error = f"block {index}: {error}"
                result.error_block = index
            else:
                if (header.content_size is not None
                        and len(decoder.output) > header.content_size):
                    info.error = "frame content size exceeded"
                    result.error = f"block {index}: decoded size exceeds the frame content size"
                    result.error_block = index
        if info.last:
            break
        index += 1

    result.content = decoder.output
    if result.error_block is not None:
        result.good_bytes = sum(b.decoded for b in result.blocks[:result.error_block])
        del result.content[result.good_bytes:]
    else:
        result.good_bytes = len(decoder.output)
    if result.truncated:
        return result
    if header.checksum_flag:
        if len(buf) - cursor < 4:
            result.truncated = "checksum"
            return result
        result.checksum = int.from_bytes(buf[cursor:cursor + 4], "little")
        cursor += 4
    result.end = cursor
    if result.error is None:
        if header.content_size is not None and header.content_size != len(result.content):
            result.error = (f"decoded {len(result.content)} bytes against a frame content "
                            f"size of {header.content_size}")
            result.error_block = len(result.blocks) - 1
        elif header.checksum_flag:
            result.checksum_ok = (xxh64(bytes(result.content)) & 0xFFFFFFFF) == result.checksum
    return result


def decompress(buf):
    """Decodes a whole stream of frames and raises ZstdError on any fault."""
    out = bytearray()
    pos = 0
    while pos < len(buf):
        result = decode_frame(buf, pos)
        if result.truncated:
            raise TruncatedInput(f"frame at {pos} truncated ({result.truncated})")
        if result.error:
            raise ZstdError(f"frame at {pos}: {result.error}")
        if result.kind == "data":
            if result.checksum_ok is False:
                raise ZstdError(f"frame at {pos}: checksum mismatch")
            out += result.content
        pos = result.end
    return bytes(out)


def describe_frames(buf):
    pos = 0
    frames = []
    while pos < len(buf):
        result = decode_frame(buf, pos)
        frames.append(result)
        if result.end is None:
            break
        pos = result.end
    return frames


def block_report(buf):
    lines = []
    for number, frame in enumerate(describe_frames(buf)):
        if frame.kind == "skippable":
            lines.append(f"frame {number} at {frame.start}: skippable, "
                         f"{frame.header.skippable_size if frame.header else 0} bytes")
            continue
        header = frame.header
        status = frame.error or (f"truncated ({frame.truncated})" if frame.truncated else "ok")
        if frame.checksum_ok is False:
            status = "checksum mismatch"
        window = header.window_size if header else 0
        lines.append(f"frame {number} at {frame.start}: window {window}, "
                     f"{len(frame.content)} bytes, {status}")
        for block in frame.blocks:
            text = f"  block {block.index}: {block.kind} {block.size}, decoded {block.decoded}"
            if block.literal_mode:
                streams = 4 if block.four_streams else 1
                text += (f", literals {block.literal_mode} x{streams} {block.literals}, "
                         f"sequences {block.sequences}")
                if block.sequence_modes:
                    text += " " + "/".join(block.sequence_modes)
            lines.append(text)
    return "\n".join(lines)


if __name__ == "__main__":
    import sys

    for name in sys.argv[1:]:
        with open(name, "rb") as handle:
            print(block_report(handle.read()))
