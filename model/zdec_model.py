from dataclasses import dataclass, field

import zstd_decode as zd

LANES = 6
CHUNK_BYTES = 8192
WINDOW_LIMIT = 8192

TUSER_DECODED = 0
TUSER_SKIPPABLE = 1
TUSER_SOFTWARE = 2

STATUS_OK = 0
STATUS_CHECKSUM = 1
STATUS_CORRUPT = 2
STATUS_TRUNCATED = 3
STATUS_SKIPPABLE = 4
STATUS_SOFTWARE = 5
STATUS_UNKNOWN = 6

LENGTH_MASK = (1 << 20) - 1


class ModelError(Exception):
    pass


@dataclass
class Unit:
    index: int
    lane: int
    kind: str            # compressed, raw, rle, pass, abort
    frame: int
    first: bool
    last: bool
    size: int            # bytes sent on the block port
    decoded: int = 0
    huffman_lookups: int = 0
    error: bool = False


@dataclass
class Packet:
    tuser: int
    data: bytes
    exact: bool = True   # False: data is only a guaranteed prefix


@dataclass
class StatusEntry:
    code: int
    frame: int
    length: int
    mask: int = 0xFFFFFFFF

    @property
    def word(self):
        return (self.code << 28) | ((self.frame & 255) << 20) | (self.length & LENGTH_MASK)


@dataclass
class FrameRecord:
    number: int
    stream: int
    start: int
    kind: str             # decoded, skippable, software, unknown
    code: int
    units: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    detail: str = ""


@dataclass
class EngineResult:
    packets: list = field(default_factory=list)
    status: list = field(default_factory=list)
    units: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    checker_bytes: int = 0
    exact: bool = True

    def frame_counters(self):
        """FRAMES_DECODED, FRAMES_CHECKSUM, FRAMES_CORRUPT, FRAMES_TRUNCATED and
        FRAMES_PASSED, in that order."""
        counters = [0] * 5
        for entry in self.status:
            counters[min(entry.code, 4)] += 1
        return counters

    def status_fifo(self, depth=16):
        """Entries held and the overflow flag when the FIFO is never read."""
        return self.status[:depth], len(self.status) > depth

    def lane_units(self, lanes=LANES):
        counts = [0] * lanes
        for unit in self.units:
            counts[unit.lane] += 1
        return counts

    def lane_lookups(self, lanes=LANES):
        counts = [0] * lanes
        for unit in self.units:
            counts[unit.lane] += unit.huffman_lookups
        return counts


