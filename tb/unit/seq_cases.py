#!/usr/bin/env python3

import argparse
import os
import random

LL_MAX, OF_MAX, ML_MAX = 35, 31, 52
MAX_LOG = (9, 8, 9)
LAST_SYMBOL = (LL_MAX, OF_MAX, ML_MAX)

LL_BITS = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
LL_BASE = list(range(16)) + [16, 18, 20, 22, 24, 28, 32, 40, 48, 64, 128, 256, 512, 1024, 2048,
                             4096, 8192, 16384, 32768, 65536]
ML_BITS = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
ML_BASE = list(range(3, 35)) + [35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99, 131, 259, 515, 1027,
                                2051, 4099, 8195, 16387, 32771, 65539]

PREDEFINED = (
    (6, [4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2, 1, 1, 1, 1, 1,
         -1, -1, -1, -1]),
    (5, [1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1]),
    (6, [1, 4, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1, -1, -1]),
)

PREDEFINED_MODE, RLE_MODE, COMPRESSED_MODE, REPEAT_MODE = 0, 1, 2, 3


# FSE TABLES

def decoding_table(counts, log):
    size = 1 << log
    symbols = [None] * size
    high = size - 1
    for symbol, count in enumerate(counts):
        if count == -1:
            symbols[high] = symbol
            high -= 1
    step = (size >> 1) + (size >> 3) + 3
    position = 0
    for symbol, count in enumerate(counts):
        for _ in range(max(count, 0)):
            symbols[position] = symbol
            position = (position + step) & (size - 1)
            while position > high:
                position = (position + step) & (size - 1)
    following = [1 if count == -1 else count for count in counts]
    table = []
    for state in range(size):
        symbol = symbols[state]
        x = following[symbol]
        following[symbol] += 1
        bits = log - (x.bit_length() - 1)
        table.append((symbol, bits, (x << bits) - size))
    return table


def description_table(description):
    mode, log, symbol, counts = description
    if mode == RLE_MODE:
        return [(symbol, 0, 0)], 0
    return decoding_table(counts, log), log


class BitReader:
    """Forward little-endian bit reader for table descriptions."""

    def __init__(self, data, position):
        self.data = data
        self.bit = position * 8

    def read(self, count):
        value = 0
        for i in range(count):
            byte = self.bit >> 3
            if byte < len(self.data) and (self.data[byte] >> (self.bit & 7)) & 1:
                value |= 1 << i
            self.bit += 1
        return value

    def peek(self, count):
        saved = self.bit
        value = self.read(count)
        self.bit = saved
        return value


