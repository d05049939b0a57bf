import heapq
import random

import zstandard

import zstd_decode as zd

SEEK_TABLE_MAGIC = 0x184D2A5E
SEEKABLE_FOOTER_MAGIC = 0x8F92EAB1


# LOG TEXT

SERVICES = ["ingest", "parser", "gateway", "billing", "search", "auth", "cache", "orders"]
HOSTS = [f"node-{n:02d}" for n in range(1, 13)]
LEVELS = ["INFO"] * 12 + ["DEBUG"] * 5 + ["WARN"] * 2 + ["ERROR"]
METHODS = ["GET"] * 6 + ["POST"] * 3 + ["PUT", "DELETE"]
PATHS = ["/api/v2/orders", "/api/v2/items", "/api/v1/users", "/health", "/api/v2/search",
         "/api/v1/sessions", "/metrics", "/api/v2/carts"]
STATUSES = [200] * 14 + [201, 204, 304, 400, 404, 500]
MESSAGES = [
    "request complete",
    "cache miss, fetching from origin",
    "upstream latency above threshold",
    "connection reset by peer",
    "retrying after backoff",
    "session refreshed",
    "rate limit applied",
    "slow query logged",
]


class LogText:
    """Deterministic log-like text. Compresses at about 5:1 with an 8 KiB window."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.clock = 1_700_000_000_000 + self.rng.randrange(10 ** 9)
        self.request = self.rng.randrange(1 << 24)

    def line(self):
        rng = self.rng
        self.clock += rng.randrange(1, 40)
        self.request += rng.randrange(1, 6)
        seconds, millis = divmod(self.clock, 1000)
        minutes, second = divmod(seconds, 60)
        hours, minute = divmod(minutes, 60)
        stamp = f"2024-05-17T{hours % 24:02d}:{minute:02d}:{second:02d}.{millis:03d}Z"
        service = rng.choice(SERVICES)
        text = (f"{stamp} {rng.choice(HOSTS)} {service}[{2200 + SERVICES.index(service)}]: "
                f"{rng.choice(LEVELS)} req={self.request:06x} {rng.choice(METHODS)} "
                f"{rng.choice(PATHS)}/{rng.randrange(1000)} status={rng.choice(STATUSES)} "
                f"ms={rng.randrange(1, 90)}")
        if rng.random() < 0.3:
            text += f" msg=\"{rng.choice(MESSAGES)}\""
        return text + "\n"

    def take(self, size):
        out = bytearray()
        while len(out) < size:
            out += self.line().encode()
        return bytes(out[:size])


# BITSTREAMS

class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def add(self, value, width):
        if width:
            self.value |= (value & ((1 << width) - 1)) << self.count
            self.count += width

    def backward_bytes(self):
        """Closes a stream that the decoder reads from its end."""
        self.add(1, 1)
        length = (self.count + 7) // 8
        return self.value.to_bytes(length, "little")

    def forward_bytes(self):
        return self.value.to_bytes((self.count + 7) // 8, "little")


def backward_stream(fields):
    """fields are (value, width) in the order the decoder reads them."""
    writer = BitWriter()
    for value, width in reversed(fields):
        writer.add(value, width)
    return writer.backward_bytes()


# FSE ENCODING

def fse_cover(table):
    """For each symbol, the state that leads to each next state."""
    size = 1 << table.accuracy_log
    cover = {}
    for state in range(size):
        symbol = table.symbols[state]
        slots = cover.setdefault(symbol, [None] * size)
        base = table.baselines[state]
        for target in range(base, base + (1 << table.bits[state])):
            slots[target] = state
    return cover


def fse_encode(table, symbols, last_reads=False):
    """States for a run of symbols decoded first to last. Returns the initial
    state and the update fields after every symbol but the last. With
    last_reads, the last state is one whose update reads at least one bit."""
    cover = fse_cover(table)
    for symbol in set(symbols):
        if symbol not in cover:
            raise ValueError(f"symbol {symbol} has no state in the table")
    states = [0] * len(symbols)
    last = symbols[-1]
    candidates = [s for s in range(len(table.symbols)) if table.symbols[s] == last]
    if last_reads:
        candidates = [s for s in candidates if table.bits[s] > 0]
    states[-1] = candidates[0]
    for index in range(len(symbols) - 2, -1, -1):
        states[index] = cover[symbols[index]][states[index + 1]]
    updates = []
    for index in range(len(symbols) - 1):
        state = states[index]
        updates.append((states[index + 1] - table.baselines[state], table.bits[state]))
    return states[0], updates


def fse_description(counts, accuracy_log):
    """Table description as the decoder's read_fse_description expects it."""
    writer = BitWriter()
    writer.add(accuracy_log - 5, 4)
    remaining = (1 << accuracy_log) + 1
    threshold = 1 << accuracy_log
    width = accuracy_log + 1
    index = 0
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            start = index
            while index < len(counts) and counts[index] == 0:
                index += 1
            zeros = index - start
            while zeros >= 3:
                writer.add(3, 2)
                zeros -= 3
            writer.add(zeros, 2)
        count = counts[index]
        index += 1
        value = count + 1
        top = (2 * threshold - 1) - remaining
        if value < top:
            writer.add(value, width - 1)
        elif value < threshold:
            writer.add(value, width)
        else:
            writer.add(value + top, width)
        remaining -= abs(count)
        previous_zero = count == 0
        while remaining < threshold:
            width -= 1
            threshold >>= 1
    return writer.forward_bytes()