class Engine:
    """Frame handling, unit dispatch and results of zdec, as seen at its ports."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.result = EngineResult()
        self.frame_number = 0

    # units

    def _unit(self, record, kind, size, first, last, **extra):
        index = len(self.result.units)
        unit = Unit(index, index % self.lanes, kind, record.number & 255, first, last, size,
                    **extra)
        self.result.units.append(unit)
        record.units.append(unit)
        return unit

    def _chunks(self, record, length):
        count = max(1, (length + CHUNK_BYTES - 1) // CHUNK_BYTES)
        for index in range(count):
            size = min(CHUNK_BYTES, length - index * CHUNK_BYTES)
            self._unit(record, "pass", size, index == 0, index == count - 1)

    # results

    def _finish(self, record, packet, code, length_known=True):
        record.code = code
        self.result.frames.append(record)
        self.result.packets.append(packet)
        mask = 0xFFFFFFFF if length_known else ~LENGTH_MASK & 0xFFFFFFFF
        self.result.status.append(StatusEntry(code, record.number & 255,
                                              len(packet.data) & LENGTH_MASK, mask))
        if packet.tuser == TUSER_DECODED:
            self.result.checker_bytes += len(packet.data)
        if code in (STATUS_CORRUPT, STATUS_TRUNCATED):
            self.result.exact = False
        self.frame_number += 1

    def run_stream(self, stream, stream_index=0):
        stream = bytes(stream)
        if not stream:
            raise ModelError("a stream holds at least one byte")
        pos = 0
        while pos < len(stream):
            pos = self._frame(stream, pos, stream_index)

    def _frame(self, stream, pos, stream_index):
        record = FrameRecord(self.frame_number, stream_index, pos, "", 0)
        remaining = len(stream) - pos

        # A stream that ends within a magic number gives those bytes to
        # software as a truncated frame.
        if remaining < 4:
            record.kind = "software"
            self._chunks(record, remaining)
            self._finish(record, Packet(TUSER_SOFTWARE, stream[pos:]), STATUS_TRUNCATED)
            return len(stream)
        magic = int.from_bytes(stream[pos:pos + 4], "little")

        if (magic & zd.SKIPPABLE_MASK) == zd.SKIPPABLE_MAGIC:
            record.kind = "skippable"
            size = int.from_bytes(stream[pos + 4:pos + 8], "little") if remaining >= 8 else None
            truncated = size is None or pos + 8 + size > len(stream)
            end = len(stream) if truncated else pos + 8 + size
            data = stream[pos:end]
            self._chunks(record, len(data))
            code = STATUS_TRUNCATED if truncated else STATUS_SKIPPABLE
            self._finish(record, Packet(TUSER_SKIPPABLE, data), code)
            return end

        if magic != zd.ZSTD_MAGIC:
            record.kind = "unknown"
            data = stream[pos:]
            self._chunks(record, len(data))
            self._finish(record, Packet(TUSER_SOFTWARE, data), STATUS_UNKNOWN)
            return len(stream)

        try:
            header = zd.parse_frame_header(stream, pos)
        except zd.TruncatedInput:
            return self._cut_header(record, stream, pos)
        if header.reserved or header.dict_id_flag or header.window_size > WINDOW_LIMIT:
            return self._software(record, stream, pos, header)
        return self._decoded(record, stream, pos)

    def _cut_header(self, record, stream, pos):
        """A data frame header cut by the end of the stream goes to software
        when its descriptor already rules out decoding, and otherwise counts
        as a decoded frame that ends with an abort unit."""
        remaining = len(stream) - pos
        descriptor = stream[pos + 4] if remaining > 4 else 0
        if descriptor & 0x0B:
            record.kind = "software"
            self._chunks(record, remaining)
            self._finish(record, Packet(TUSER_SOFTWARE, stream[pos:]), STATUS_TRUNCATED)
        else:
            record.kind = "decoded"
            self._unit(record, "abort", 0, True, True, error=True)
            self._finish(record, Packet(TUSER_DECODED, b""), STATUS_TRUNCATED)
        return len(stream)

    def _software(self, record, stream, pos, header):
        record.kind = "software"
        cursor = pos + header.header_size
        truncated = False
        while True:
            if len(stream) - cursor < 3:
                truncated = True
                break
            value = int.from_bytes(stream[cursor:cursor + 3], "little")
            kind = (value >> 1) & 3
            size = 1 if kind == 1 else value >> 3
            cursor += 3 + size
            if cursor > len(stream):
                truncated = True
                break
            if value & 1:
                break
        if not truncated and header.checksum_flag:
            cursor += 4
            truncated = cursor > len(stream)
        end = min(cursor, len(stream))
        data = stream[pos:end]
        self._chunks(record, len(data))
        code = STATUS_TRUNCATED if truncated else STATUS_SOFTWARE
        self._finish(record, Packet(TUSER_SOFTWARE, data), code)
        return end

    def _decoded(self, record, stream, pos):
        record.kind = "decoded"
        result = zd.decode_frame(stream, pos)
        record.blocks = result.blocks
        record.detail = result.error or ""
        count = len(result.blocks)
        dispatched_last = count > 0 and result.blocks[-1].last
        for index, block in enumerate(result.blocks):
            failed = result.error_block is not None and index >= result.error_block
            lookups = 0
            if not failed and block.four_streams:
                lookups = block.literals
            size = 1 if block.kind == "rle" else block.size
            self._unit(record, block.kind, size, index == 0, block.last,
                       decoded=block.decoded, huffman_lookups=lookups, error=failed)
        if result.truncated and not dispatched_last:
            self._unit(record, "abort", 0, count == 0, True, error=True)

        content = bytes(result.content)
        if result.truncated:
            exact = result.error is None
            self._finish(record, Packet(TUSER_DECODED, content, exact), STATUS_TRUNCATED, exact)
            return len(stream)
        if result.error is not None:
            self._finish(record, Packet(TUSER_DECODED, content, False), STATUS_CORRUPT, False)
        elif result.checksum_ok is False:
            self._finish(record, Packet(TUSER_DECODED, content), STATUS_CHECKSUM)
        else:
            self._finish(record, Packet(TUSER_DECODED, content), STATUS_OK)
        return result.end


def run_engine(streams, lanes=LANES):
    engine = Engine(lanes)
    for index, stream in enumerate(streams):
        engine.run_stream(stream, index)
    return engine.result


def streams_from_beats(beats):
    """beats are (bytes, tlast) pairs as the input port takes them."""
    streams = []
    current = bytearray()
    for data, last in beats:
        if not 1 <= len(data) <= 16 or (len(data) < 16 and not last):
            raise ModelError("only the tlast beat of a stream may carry fewer than 16 bytes")
        current += data
        if last:
            streams.append(bytes(current))
            current = bytearray()
    if current:
        raise ModelError("input ends without tlast")
    return streams


def run_beats(beats, lanes=LANES):
    return run_engine(streams_from_beats(beats), lanes)


# VECTOR FILES

def input_lines(streams, gaps=None):
    """One 160-bit word per input beat. gaps(beat index) gives the idle cycles."""
    lines = []
    beat = 0
    for stream in streams:
        for offset in range(0, len(stream), 16):
            chunk = stream[offset:offset + 16]
            last = offset + 16 >= len(stream)
            idle = gaps(beat) if gaps else 0
            if not 0 <= idle <= 255:
                raise ModelError("idle cycles must be 0 to 255")
            keep = (1 << len(chunk)) - 1
            word = ((idle << 152) | (int(last) << 144) | (keep << 128)
                    | int.from_bytes(chunk, "little"))
            lines.append(word)
            beat += 1
    return lines


def output_lines(packets):
    lines = []
    for packet in packets:
        data = packet.data
        beats = [data[i:i + 16] for i in range(0, len(data), 16)] or [b""]
        for index, chunk in enumerate(beats):
            final = index == len(beats) - 1
            keep = (1 << len(chunk)) - 1
            word = (packet.tuser << 146) | (keep << 128) | int.from_bytes(chunk, "little")
            if final:
                word |= (1 << 144) if packet.exact else (1 << 148)
            lines.append(word)
    return lines


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def beats_from_lines(lines):
    beats = []
    for word in lines:
        keep = (word >> 128) & 0xFFFF
        count = keep.bit_length()
        if keep != (1 << count) - 1:
            raise ModelError(f"tkeep 0x{keep:04x} is not contiguous from bit 0")
        data = (word & ((1 << 128) - 1)).to_bytes(16, "little")[:count]
        beats.append((data, bool((word >> 144) & 1)))
    return beats


def status_lines(result):
    return [(entry.mask << 32) | entry.word for entry in result.status]


def count_lines(result, lanes=LANES):
    units = result.lane_units(lanes)
    lookups = result.lane_lookups(lanes)
    lines = [((units[n] & 0xFFFFFFFF) << 32) | (lookups[n] & 0xFFFFFFFF) for n in range(lanes)]
    lines.append(((result.checker_bytes & 0xFFFFFFFF) << 32) | (len(result.status) & 0xFFFFFFFF))
    lines.append((0xFFFFFFFF << 32) if result.exact else 0)
    return lines