def write_counts(counts, log):
    fields = [(log - 5, 4)]
    remaining = (1 << log) + 1
    threshold = 1 << log
    bits = log + 1
    symbol = 0
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            run = 0
            while counts[symbol + run] == 0:
                run += 1
            symbol += run
            while run >= 3:
                fields.append((3, 2))
                run -= 3
            fields.append((run, 2))
        count = counts[symbol]
        value = count + 1
        limit = 2 * threshold - 1 - remaining
        if value < limit:
            fields.append((value, bits - 1))
        elif value < threshold:
            fields.append((value, bits))
        else:
            fields.append((value + limit, bits))
        remaining -= abs(count)
        previous_zero = count == 0
        symbol += 1
        while remaining < threshold:
            bits -= 1
            threshold >>= 1
    assert remaining == 1 and symbol == len(counts)
    stream = 0
    total = 0
    for value, width in fields:
        stream |= value << total
        total += width
    return stream.to_bytes((total + 7) // 8, "little")


def read_counts(reader, last_symbol):
    log = reader.read(4) + 5
    remaining = (1 << log) + 1
    threshold = 1 << log
    bits = log + 1
    counts = []
    previous_zero = False
    while remaining > 1 and len(counts) <= last_symbol:
        if previous_zero:
            while True:
                run = reader.read(2)
                counts.extend([0] * run)
                if run != 3:
                    break
            if len(counts) > last_symbol:
                raise ValueError("zero run past the last symbol")
        limit = 2 * threshold - 1 - remaining
        low = reader.peek(bits - 1)
        if low < limit:
            value = reader.read(bits - 1)
        else:
            value = reader.read(bits)
            if value >= threshold:
                value -= limit
        count = value - 1
        remaining -= abs(count)
        counts.append(count)
        previous_zero = count == 0
        while remaining < threshold:
            bits -= 1
            threshold >>= 1
    if remaining != 1:
        raise ValueError("counts do not sum to the table size")
    reader.bit = (reader.bit + 7) & ~7
    return log, counts


# REFERENCE DECODER

def parse_header(block, offset, inherited, first_unit):
    """Returns (count, descriptions, bitstream start); raises ValueError on a corrupt header."""
    position = offset
    if position >= len(block):
        raise ValueError("no header")
    byte0 = block[position]
    if byte0 == 0:
        if position + 1 != len(block):
            raise ValueError("bytes after an empty section")
        return 0, None, position + 1
    if byte0 < 128:
        count = byte0
        position += 1
    elif byte0 < 255:
        count = ((byte0 - 128) << 8) + block[position + 1]
        position += 2
    else:
        count = block[position + 1] + (block[position + 2] << 8) + 0x7F00
        position += 3
    modes = block[position]
    position += 1
    if modes & 3:
        raise ValueError("reserved mode bits")
    descriptions = []
    reader = BitReader(block, position)
    for index, shift in enumerate((6, 4, 2)):
        mode = (modes >> shift) & 3
        if mode == PREDEFINED_MODE:
            log, counts = PREDEFINED[index]
            descriptions.append((PREDEFINED_MODE, log, 0, counts))
        elif mode == RLE_MODE:
            symbol = reader.read(8)
            if symbol > LAST_SYMBOL[index]:
                raise ValueError("RLE symbol out of range")
            descriptions.append((RLE_MODE, 0, symbol, None))
        elif mode == COMPRESSED_MODE:
            if reader.peek(4) + 5 > MAX_LOG[index]:
                raise ValueError("accuracy log too large")
            log, counts = read_counts(reader, LAST_SYMBOL[index])
            descriptions.append((COMPRESSED_MODE, log, len(counts) - 1, counts))
        else:
            if first_unit or inherited is None or inherited[index] is None:
                raise ValueError("repeat mode without a table")
            descriptions.append(inherited[index])
    start = reader.bit >> 3
    if start >= len(block):
        raise ValueError("empty bitstream")
    if count > 0xFFFF:
        raise ValueError("count does not fit")
    return count, descriptions, start


def decode_stream(block, start, count, descriptions):
    """Returns the records; raises ValueError on a corrupt bitstream."""
    stream = int.from_bytes(block[start:], "little")
    last = block[-1]
    if last == 0:
        raise ValueError("no end marker")
    top = (len(block) - start - 1) * 8 + last.bit_length() - 1

    def take(width):
        nonlocal top
        if width > top:
            raise ValueError("bitstream over-read")
        top -= width
        return (stream >> top) & ((1 << width) - 1)

    tables = [description_table(d) for d in descriptions]
    ll_table, ll_log = tables[0]
    of_table, of_log = tables[1]
    ml_table, ml_log = tables[2]
    ll_state = take(ll_log)
    of_state = take(of_log)
    ml_state = take(ml_log)
    records = []
    for index in range(count):
        ll_code = ll_table[ll_state][0]
        of_code = of_table[of_state][0]
        ml_code = ml_table[ml_state][0]
        offset_value = (1 << of_code) + take(of_code)
        match_length = ML_BASE[ml_code] + take(ML_BITS[ml_code])
        literal_length = LL_BASE[ll_code] + take(LL_BITS[ll_code])
        if literal_length > 0xFFFF or match_length > 0xFFFF:
            raise ValueError("length does not fit")
        records.append((literal_length, match_length, offset_value))
        if index != count - 1:
            symbol, bits, base = ll_table[ll_state]
            ll_state = base + take(bits)
            symbol, bits, base = ml_table[ml_state]
            ml_state = base + take(bits)
            symbol, bits, base = of_table[of_state]
            of_state = base + take(bits)
    if top != 0:
        raise ValueError("bits left over")
    return records


# RESOLVE PASS

WINDOW = 8192


def resolve(records, reps, history, lit_size):
    """Returns (records as given, index of the first failing record or None, repeat offsets after the last passed)."""
    reps = list(reps)
    lits_used = 0
    position = 0
    given = []
    for index, (literal_length, match_length, offset_value) in enumerate(records):
        if offset_value > 3:
            offset = offset_value - 3
            following = [offset, reps[0], reps[1]]
        else:
            code = offset_value + (literal_length == 0)
            if code == 1:
                offset, following = reps[0], list(reps)
            elif code == 2:
                offset, following = reps[1], [reps[1], reps[0], reps[2]]
            elif code == 3:
                offset, following = reps[2], [reps[2], reps[0], reps[1]]
            else:
                offset, following = reps[0] - 1, [reps[0] - 1, reps[0], reps[1]]
        bad = position + literal_length + match_length > WINDOW or lits_used + literal_length > lit_size
        if match_length and (offset_value > WINDOW + 3 or offset == 0 or offset > WINDOW
                             or offset > history + position + literal_length):
            bad = True
        if bad:
            return given + list(records[index:]), index, reps
        given.append((literal_length, match_length, offset))
        reps = following
        lits_used += literal_length
        position += literal_length + match_length
    return given, None, reps


def value_code(value, bases, bits):
    for code in range(len(bases) - 1, -1, -1):
        if bases[code] <= value:
            assert value - bases[code] < 1 << bits[code]
            return code, value - bases[code]
    raise AssertionError("no code")


def record_codes(records):
    """Codes of (literal length, match length, offset value) records, for the predefined tables."""
    codes = []
    for literal_length, match_length, offset_value in records:
        of_code = offset_value.bit_length() - 1
        codes.append((value_code(literal_length, LL_BASE, LL_BITS), (of_code, offset_value - (1 << of_code)),
                      value_code(match_length, ML_BASE, ML_BITS)))
    return codes


# ENCODER

def encoding_state(table, symbol, following):
    for state, (entry_symbol, bits, base) in enumerate(table):
        if entry_symbol == symbol and base <= following < base + (1 << bits):
            return state, following - base
    raise AssertionError("no state")


def encode_bitstream(descriptions, codes, rng):
    tables = [description_table(d)[0] for d in descriptions]
    logs = [description_table(d)[1] for d in descriptions]
    count = len(codes)
    states = [[0] * count for _ in range(3)]
    update = [[None] * count for _ in range(3)]
    for table_index in range(3):
        table = tables[table_index]
        candidates = [s for s, entry in enumerate(table) if entry[0] == codes[-1][table_index][0]]
        states[table_index][-1] = rng.choice(candidates)
        for index in range(count - 2, -1, -1):
            state, bits = encoding_state(table, codes[index][table_index][0], states[table_index][index + 1])
            states[table_index][index] = state
            update[table_index][index] = (bits, table[state][1])
    fields = [(states[0][0], logs[0]), (states[1][0], logs[1]), (states[2][0], logs[2])]
    for index in range(count):
        (ll_code, ll_extra), (of_code, of_extra), (ml_code, ml_extra) = codes[index]
        fields.append((of_extra, of_code))
        fields.append((ml_extra, ML_BITS[ml_code]))
        fields.append((ll_extra, LL_BITS[ll_code]))
        if index != count - 1:
            for table_index in (0, 2, 1):
                fields.append(update[table_index][index])
    stream = 0
    total = 0
    for value, width in fields:
        stream = (stream << width) | value
        total += width
    stream |= 1 << total
    return stream.to_bytes(total // 8 + 1, "little")


def section_header(count, modes):
    if count < 128:
        head = [count]
    elif count < 0x7F00:
        head = [(count >> 8) + 128, count & 0xFF]
    else:
        head = [255, (count - 0x7F00) & 0xFF, (count - 0x7F00) >> 8]
    if count == 0:
        return bytes(head)
    return bytes(head + [(modes[0] << 6) | (modes[1] << 4) | (modes[2] << 2)])


def random_counts(rng, log, last_symbol, low_share=0.15, zero_share=0.2):
    size = 1 << log
    while True:
        symbols = rng.randint(2, last_symbol + 1)
        counts = []
        for _ in range(symbols):
            pick = rng.random()
            counts.append(-1 if pick < low_share else 0 if pick < low_share + zero_share else 1)
        counts[-1] = 1
        used = sum(abs(c) for c in counts)
        if used > size:
            continue
        positive = [i for i, c in enumerate(counts) if c > 0]
        for _ in range(size - used):
            counts[rng.choice(positive)] += 1
        return counts


def random_codes(rng, descriptions, count, zero_extra=False):
    """Codes the tables can give, leaving out lengths above 0xFFFF unless a table gives nothing else."""
    usable = []
    for index, description in enumerate(descriptions):
        mode, log, symbol, counts = description
        if mode == RLE_MODE:
            usable.append([symbol])
        else:
            symbols = [s for s, c in enumerate(counts) if c != 0]
            fitting = [s for s in symbols if (index, s) not in ((0, LL_MAX), (2, ML_MAX))]
            usable.append(fitting or symbols)
    codes = []
    for _ in range(count):
        ll_code = rng.choice(usable[0])
        of_code = rng.choice(usable[1])
        ml_code = rng.choice(usable[2])
        if zero_extra:
            extras = (0, 0, 0)
        else:
            extras = (rng.getrandbits(LL_BITS[ll_code]), rng.getrandbits(of_code), rng.getrandbits(ML_BITS[ml_code]))
            if ML_BASE[ml_code] + extras[2] > 0xFFFF:
                extras = (extras[0], extras[1], 0xFFFF - ML_BASE[ml_code])
        codes.append(((ll_code, extras[0]), (of_code, extras[1]), (ml_code, extras[2])))
    return codes


def description_bytes(description):
    mode, log, symbol, counts = description
    if mode == RLE_MODE:
        return bytes([symbol])
    if mode == COMPRESSED_MODE:
        return write_counts(counts, log)
    return b""


def description_entries(description):
    """Entries of the entropy-state description of one table."""
    mode, log, symbol, counts = description
    if mode == PREDEFINED_MODE:
        return [(0, PREDEFINED_MODE)]
    if mode == RLE_MODE:
        return [(0, RLE_MODE | (symbol << 6))]
    entries = [(0, COMPRESSED_MODE | (log << 2) | ((len(counts) - 1) << 6))]
    for symbol_index, count in enumerate(counts):
        entries.append((symbol_index + 1, count & 0xFFFF))
    return entries


def make_description(rng, index, mode, log=None, symbol=None):
    if mode == PREDEFINED_MODE:
        log, counts = PREDEFINED[index]
        return (PREDEFINED_MODE, log, 0, counts)
    if mode == RLE_MODE:
        if symbol is None:
            symbol = rng.randint(0, LAST_SYMBOL[index])
        return (RLE_MODE, 0, symbol, None)
    if log is None:
        log = rng.randint(5, MAX_LOG[index])
    counts = random_counts(rng, log, LAST_SYMBOL[index])
    return (COMPRESSED_MODE, log, len(counts) - 1, counts)


# CASES

def shift_stream(stream):
    """Appends one bit below the first field, so that a bit is left over."""
    value = int.from_bytes(stream, "little") << 1
    return bytearray(value.to_bytes((value.bit_length() + 7) // 8, "little"))


class Case:
    def __init__(self, name):
        self.name = name
        self.first_unit = 0
        self.seq_offset = 0
        self.lit_base = 0
        self.block = b""
        self.imports = None            # (valid bits, entries)
        self.import_delay = 20
        self.error = 0
        self.oversized = 0
        self.count = 0
        self.valid = 0
        self.records = []
        self.exports = []
        self.ready_random = 1
        self.grant_random = 1
        self.reason = ""
        self.reset_cycle = 0            # core reset in the middle of the case
        self.reps = (1, 4, 8)
        self.history = 0
        self.lit_size = 0x3FFF
        self.offsets_delay = 0          # cycles from start to offsets_valid, -1 never
        self.cancel_cycle = 0           # cancel at this cycle whatever happens
        self.fail = None
        self.reps_out = (1, 4, 8)


def build_case(name, rng, count, modes, descriptions=None, inherited=None, first_unit=0,
               seq_offset=None, lit_base=None, zero_extra=False, stream_edit=None, section_edit=None,
               import_valid=None, codes=None):
    case = Case(name)
    case.first_unit = first_unit
    if descriptions is None:
        descriptions = [None, None, None]
    own = []
    for index in range(3):
        if modes[index] == REPEAT_MODE:
            own.append(inherited[index] if inherited and inherited[index] else make_description(rng, index, 0))
        elif descriptions[index] is not None:
            own.append(descriptions[index])
        else:
            own.append(make_description(rng, index, modes[index]))
    section = bytearray(section_header(count, modes))
    if count:
        for index in range(3):
            if modes[index] != REPEAT_MODE:
                section += description_bytes(own[index])
        if codes is None:
            codes = random_codes(rng, own, count, zero_extra)
        stream = bytearray(encode_bitstream(own, codes, rng))
        if stream_edit:
            stream = stream_edit(stream)
        section += stream
    if section_edit:
        section = section_edit(section)
    if seq_offset is None:
        seq_offset = rng.randint(0, 40)
    case.seq_offset = seq_offset
    case.block = bytes(rng.getrandbits(8) for _ in range(seq_offset)) + bytes(section)
    if lit_base is None:
        lit_base = 8 * rng.randint(0, 200)
    case.lit_base = lit_base
    if inherited is not None:
        valid = import_valid if import_valid is not None else sum(1 << i for i in range(3) if inherited[i])
        entries = []
        for index in range(3):
            if inherited[index]:
                entries += [(index, a, d) for a, d in description_entries(inherited[index])]
        case.imports = (valid, entries)
    inherited_for_model = None
    if inherited is not None:
        inherited_for_model = [inherited[i] if case.imports[0] >> i & 1 else None for i in range(3)]
    try:
        decoded_count, decoded, start = parse_header(case.block, seq_offset, inherited_for_model, first_unit)
    except ValueError as reason:
        case.error = 1
        case.reason = str(reason)
        return case
    case.count = decoded_count
    words = (len(case.block) - 1) // 8 - start // 8 + 1
    if decoded_count and lit_base // 8 + words > 1024 - 4:
        case.oversized = 1
    elif decoded_count:
        try:
            records = decode_stream(case.block, start, decoded_count, decoded)
        except ValueError as reason:
            case.error = 1
            case.reason = str(reason)
            return case
        case.records = records
    if decoded_count == 0:
        if first_unit or inherited is None:
            case.valid = 0
        else:
            case.valid = case.imports[0]
            for index in range(3):
                if case.valid >> index & 1:
                    case.exports += [(index, a, d) for a, d in description_entries(inherited[index])]
    else:
        case.valid = 7
        for index in range(3):
            case.exports += [(index, a, d) for a, d in description_entries(decoded[index])]
    if count:
        assert decoded_count == count
        expected = []
        for (ll_code, ll_extra), (of_code, of_extra), (ml_code, ml_extra) in codes:
            expected.append((LL_BASE[ll_code] + ll_extra, ML_BASE[ml_code] + ml_extra, (1 << of_code) + of_extra))
        if not stream_edit and not section_edit and not case.oversized:
            assert expected == case.records, name
    return case


def all_cases(seed):
    rng = random.Random(seed)
    cases = []
    P, R, C, X = PREDEFINED_MODE, RLE_MODE, COMPRESSED_MODE, REPEAT_MODE

    # COUNTS AND MODES
    cases.append(build_case("count_0_first", rng, 0, (P, P, P), first_unit=1))
    cases.append(build_case("predefined_1", rng, 1, (P, P, P), first_unit=1))
    cases.append(build_case("rle_127", rng, 127, (R, R, R)))
    cases.append(build_case("compressed_128", rng, 128, (C, C, C),
                            descriptions=[make_description(rng, 0, C, 9), make_description(rng, 1, C, 8),
                                          make_description(rng, 2, C, 9)]))
    cases.append(build_case("mixed_300", rng, 300, (P, R, C)))
    cases.append(build_case("count_7eff", rng, 0x7EFF, (R, R, R), zero_extra=True,
                            descriptions=[make_description(rng, 0, R, symbol=0), make_description(rng, 1, R, symbol=0),
                                          make_description(rng, 2, R, symbol=0)]))
    cases.append(build_case("count_7f05", rng, 0x7F05, (R, R, R), zero_extra=True,
                            descriptions=[make_description(rng, 0, R, symbol=0), make_description(rng, 1, R, symbol=0),
                                          make_description(rng, 2, R, symbol=0)]))

    # INHERITED DESCRIPTIONS
    previous = [make_description(rng, 0, C, 7), make_description(rng, 1, P), make_description(rng, 2, R)]
    cases.append(build_case("repeat_import", rng, 200, (X, X, C), inherited=previous))
    previous = [make_description(rng, 0, P), make_description(rng, 1, C, 6), make_description(rng, 2, C, 9)]
    case = build_case("repeat_import_late", rng, 150, (C, X, X), inherited=previous)
    case.import_delay = 900
    cases.append(case)
    previous = [make_description(rng, 0, C, 6), None, make_description(rng, 2, R)]
    cases.append(build_case("count_0_inherit", rng, 0, (P, P, P), inherited=previous))

    # TABLE SHAPES
    low_heavy = [-1] * 32
    cases.append(build_case("offset_all_low", rng, 64, (P, C, P),
                            descriptions=[None, (C, 5, 31, low_heavy), None]))
    single = [0] * 20 + [1 << 9]
    cases.append(build_case("single_symbol", rng, 40, (C, P, P), descriptions=[(C, 9, 20, single), None, None]))
    zero_runs = [1] + [0] * 10 + [-1] + [0] * 7 + [62 - 1 + 1]
    cases.append(build_case("zero_runs", rng, 60, (P, P, C), descriptions=[None, None, (C, 6, len(zero_runs) - 1, zero_runs)]))

    # PLACEMENT
    cases.append(build_case("lit_base_high", rng, 90, (C, C, C), lit_base=8 * 900))
    cases.append(build_case("offset_unaligned", rng, 33, (C, R, P), seq_offset=5))

    # RANDOM
    for index in range(8):
        modes = tuple(rng.choice((P, R, C)) for _ in range(3))
        count = rng.choice((1, 2, 17, 127, 128, 129, 400, 1000))
        cases.append(build_case("random_%d" % index, rng, count, modes))

    # THROUGHPUT
    throughput = (
        ("rate_predefined", (P, P, P), [None, None, None]),
        ("rate_compressed", (C, C, C), [make_description(rng, 0, C, 7), make_description(rng, 1, C, 6),
                                        make_description(rng, 2, C, 7)]),
        ("rate_compressed_max", (C, C, C), [make_description(rng, 0, C, 9), make_description(rng, 1, C, 8),
                                            make_description(rng, 2, C, 9)]),
    )
    for name, modes, descriptions in throughput:
        case = build_case(name, rng, 1000, modes, descriptions=descriptions, lit_base=1536)
        case.ready_random = 0
        case.grant_random = 0
        cases.append(case)

    # RESET IN MID-CASE, EACH FOLLOWED BY A CASE STARTED IN THE FIRST CYCLE AFTER IT
    for name, cycle in (("reset_in_build", 300), ("reset_in_decode", 1200)):
        case = build_case(name, rng, 1000, (P, P, P), lit_base=1536)
        case.reset_cycle = cycle
        cases.append(case)
        cases.append(build_case(name + "_after", rng, 128, (P, R, C)))

    cases.append(build_case("bad_reserved_bits", rng, 10, (P, P, P), section_edit=lambda s: s[:1] + bytes([s[1] | 1]) + s[2:]))
    cases.append(build_case("bad_repeat_first", rng, 10, (X, P, P), first_unit=1,
                            inherited=[make_description(rng, 0, P), None, None]))
    cases.append(build_case("bad_repeat_missing", rng, 10, (P, X, P), inherited=[make_description(rng, 0, P), None, None],
                            import_valid=1))
    cases.append(build_case("bad_repeat_in_build", rng, 10, (C, X, P),
                            descriptions=[make_description(rng, 0, C, 9), None, None],
                            inherited=[make_description(rng, 0, P), None, None], import_valid=1))
    cases.append(build_case("bad_repeat_in_build_after", rng, 200, (C, C, C)))
    cases.append(build_case("bad_extra_bits", rng, 20, (C, P, R), stream_edit=shift_stream))
    cases.append(build_case("bad_zero_end", rng, 20, (P, P, P), stream_edit=lambda s: s + bytes([0])))
    cases.append(build_case("bad_overread", rng, 50, (C, C, C), stream_edit=lambda s: s[len(s) // 2:]))
    cases.append(build_case("bad_log", rng, 10, (P, P, P), section_edit=lambda s: s[:1] + bytes([0x20]) + bytes([0x04]) + s[2:]))
    cases.append(build_case("bad_empty_tail", rng, 0, (P, P, P), first_unit=1, section_edit=lambda s: s + bytes([7])))
    cases.append(build_case("bad_length", rng, 5, (R, P, P), descriptions=[make_description(rng, 0, R, symbol=LL_MAX), None, None]))
    cases.append(build_case("oversized", rng, 300, (C, C, C), lit_base=8 * 1015))

    # OFFSETS FOR THE SECTIONS ABOVE
    offsets = random.Random(seed + 1)
    for case in cases:
        if not case.first_unit:
            case.history = offsets.randint(0, WINDOW)
            if offsets.random() < 0.5:
                case.reps = tuple(offsets.randint(1, WINDOW) for _ in range(3))

    # RESOLVE PASS
    def section(name, records, **options):
        settings = {key: options.pop(key) for key in ("reps", "history", "lit_size", "offsets_delay", "cancel_cycle")
                    if key in options}
        case = build_case(name, rng, len(records), (P, P, P), codes=record_codes(records), **options)
        assert case.records == records, name
        for key, value in settings.items():
            setattr(case, key, value)
        return case

    cases.append(section("repeat_first", repeat_walk(rng, 60, (1, 4, 8), 0), first_unit=1))
    cases.append(section("repeat_other", repeat_walk(rng, 60, (300, 17, 2049), 5000), reps=(300, 17, 2049), history=5000))
    cases.append(section("offset_zero", [(8, 4, 1), (0, 3, 3), (5, 6, 2)], first_unit=1))
    cases.append(section("offset_beyond_history", [(5, 10, 1008), (3, 4, 1022), (2, 3, 1)], history=1000))
    cases.append(section("literals_out", [(40, 5, 1), (60, 3, 2), (1, 3, 1), (0, 4, 2)], history=500, lit_size=100))
    cases.append(section("window_8192", [(100, 4000, 1), (92, 4000, 1)], history=200))
    cases.append(section("window_8193", [(100, 4000, 1), (93, 4000, 1)], history=200))
    cases.append(section("offset_window", [(0, 3, 8195), (0, 3, 8196), (1, 3, 1)], history=8192))
    cases.append(section("offsets_late", repeat_walk(rng, 40, (9, 1, 100), 700), reps=(9, 1, 100), history=700,
                         offsets_delay=3000))
    cases.append(section("cancel_waiting", repeat_walk(rng, 40, (1, 4, 8), 0), first_unit=1, offsets_delay=-1,
                         cancel_cycle=2000))

    for case in cases:
        if case.offsets_delay < 0:
            case.fail, case.reps_out = None, case.reps
        else:
            case.records, case.fail, case.reps_out = resolve(case.records, case.reps, case.history, case.lit_size)
    return cases


def repeat_walk(rng, count, reps, history):
    """Records that all resolve, with every repeat code both after literals and without them."""
    while True:
        records = []
        kinds = set()
        while len(records) < count:
            literal_length = 0 if rng.random() < 0.4 else rng.randint(1, 24)
            match_length = rng.randint(3, 40)
            if rng.random() < 0.7:
                offset_value = rng.randint(1, 3)
            else:
                offset_value = 3 + rng.randint(1, history + 1 + sum(a + b for a, b, _ in records) + literal_length)
            candidate = records + [(literal_length, match_length, offset_value)]
            if resolve(candidate, reps, history, 0x3FFF)[1] is None:
                records = candidate
                if offset_value <= 3:
                    kinds.add((offset_value, literal_length == 0))
        if len(kinds) == 6:
            return records


def write_cases(cases, path):
    with open(path, "w") as out:
        out.write("%d\n" % len(cases))
        for case in cases:
            words = (len(case.block) + 7) // 8
            padded = case.block + bytes(words * 8 - len(case.block))
            out.write("%s %d %d %d %d %d %d %d %d %d\n" % (case.name, case.first_unit, len(case.block), case.seq_offset,
                                                         case.lit_base, case.import_delay, case.ready_random,
                                                         case.grant_random, case.reset_cycle, words))
            out.write("%d %d %d %d %d %d %d %d %d %d %d\n" % (case.reps + (case.history, case.lit_size, case.offsets_delay,
                                                             case.cancel_cycle, -1 if case.fail is None else case.fail)
                                                            + tuple(case.reps_out)))
            for word in range(words):
                out.write("%016x\n" % int.from_bytes(padded[8 * word:8 * word + 8], "little"))
            if case.imports is None:
                out.write("0 0 0\n")
            else:
                out.write("1 %d %d\n" % (case.imports[0], len(case.imports[1])))
                for table, address, data in case.imports[1]:
                    out.write("%d %d %04x\n" % (table, address, data))
            runs = []
            for record in case.records:
                if runs and runs[-1][1] == record:
                    runs[-1][0] += 1
                else:
                    runs.append([1, record])
            out.write("%d %d %d %d %d %d\n" % (case.error, case.oversized, case.count, case.valid, len(case.records),
                                                len(runs)))
            for repeat, (literal_length, match_length, offset) in runs:
                out.write("%d %04x %04x %08x\n" % (repeat, literal_length, match_length, offset))
            out.write("%d\n" % len(case.exports))
            for table, address, data in case.exports:
                out.write("%d %d %04x\n" % (table, address, data))


def main():
    parser = argparse.ArgumentParser(description="Write the unit cases of the sequences section decoder.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases",
                                                      "unit_seq", "cases.txt"))
    args = parser.parse_args()
    cases = all_cases(args.seed)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_cases(cases, args.out)
    for case in cases:
        state = "reset at cycle %d" % case.reset_cycle if case.reset_cycle else \
            "error (%s)" % case.reason if case.error else "oversized" if case.oversized else "%d sequences" % case.count
        if case.fail is not None and not case.reset_cycle:
            state += ", resolve error at record %d" % case.fail
        print("%-22s %5d bytes  %s" % (case.name, len(case.block), state))


if __name__ == "__main__":
    main()