def normalize_counts(frequencies, accuracy_log):
    """Scales symbol frequencies to a total of 1 << accuracy_log. Rare symbols
    get the low-probability marker -1 so that every used symbol keeps a state."""
    total = sum(frequencies)
    size = 1 << accuracy_log
    counts = [0] * len(frequencies)
    used = 0
    for symbol, frequency in enumerate(frequencies):
        if frequency == 0:
            continue
        share = frequency * size // total
        if share <= 1:
            counts[symbol] = -1
            used += 1
        else:
            counts[symbol] = share
            used += share
    largest = max(range(len(counts)), key=lambda s: counts[s])
    counts[largest] += size - used
    if counts[largest] < 1:
        raise ValueError("table too small for the symbols")
    return counts


# HUFFMAN ENCODING

def huffman_lengths(frequencies, limit=zd.HUF_MAX_BITS):
    present = [s for s, f in enumerate(frequencies) if f]
    if len(present) < 2:
        raise ValueError("Huffman coding needs two symbols")
    scaled = list(frequencies)
    while True:
        heap = [(scaled[s], s, (s,)) for s in present]
        heapq.heapify(heap)
        depth = {s: 0 for s in present}
        tie = 256
        while len(heap) > 1:
            weight_a, _, group_a = heapq.heappop(heap)
            weight_b, _, group_b = heapq.heappop(heap)
            for s in group_a + group_b:
                depth[s] += 1
            heapq.heappush(heap, (weight_a + weight_b, tie, group_a + group_b))
            tie += 1
        if max(depth.values()) <= limit:
            return depth
        scaled = [(f + 1) // 2 if f else 0 for f in scaled]


def huffman_weights(literals, spare=b""):
    frequencies = [0] * 256
    for byte in literals:
        frequencies[byte] += 1
    for byte in spare:
        frequencies[byte] += 1
    depth = huffman_lengths(frequencies)
    max_bits = max(depth.values())
    last = max(depth)
    return [max_bits + 1 - depth[s] if s in depth else 0 for s in range(last)]


def huffman_codes(table):
    codes = {}
    position = 0
    size = 1 << table.max_bits
    while position < size:
        symbol = table.symbols[position]
        length = table.lengths[position]
        codes[symbol] = (position >> (table.max_bits - length), length)
        position += 1 << (table.max_bits - length)
    return codes


def huffman_stream(literals, codes):
    return backward_stream([codes[b] for b in literals])


def direct_weights(weights):
    if not 1 <= len(weights) <= 128:
        raise ValueError("direct weights cover 1 to 128 symbols")
    packed = bytearray([127 + len(weights)])
    padded = list(weights) + [0]
    for index in range(0, len(weights), 2):
        packed.append((padded[index] << 4) | padded[index + 1])
    return bytes(packed)


def fse_weights(weights):
    """Huffman weights compressed with two interleaved FSE states."""
    frequencies = [0] * 13
    for weight in weights:
        frequencies[weight] += 1
    log = 6 if len(weights) > 40 else 5
    counts = normalize_counts(frequencies, log)
    while counts and counts[-1] == 0:
        counts.pop()
    table = zd.build_fse_table(counts, log)
    # The decoder alternates the two states and stops at the first update that
    # reads past the start of the stream, so that update gets no bits here.
    count = len(weights)
    first = weights[0::2]
    second = weights[1::2]
    init1, updates1 = fse_encode(table, first, last_reads=count % 2 == 0)
    init2, updates2 = fse_encode(table, second, last_reads=count % 2 == 1)
    fields = [(init1, log), (init2, log)]
    for index in range(count - 2):
        fields.append(updates1[index // 2] if index % 2 == 0 else updates2[index // 2])
    stream = backward_stream(fields)
    description = fse_description(counts, log)
    body = description + stream
    if len(body) >= 128:
        raise ValueError("FSE weights longer than 127 bytes")
    return bytes([len(body)]) + body


# LITERALS

def literals_header_plain(mode, size):
    if size < 32:
        return bytes([mode | (size << 3)])
    if size < 4096:
        return bytes([mode | (1 << 2) | ((size & 15) << 4), size >> 4])
    return bytes([mode | (3 << 2) | ((size & 15) << 4), (size >> 4) & 255, size >> 12])


def literals_header_huffman(mode, streams, regenerated, compressed):
    if streams == 1:
        if regenerated > 1023 or compressed > 1023:
            raise ValueError("single-stream literals are limited to 1,023 bytes")
        size_format, width, length = 0, 10, 3
    elif regenerated < 1024 and compressed < 1024:
        size_format, width, length = 1, 10, 3
    elif regenerated < 16384 and compressed < 16384:
        size_format, width, length = 2, 14, 4
    else:
        size_format, width, length = 3, 18, 5
    value = mode | (size_format << 2) | (regenerated << 4) | (compressed << (4 + width))
    return value.to_bytes(length, "little")


# Spare symbols get a code in every table that this writer builds, so that
# a later treeless block can carry any printable text.
PRINTABLE = bytes(range(32, 127)) + b"\n"


def encode_literals(literals, mode, table=None, streams=1, weights_mode="direct",
                    spare=PRINTABLE):
    """Returns (section bytes, Huffman table in force afterwards or None)."""
    if mode == "raw":
        return literals_header_plain(0, len(literals)) + literals, None
    if mode == "rle":
        if len(set(literals)) > 1 or not literals:
            raise ValueError("RLE literals need one repeated byte")
        return literals_header_plain(1, len(literals)) + literals[:1], None
    if mode == "huffman":
        weights = huffman_weights(literals, spare)
        table = zd.build_huffman_table(weights)
        description = direct_weights(weights) if weights_mode == "direct" else fse_weights(weights)
        type_bits = 2
    elif mode == "treeless":
        if table is None:
            raise ValueError("treeless literals need an earlier table")
        description = b""
        type_bits = 3
    else:
        raise ValueError(mode)
    codes = huffman_codes(table)
    if streams == 1:
        payload = huffman_stream(literals, codes)
    else:
        segment = (len(literals) + 3) // 4
        parts = [huffman_stream(literals[i * segment:(i + 1) * segment], codes) for i in range(3)]
        parts.append(huffman_stream(literals[3 * segment:], codes))
        jump = b"".join(len(p).to_bytes(2, "little") for p in parts[:3])
        payload = jump + b"".join(parts)
    body = description + payload
    header = literals_header_huffman(type_bits, streams, len(literals), len(body))
    return header + body, table


# SEQUENCES

def code_for(value, bases, extra):
    for code in range(len(bases) - 1, -1, -1):
        if bases[code] <= value:
            if value - bases[code] >= (1 << extra[code]):
                raise ValueError(f"value {value} beyond its code")
            return code
    raise ValueError(f"value {value} below every code")


def sequence_codes(sequences):
    coded = []
    for literal_length, match_length, offset_value in sequences:
        ll_code = code_for(literal_length, zd.LL_BASE, zd.LL_BITS)
        ml_code = code_for(match_length, zd.ML_BASE, zd.ML_BITS)
        of_code = offset_value.bit_length() - 1
        coded.append((ll_code, of_code, ml_code))
    return coded


def encode_sequences(sequences, modes, previous):
    """modes per field (literal length, offset, match length): predefined, rle,
    compressed or repeat. previous holds the tables in force. Returns the
    section and the tables in force afterwards."""
    count = len(sequences)
    if count < 128:
        out = bytearray([count])
    elif count < 0x7F00:
        out = bytearray([(count >> 8) + 128, count & 255])
    else:
        out = bytearray([255]) + (count - 0x7F00).to_bytes(2, "little")
    if count == 0:
        return bytes(out), previous
    coded = sequence_codes(sequences)
    mode_numbers = [zd.MODE_NAMES.index(m) for m in modes]
    out.append((mode_numbers[0] << 6) | (mode_numbers[1] << 4) | (mode_numbers[2] << 2))
    tables = []
    for field_index, mode in enumerate(modes):
        symbols = [c[field_index] for c in coded]
        name, max_symbol, max_log, _, _ = zd.SEQUENCE_FIELDS[field_index]
        if mode == "predefined":
            table = zd.default_tables()[field_index]
        elif mode == "rle":
            if len(set(symbols)) != 1:
                raise ValueError(f"{name} codes are not all equal")
            out.append(symbols[0])
            table = zd.rle_table(symbols[0])
        elif mode == "compressed":
            # Every code up to the largest an 8 KiB window needs keeps a
            # state, so that a later block can repeat this table.
            spread = max(max(symbols), 13 if field_index == 1 else max_symbol)
            frequencies = [0] * (spread + 1)
            for symbol in symbols:
                frequencies[symbol] += 1
            frequencies = [f * 4 if f else 1 for f in frequencies]
            counts = normalize_counts(frequencies, max_log)
            out += fse_description(counts, max_log)
            table = zd.build_fse_table(counts, max_log)
        else:
            table = previous[field_index]
        tables.append(table)

    ll_table, of_table, ml_table = tables
    ll_init, ll_updates = fse_encode(ll_table, [c[0] for c in coded])
    of_init, of_updates = fse_encode(of_table, [c[1] for c in coded])
    ml_init, ml_updates = fse_encode(ml_table, [c[2] for c in coded])
    fields = [(ll_init, ll_table.accuracy_log), (of_init, of_table.accuracy_log),
              (ml_init, ml_table.accuracy_log)]
    for index, (literal_length, match_length, offset_value) in enumerate(sequences):
        ll_code, of_code, ml_code = coded[index]
        fields.append((offset_value - (1 << of_code), of_code))
        fields.append((match_length - zd.ML_BASE[ml_code], zd.ML_BITS[ml_code]))
        fields.append((literal_length - zd.LL_BASE[ll_code], zd.LL_BITS[ll_code]))
        if index + 1 < count:
            fields.append(ll_updates[index])
            fields.append(ml_updates[index])
            fields.append(of_updates[index])
    out += backward_stream(fields)
    return bytes(out), tables


# MATCH FINDING

def offset_value_for(repeat, literal_length, offset):
    """Picks a repeat code when one gives the offset, as an encoder would."""
    for value in (1, 2, 3):
        index = value - 1 if literal_length else value
        if index == 0:
            candidate = repeat[0]
        elif index == 1:
            candidate = repeat[1]
        else:
            candidate = repeat[2] if index == 2 else repeat[0] - 1
        if candidate == offset:
            return value
    return offset + 3


def find_matches(history, content, window, min_match=4, max_match=4096):
    """Greedy hash-chain parse. Returns the literals and (literal length,
    match length, offset) triples."""
    data = bytes(history) + content
    base = len(history)
    table = {}
    for position in range(max(0, base - window), base - 3):
        table[data[position:position + 4]] = position
    literals = bytearray()
    sequences = []
    position = base
    run_start = base
    end = len(data)
    while position + min_match <= end:
        key = data[position:position + 4]
        candidate = table.get(key)
        table[key] = position
        if candidate is not None and position - candidate <= window:
            length = 0
            limit = min(max_match, end - position)
            while length < limit and data[candidate + length] == data[position + length]:
                length += 1
            if length >= min_match:
                literals += data[run_start:position]
                sequences.append((position - run_start, length, position - candidate))
                for step in range(1, length):
                    if position + step + 4 <= end:
                        table[data[position + step:position + step + 4]] = position + step
                position += length
                run_start = position
                continue
        position += 1
    literals += data[run_start:]
    return bytes(literals), sequences


# FRAMES

def window_descriptor(window_size):
    for exponent in range(31):
        base = 1 << (10 + exponent)
        for mantissa in range(8):
            if base + (base >> 3) * mantissa == window_size:
                return (exponent << 3) | mantissa
    raise ValueError(f"window size {window_size} has no descriptor")


def frame_header(window_size=8192, content_size=None, checksum=False, single_segment=False,
                 dict_id=0, reserved=False):
    if single_segment and content_size is None:
        raise ValueError("a single-segment frame needs its content size")
    if content_size is None:
        fcs_flag, fcs_bytes = 0, b""
    elif single_segment and content_size < 256:
        fcs_flag, fcs_bytes = 0, bytes([content_size])
    elif 256 <= content_size < 65792:
        fcs_flag, fcs_bytes = 1, (content_size - 256).to_bytes(2, "little")
    elif content_size < (1 << 32):
        fcs_flag, fcs_bytes = 2, content_size.to_bytes(4, "little")
    else:
        fcs_flag, fcs_bytes = 3, content_size.to_bytes(8, "little")
    if dict_id == 0:
        did_flag, did_bytes = 0, b""
    elif dict_id < 256:
        did_flag, did_bytes = 1, bytes([dict_id])
    elif dict_id < 65536:
        did_flag, did_bytes = 2, dict_id.to_bytes(2, "little")
    else:
        did_flag, did_bytes = 3, dict_id.to_bytes(4, "little")
    descriptor = ((fcs_flag << 6) | (0x20 if single_segment else 0) | (0x08 if reserved else 0)
                  | (0x04 if checksum else 0) | did_flag)
    out = bytearray(zd.ZSTD_MAGIC.to_bytes(4, "little"))
    out.append(descriptor)
    if not single_segment:
        out.append(window_descriptor(window_size))
    return bytes(out + did_bytes + fcs_bytes)


def block_header(kind, size, last):
    number = {"raw": 0, "rle": 1, "compressed": 2, "reserved": 3}[kind]
    return ((size << 3) | (number << 1) | int(last)).to_bytes(3, "little")


class FrameBuilder:
    """Assembles a data frame block by block. Every block is run through a
    decoder as it is added, so the entropy tables and repeat offsets that the
    next block inherits are always known."""

    def __init__(self, window_size=8192, checksum=True, content_size=True,
                 single_segment=False, dict_id=0, reserved=False):
        self.window_size = window_size
        self.checksum = checksum
        self.content_size = content_size
        self.single_segment = single_segment
        self.dict_id = dict_id
        self.reserved = reserved
        self.blocks = []
        self.broken = False
        header = zd.FrameHeader(zd.ZSTD_MAGIC, 0, window_size=window_size)
        self.mirror = zd.FrameDecoder(header)

    @property
    def content(self):
        return bytes(self.mirror.output)

    def _add(self, kind, body, expected=None):
        info = zd.BlockInfo(index=len(self.blocks), offset=0, kind=kind,
                            size=len(body) if kind != "rle" else expected, last=False)
        if not self.broken:
            before = len(self.mirror.output)
            if kind == "compressed":
                self.mirror.decode_compressed(body, 0, len(body), info)
            elif kind == "raw":
                self.mirror.output += body
            else:
                self.mirror.output += body * expected
            info.decoded = len(self.mirror.output) - before
            if kind != "rle" and expected is not None:
                produced = bytes(self.mirror.output[before:])
                if produced != expected:
                    raise AssertionError("block does not decode to its content")
        self.blocks.append((kind, body, info))
        return info

    def raw(self, data):
        return self._add("raw", bytes(data))

    def rle(self, byte, count):
        return self._add("rle", bytes([byte]), count)

    def compressed_body(self, body, expected=None):
        return self._add("compressed", bytes(body), expected)

    def corrupt_body(self, body):
        """A compressed block that must not decode. Later blocks of the frame
        can only be raw or RLE."""
        self.broken = True
        self.blocks.append(("compressed", bytes(body), None))

    def sequences_block(self, literals, sequences, literal_mode="huffman", streams=None,
                        weights_mode="direct", modes=("predefined",) * 3, expected=None):
        """sequences are (literal length, match length, offset value)."""
        if streams is None:
            streams = 1 if len(literals) < 256 else 4
        section, _ = encode_literals(bytes(literals), literal_mode, self.mirror.huffman,
                                     streams, weights_mode)
        sequence_section, _ = encode_sequences(sequences, modes, self.mirror.tables)
        return self.compressed_body(section + sequence_section, expected)

    def content_block(self, content, literal_mode="huffman", streams=None, weights_mode="direct",
                      modes=("predefined",) * 3, min_match=4):
        literals, matches = find_matches(self.mirror.output, content, self.window_size, min_match)
        repeat = list(self.mirror.repeat)
        sequences = []
        for literal_length, match_length, offset in matches:
            value = offset_value_for(repeat, literal_length, offset)
            sequences.append((literal_length, match_length, value))
            repeat = _next_repeat(repeat, literal_length, value)
        # trailing literals stay after the last sequence
        return self.sequences_block(literals, sequences, literal_mode, streams, weights_mode,
                                    modes, content)

    def frame(self, last_empty=False, content_size=None, checksum_value=None):
        content = self.content
        size = len(content) if content_size is None else content_size
        header = frame_header(self.window_size if not self.single_segment else size,
                              size if self.content_size or self.single_segment else None,
                              self.checksum, self.single_segment, self.dict_id, self.reserved)
        out = bytearray(header)
        entries = list(self.blocks)
        if last_empty:
            entries.append(("raw", b"", None))
        for index, (kind, body, info) in enumerate(entries):
            last = index == len(entries) - 1
            size_field = info.size if kind == "rle" else len(body)
            out += block_header(kind, size_field, last) + body
        if self.checksum:
            value = zd.xxh64(content) & 0xFFFFFFFF if checksum_value is None else checksum_value
            out += value.to_bytes(4, "little")
        return bytes(out)


def _next_repeat(repeat, literal_length, offset_value):
    probe = zd.FrameDecoder.__new__(zd.FrameDecoder)
    probe.repeat = list(repeat)
    probe.resolve_offset(literal_length, offset_value)
    return probe.repeat


# LIBZSTD FRAMES

def libzstd_frame(chunks, level=3, window_log=13, content_size=True, checksum=True,
                  last_empty=False):
    """One frame from libzstd with a block boundary after every chunk."""
    params = zstandard.ZstdCompressionParameters.from_level(
        level, window_log=window_log, write_content_size=int(content_size),
        write_checksum=int(checksum))
    compressor = zstandard.ZstdCompressor(compression_params=params)
    total = sum(len(c) for c in chunks)
    stream = compressor.compressobj(size=total if content_size else -1)
    out = bytearray()
    for index, chunk in enumerate(chunks):
        out += stream.compress(chunk)
        if index + 1 < len(chunks) or last_empty:
            out += stream.flush(zstandard.COMPRESSOBJ_FLUSH_BLOCK)
    out += stream.flush(zstandard.COMPRESSOBJ_FLUSH_FINISH)
    return bytes(out)


def libzstd_first_block(data, level=3):
    """Body of the single compressed block that libzstd writes for data."""
    frame = libzstd_frame([data], level, content_size=False, checksum=False)
    result = zd.decode_frame(frame)
    block = result.blocks[0]
    # a full 8 KiB block is written before the end is known, so an empty
    # last block may follow it
    rest = sum(b.decoded for b in result.blocks[1:])
    if block.kind != "compressed" or block.decoded != len(data) or rest:
        raise ValueError("libzstd did not write one compressed block")
    return frame[block.offset + 3:block.end]


# SKIPPABLE FRAMES AND SEEK TABLE

def skippable_frame(payload, magic_low=0):
    return ((zd.SKIPPABLE_MAGIC | magic_low).to_bytes(4, "little")
            + len(payload).to_bytes(4, "little") + payload)


def seek_table(frames):
    entries = bytearray()
    for frame in frames:
        decoded = sum(len(f.content) for f in zd.describe_frames(frame) if f.kind == "data")
        entries += len(frame).to_bytes(4, "little") + decoded.to_bytes(4, "little")
    footer = len(frames).to_bytes(4, "little") + bytes([0]) + SEEKABLE_FOOTER_MAGIC.to_bytes(
        4, "little")
    return skippable_frame(bytes(entries) + footer, SEEK_TABLE_MAGIC & 15)


def seekable_stream(frames):
    return b"".join(frames) + seek_table(frames)


# FAULTS

def clear_end_mark(frame, block_index):
    """Zeroes the last byte of a compressed block, which holds the end mark of
    its sequence bitstream, so the block can no longer decode."""
    block = zd.decode_frame(frame).blocks[block_index]
    if block.kind != "compressed" or block.sequences == 0:
        raise ValueError("block to corrupt has no sequences")
    out = bytearray(frame)
    out[block.end - 1] = 0
    return bytes(out)


def cut_after_block(frame, block_index):
    return frame[:zd.decode_frame(frame).blocks[block_index].end]


def cut_inside_block(frame, block_index):
    block = zd.decode_frame(frame).blocks[block_index]
    return frame[:block.offset + 3 + block.size // 2]


def cut_inside_checksum(frame):
    if not zd.decode_frame(frame).header.checksum_flag:
        raise ValueError("frame has no checksum")
    return frame[:-2]


def break_checksum(frame):
    if not zd.decode_frame(frame).header.checksum_flag:
        raise ValueError("frame has no checksum")
    return frame[:-1] + bytes([frame[-1] ^ 0x5A])


# CHECKS

def check_stream(stream, valid=True):
    """Decodes with both decoders. A valid stream must give the same bytes from
    each, and an invalid one must be refused by both."""
    try:
        ours = zd.decompress(stream)
        our_error = None
    except zd.ZstdError as error:
        ours = None
        our_error = error
    try:
        theirs = libzstd_decompress(stream)
        their_error = None
    except zstandard.ZstdError as error:
        theirs = None
        their_error = error
    if valid:
        if our_error or their_error:
            raise AssertionError(f"valid stream refused: ours {our_error}, libzstd {their_error}")
        if ours != theirs:
            raise AssertionError("decoders disagree on a valid stream")
        return ours
    if our_error is None:
        raise AssertionError("invalid stream accepted by the model decoder")
    if their_error is None:
        raise AssertionError("invalid stream accepted by libzstd")
    return None


def libzstd_decompress(stream):
    decompressor = zstandard.ZstdDecompressor()
    reader = decompressor.decompressobj()
    out = bytearray()
    pos = 0
    # one decompressobj per frame, because it stops at the end of a frame
    while pos < len(stream):
        reader = decompressor.decompressobj()
        chunk = stream[pos:]
        out += reader.decompress(chunk)
        if not reader.eof:
            raise zstandard.ZstdError("frame cut short")
        used = len(chunk) - len(reader.unused_data)
        pos += used
    return bytes(out)
