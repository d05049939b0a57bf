import random
import sys
from pathlib import Path

import pytest
import zstandard

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import stream_writer as sw  # noqa: E402
import zdec_model as zm  # noqa: E402
import zstd_decode as zd  # noqa: E402

KIB = 1024


# HELPERS

def frame_of(body, window=8192, kind="compressed", content_size=None, checksum=None):
    """One-block frame around a hand-made block body."""
    out = sw.frame_header(window, content_size, checksum is not None)
    out += sw.block_header(kind, len(body), True) + body
    if checksum is not None:
        out += checksum.to_bytes(4, "little")
    return out


def frame_error(frame):
    result = zd.decode_frame(frame)
    assert result.error is not None, "frame decoded without error"
    return result.error


def log_frame(sizes, level=3, seed=1, **options):
    text = sw.LogText(seed)
    data = text.take(sum(sizes))
    return sw.libzstd_frame(gen_cases.chunks_of(data, sizes), level, **options), data


def sequences_only(sequences, literals=b"", modes=("predefined",) * 3):
    section, _ = sw.encode_literals(literals, "raw")
    body, _ = sw.encode_sequences(sequences, modes, [None] * 3)
    return section + body


def patched_sequences(sequences, literals, index, value):
    """Block body with one byte of its sequences section replaced."""
    section, _ = sw.encode_literals(literals, "raw")
    body, _ = sw.encode_sequences(sequences, ("predefined",) * 3, [None] * 3)
    body = bytearray(body)
    body[index] = value(body[index])
    return section + bytes(body)


# AGAINST LIBZSTD

@pytest.mark.parametrize("level", [-5, 1, 3, 9, 19])
@pytest.mark.parametrize("size", [0, 1, 100, 5000, 70000])
def test_libzstd_frames(level, size):
    data = sw.LogText(level + size).take(size)
    params = zstandard.ZstdCompressionParameters.from_level(
        level, window_log=13, write_checksum=1, write_content_size=1)
    frame = zstandard.ZstdCompressor(compression_params=params).compress(data)
    assert zd.decompress(frame) == data


@pytest.mark.parametrize("block", [1000, 3001, 8192])
def test_libzstd_block_flushes(block):
    sizes = [block] * 5 + [777]
    frame, data = log_frame(sizes, 9, last_empty=True)
    assert zd.decompress(frame) == data
    result = zd.decode_frame(frame)
    assert [b.decoded for b in result.blocks] == sizes + [0]
    assert result.checksum_ok is True


def test_random_bytes_and_big_window():
    data = random.Random(3).randbytes(40000) + sw.LogText(3).take(60000)
    frame = zstandard.ZstdCompressor(level=5).compress(data)
    assert zd.decompress(frame) == data


def test_writer_frames_match_libzstd():
    text = sw.LogText(9)
    builder = sw.FrameBuilder()
    builder.content_block(text.take(3001), "huffman", 4, "fse", ("compressed",) * 3)
    builder.raw(text.take(501))
    builder.content_block(text.take(2002), "treeless", 4, modes=("repeat",) * 3)
    builder.content_block(text.take(603), "treeless", 1, modes=("predefined",) * 3)
    builder.rle(7, 99)
    frame = builder.frame(last_empty=True)
    assert sw.check_stream(frame) == builder.content
    assert sw.libzstd_decompress(frame) == builder.content


def test_xxh64_known_values():
    assert zd.xxh64(b"") == 0xEF46DB3751D8E999
    for size in (1, 3, 4, 7, 8, 31, 32, 33, 100, 4099):
        data = sw.LogText(size).take(size)
        frame = zstandard.ZstdCompressor(write_checksum=True).compress(data)
        assert zd.xxh64(data) & 0xFFFFFFFF == int.from_bytes(frame[-4:], "little")


# DECODER CHECKS

def test_empty_bitstream():
    with pytest.raises(zd.ZstdError, match="empty bitstream"):
        zd.BackwardBits(b"", "test")


def test_sequence_bitstream_without_end_mark():
    body = bytearray(sequences_only([(4, 4, 7)], b"abcd"))
    body[-1] = 0
    assert "no end mark" in frame_error(frame_of(bytes(body)))


def test_fse_description_missing():
    body = sw.literals_header_plain(0, 0) + bytes([1, 0x80])
    assert "missing table description" in frame_error(frame_of(body))


def test_fse_description_runs_past():
    body = sw.literals_header_plain(0, 0) + bytes([1, 0x80, 0x00])
    assert "runs past its section" in frame_error(frame_of(body))


def test_fse_accuracy_log_too_high():
    body = sw.literals_header_plain(0, 0) + bytes([1, 0x80, 0x05, 0, 0, 0])
    assert "accuracy log 10 above 9" in frame_error(frame_of(body))


def test_fse_symbol_beyond_maximum():
    counts = [1] * 36 + [28]
    description = sw.fse_description(counts, 6)
    body = sw.literals_header_plain(0, 0) + bytes([1, 0x80]) + description + b"\x01"
    assert "symbol beyond 35" in frame_error(frame_of(body))


def test_huffman_weight_checks():
    with pytest.raises(zd.ZstdError, match="too large"):
        zd.build_huffman_table([12, 1])
    with pytest.raises(zd.ZstdError, match="all zero"):
        zd.build_huffman_table([0, 0])
    with pytest.raises(zd.ZstdError, match="code of 12 bits"):
        zd.build_huffman_table([11, 11])
    with pytest.raises(zd.ZstdError, match="prefix code"):
        zd.build_huffman_table([3, 1])


def test_literals_header_runs_past():
    assert "literals header runs past" in frame_error(frame_of(bytes([0x04])))


def test_literals_above_block_limit():
    body = sw.literals_header_plain(1, 2000) + b"a\x00"
    assert "exceed the block size limit" in frame_error(frame_of(body, window=1024))


def test_raw_literals_run_past():
    body = sw.literals_header_plain(0, 20) + bytes(5)
    assert "raw literals run past" in frame_error(frame_of(body))


def test_rle_literal_missing():
    assert "RLE literal byte missing" in frame_error(frame_of(sw.literals_header_plain(1, 20)))


def test_compressed_literals_run_past():
    body = sw.literals_header_huffman(2, 1, 100, 50) + bytes(10)
    assert "compressed literals run past" in frame_error(frame_of(body))


def test_treeless_without_table():
    section, _ = sw.encode_literals(b"abcabcab", "huffman")
    body = bytearray(section)
    body[0] = (body[0] & ~3) | 3
    assert "no earlier Huffman table" in frame_error(frame_of(bytes(body) + b"\x00"))


def test_four_stream_jump_table_short():
    body = sw.literals_header_huffman(2, 4, 100, 9) + bytes([0x81, 0x11]) + bytes(7)
    assert "too short for the jump table" in frame_error(frame_of(body))


def test_four_stream_jump_table_overrun():
    literals = sw.LogText(2).take(200)
    section, _ = sw.encode_literals(literals, "huffman", streams=4)
    body = bytearray(section)
    header = 3
    weights = body[header] - 127
    jump = header + 1 + (weights + 1) // 2
    body[jump:jump + 2] = (500).to_bytes(2, "little")
    assert "jump table does not fit" in frame_error(frame_of(bytes(body) + b"\x00"))


def test_too_few_literals_for_four_streams():
    weights = sw.huffman_weights(b"abcdef")
    codes = sw.huffman_codes(zd.build_huffman_table(weights))
    streams = [sw.huffman_stream(b"a", codes)] * 4
    payload = sw.direct_weights(weights)
    payload += b"".join(len(s).to_bytes(2, "little") for s in streams[:3]) + b"".join(streams)
    body = sw.literals_header_huffman(2, 4, 1, len(payload)) + payload + b"\x00"
    assert "too few for four streams" in frame_error(frame_of(body))


def test_four_streams_of_no_literals():
    weights = sw.huffman_weights(b"abcdef")
    codes = sw.huffman_codes(zd.build_huffman_table(weights))
    streams = [sw.huffman_stream(b"", codes)] * 4
    payload = sw.direct_weights(weights)
    payload += b"".join(len(s).to_bytes(2, "little") for s in streams[:3]) + b"".join(streams)
    body = sw.literals_header_huffman(2, 4, 0, len(payload)) + payload + b"\x00"
    assert "four-stream literals of size 0" in frame_error(frame_of(body))


def test_huffman_description_missing():
    body = sw.literals_header_huffman(2, 1, 10, 0) + b"\x00"
    assert "description missing" in frame_error(frame_of(body))


def test_direct_weights_run_past():
    body = sw.literals_header_huffman(2, 1, 10, 3) + bytes([255, 0x11, 0x11]) + b"\x00"
    assert "direct Huffman weights run past" in frame_error(frame_of(body))


def test_fse_weights_run_past():
    body = sw.literals_header_huffman(2, 1, 10, 4) + bytes([40, 1, 2, 3]) + b"\x00"
    assert "FSE-compressed Huffman weights run past" in frame_error(frame_of(body))


def test_fse_weights_bitstream_missing():
    description = sw.fse_description([16, 16], 5)
    inner = bytes([len(description)]) + description
    body = sw.literals_header_huffman(2, 1, 10, len(inner)) + inner + b"\x00"
    assert "weights bitstream missing" in frame_error(frame_of(body))


def test_too_many_fse_weights():
    # a state of weight 0 that reads no bits never exhausts the stream
    description = sw.fse_description([31, 1], 5)
    inner = bytes([len(description) + 7]) + description + bytes(6) + b"\x01"
    body = sw.literals_header_huffman(2, 1, 10, len(inner)) + inner + b"\x00"
    assert "more than 255 Huffman weights" in frame_error(frame_of(body))


def test_huffman_stream_read_past_start():
    literals = b"aab" * 20
    section, table = sw.encode_literals(literals, "huffman")
    body = bytearray(section)
    value = int.from_bytes(body[:3], "little")
    value = (value & ~(1023 << 4)) | (200 << 4)
    body[:3] = value.to_bytes(3, "little")
    assert "read past the start" in frame_error(frame_of(bytes(body) + b"\x00"))


def test_huffman_stream_bits_left():
    literals = b"aab" * 20
    section, _ = sw.encode_literals(literals, "huffman")
    body = bytearray(section)
    value = int.from_bytes(body[:3], "little")
    value = (value & ~(1023 << 4)) | (50 << 4)
    body[:3] = value.to_bytes(3, "little")
    assert "bits left after 50 literals" in frame_error(frame_of(bytes(body) + b"\x00"))


def test_sequences_section_missing():
    assert "sequences section missing" in frame_error(frame_of(sw.literals_header_plain(0, 0)))


def test_sequence_count_runs_past():
    body = sw.literals_header_plain(0, 0) + bytes([0xFF, 0x01])
    assert "sequence count runs past" in frame_error(frame_of(body))


def test_bytes_after_empty_sequences():
    body = sw.literals_header_plain(0, 0) + bytes([0, 0])
    assert "bytes after an empty sequences section" in frame_error(frame_of(body))


def test_sequence_modes_missing():
    body = sw.literals_header_plain(0, 0) + bytes([1])
    assert "sequence modes missing" in frame_error(frame_of(body))


def test_sequence_modes_reserved_bits():
    body = patched_sequences([(4, 4, 7)], b"abcd", 1, lambda modes: modes | 1)
    assert "reserved bits" in frame_error(frame_of(body))


def test_rle_symbol_missing():
    body = sw.literals_header_plain(0, 0) + bytes([1, 0x40])
    assert "RLE symbol missing" in frame_error(frame_of(body))


def test_rle_symbol_out_of_range():
    body = sw.literals_header_plain(0, 0) + bytes([1, 0x40, 36, 0x01])
    assert "RLE symbol 36 out of range" in frame_error(frame_of(body))


def test_repeat_mode_without_table():
    body = sw.literals_header_plain(0, 0) + bytes([1, 0xC0, 0x01])
    assert "repeat mode with no earlier table" in frame_error(frame_of(body))


def test_sequence_bitstream_exhausted():
    body = patched_sequences([(4, 4, 7)] * 3, b"abcd" * 3, 0, lambda count: 9)
    assert "exhausted" in frame_error(frame_of(body))


def test_sequence_bitstream_left_over():
    body = patched_sequences([(4, 4, 7)] * 3, b"abcd" * 3, 0, lambda count: 2)
    assert "left over" in frame_error(frame_of(body))


def test_repeat_offset_zero():
    body = sequences_only([(0, 4, 3)], b"")
    assert "repeat offset resolves to 0" in frame_error(frame_of(body))


def test_more_literals_used_than_decoded():
    body = sequences_only([(8, 4, 7)], b"abcd")
    assert "more literals than were decoded" in frame_error(frame_of(body))


def test_offset_before_frame_start():
    body = sequences_only([(4, 4, 503)], b"abcd")
    assert "reaches before the start of the frame" in frame_error(frame_of(body))


def test_offset_beyond_window():
    builder = sw.FrameBuilder(window_size=1024, checksum=False)
    builder.raw(bytes(1000))
    builder.raw(bytes(1000))
    body = sequences_only([(0, 4, 1500 + 3)])
    builder.corrupt_body(body)
    assert "beyond the window of 1024" in frame_error(builder.frame())


def test_block_decodes_above_limit():
    body = sequences_only([(1000, 100, 1003)], bytes(1000))
    assert "more than the block size limit" in frame_error(frame_of(body, window=1024))


def test_unknown_magic():
    with pytest.raises(zd.ZstdError, match="unknown magic"):
        zd.decompress(b"\x01\x02\x03\x04" + bytes(20))


def test_magic_cut_short():
    frame, _ = log_frame([100])
    with pytest.raises(zd.TruncatedInput):
        zd.decompress(frame + b"\x28\xb5")
    with pytest.raises(zd.TruncatedInput, match="magic number cut short"):
        zd.parse_frame_header(b"\x28\xb5", 0)


def test_header_cut_short():
    frame, _ = log_frame([100])
    for cut in (4, 5):
        assert zd.decode_frame(frame[:cut]).truncated == "header"
    with pytest.raises(zd.TruncatedInput, match="skippable frame header"):
        zd.parse_frame_header(sw.skippable_frame(b"abc")[:6], 0)


def test_block_cut_short():
    frame, _ = log_frame([1000, 1000])
    second = zd.decode_frame(frame).blocks[1]
    assert zd.decode_frame(frame[:second.offset + 2]).truncated == "block"
    assert zd.decode_frame(frame[:second.offset + 10]).truncated == "block"
    assert zd.decode_frame(frame[:second.offset]).truncated == "between"
    assert zd.decode_frame(frame[:-1]).truncated == "checksum"
    with pytest.raises(zd.TruncatedInput, match="block header cut short"):
        zd.read_block_header(frame[:second.offset + 2], second.offset, 1)
    with pytest.raises(zd.TruncatedInput, match="block 1 cut short"):
        zd.read_block_header(frame[:second.offset + 10], second.offset, 1)


def test_reserved_bit_and_block_type():
    builder = sw.FrameBuilder(reserved=True)
    builder.raw(b"abc")
    assert "reserved bit" in frame_error(builder.frame())
    assert "reserved block type" in frame_error(frame_of(b"abc", kind="reserved"))


def test_block_above_limit():
    assert "exceeds the limit of 1024" in frame_error(frame_of(bytes(1500), 1024, "raw"))


def test_content_size_checks():
    builder = sw.FrameBuilder()
    builder.raw(b"x" * 300)
    builder.raw(b"y" * 300)
    assert "exceeds the frame content size" in frame_error(builder.frame(content_size=400))
    assert "frame content size of 700" in frame_error(builder.frame(content_size=700))


def test_decompress_faults():
    frame, _ = log_frame([1000])
    bad = frame[:-1] + bytes([frame[-1] ^ 1])
    with pytest.raises(zd.ZstdError, match="checksum mismatch"):
        zd.decompress(bad)
    with pytest.raises(zd.TruncatedInput, match="truncated"):
        zd.decompress(frame[:-3])
    with pytest.raises(zd.ZstdError, match="reserved block type"):
        zd.decompress(frame_of(b"abc", kind="reserved"))


# ENGINE MODEL

def test_engine_units_and_counts():
    first, first_data = log_frame([4000, 4000, 4000], seed=2)
    second, second_data = log_frame([3000], seed=3)
    result = zm.run_engine([first + sw.skippable_frame(bytes(8193)) + second])
    assert [u.kind for u in result.units] == ["compressed"] * 3 + ["pass"] * 2 + ["compressed"]
    assert [u.lane for u in result.units] == [0, 1, 2, 3, 4, 5]
    assert [p.data for p in result.packets] == [first_data, sw.skippable_frame(bytes(8193)),
                                                second_data]
    assert [s.word >> 28 for s in result.status] == [0, 4, 0]
    assert [s.word >> 20 & 255 for s in result.status] == [0, 1, 2]
    assert result.checker_bytes == 15000
    assert result.exact
    lookups = sum(b.literals for f in result.frames for b in f.blocks if b.four_streams)
    assert sum(result.lane_lookups()) == lookups > 0


def test_frame_counters_and_fifo():
    frame, _ = log_frame([500], seed=9)
    bad = sw.break_checksum(frame)
    skippable = sw.skippable_frame(b"x")
    result = zm.run_engine([frame * 9 + bad * 3 + skippable * 5, frame[:-1]])
    assert result.frame_counters() == [9, 3, 0, 1, 5]
    entries, overflow = result.status_fifo()
    assert overflow and len(entries) == 16 and entries[15].word >> 20 == 0x40F
    assert result.status_fifo(depth=18) == (result.status, False)


def test_engine_truncation_and_abort():
    frame, data = log_frame([2000, 2000, 2000], seed=4)
    blocks = zd.decode_frame(frame).blocks
    result = zm.run_engine([frame[:blocks[1].offset], frame[:-2], frame[:blocks[2].offset + 9]])
    assert [u.kind for u in result.units] == (["compressed", "abort"] + ["compressed"] * 3
                                              + ["compressed"] * 2 + ["abort"])
    assert [len(p.data) for p in result.packets] == [2000, 6000, 4000]
    assert all(s.word >> 28 == zm.STATUS_TRUNCATED for s in result.status)
    assert not result.exact


def test_engine_corrupt_frame():
    frame, data = log_frame([2048] * 4, seed=5)
    bad = sw.clear_end_mark(frame, 2)
    result = zm.run_engine([bad])
    packet = result.packets[0]
    assert not packet.exact and packet.data == data[:4096]
    assert result.status[0].mask == 0xFFF00000 and result.status[0].word >> 28 == 2
    assert [u.error for u in result.units] == [False, False, True, True]


def test_engine_software_and_unknown():
    wide = zstandard.ZstdCompressor(level=1).compress(sw.LogText(6).take(40000))
    assert zd.parse_frame_header(wide, 0).window_size > 8192
    tail = b"\xAA\xBB\xCC\xDD" + bytes(9000)
    result = zm.run_engine([wide + tail, wide[:100]])
    assert [p.tuser for p in result.packets] == [2, 2, 2]
    assert [s.word >> 28 for s in result.status] == [5, 6, 3]
    assert result.packets[0].data == wide and result.packets[1].data == tail
    assert result.packets[2].data == wide[:100]
    assert [u.size for u in result.units][-3:] == [8192, 812, 100]


def test_engine_truncated_skippable():
    frame = sw.skippable_frame(bytes(100))
    result = zm.run_engine([frame[:6], frame[:50]])
    assert [p.tuser for p in result.packets] == [1, 1]
    assert [p.data for p in result.packets] == [frame[:6], frame[:50]]
    assert [s.word >> 28 for s in result.status] == [3, 3]


def test_beats_to_streams():
    first, _ = log_frame([500], seed=7)
    second, _ = log_frame([700], seed=8)
    beats = zm.beats_from_lines(zm.input_lines([first, second]))
    assert zm.streams_from_beats(beats) == [first, second]
    assert zm.run_beats(beats).packets == zm.run_engine([first, second]).packets
    with pytest.raises(zm.ModelError, match="fewer than 16 bytes"):
        zm.streams_from_beats([(b"abc", False), (b"d", True)])
    with pytest.raises(zm.ModelError, match="without tlast"):
        zm.streams_from_beats([(bytes(16), False)])
    with pytest.raises(zm.ModelError, match="not contiguous"):
        zm.beats_from_lines([(0x00F0 << 128) | (1 << 144)])


def test_engine_cut_magic_and_header():
    frame, _ = log_frame([100])
    builder = sw.FrameBuilder(dict_id=5)
    builder.raw(b"abc")
    with_dict = builder.frame()
    result = zm.run_engine([frame + b"\x28\xb5", frame[:5], with_dict[:6]])
    assert [p.tuser for p in result.packets] == [0, 2, 0, 2]
    assert [p.data for p in result.packets] == [result.packets[0].data, b"\x28\xb5", b"",
                                                with_dict[:6]]
    assert [s.word >> 28 for s in result.status] == [0, 3, 3, 3]
    assert [u.kind for u in result.units][1:] == ["pass", "abort", "pass"]
    with pytest.raises(zm.ModelError, match="at least one byte"):
        zm.run_engine([b""])


def test_vector_words():
    stream = bytes(range(20))
    lines = zm.input_lines([stream], lambda beat: 3 * beat)
    assert lines[0] == (0xFFFF << 128) | int.from_bytes(stream[:16], "little")
    assert lines[1] == (3 << 152) | (1 << 144) | (0xF << 128) | int.from_bytes(stream[16:],
                                                                                 "little")
    with pytest.raises(zm.ModelError, match="idle cycles"):
        zm.input_lines([stream], lambda beat: 256)
    packets = [zm.Packet(1, bytes(17)), zm.Packet(0, b""), zm.Packet(0, b"ab", exact=False)]
    out = zm.output_lines(packets)
    assert out == [(1 << 146) | (0xFFFF << 128), (1 << 146) | (1 << 144) | (1 << 128),
                   1 << 144, (1 << 148) | (3 << 128) | 0x6261]


# WRITER CHECKS

def test_writer_refusals():
    table = zd.default_tables()[1]
    with pytest.raises(ValueError, match="no state"):
        sw.fse_encode(zd.rle_table(3), [4])
    with pytest.raises(ValueError, match="table too small"):
        sw.normalize_counts([1] * 40, 5)
    with pytest.raises(ValueError, match="two symbols"):
        sw.huffman_lengths([5] + [0] * 255)
    with pytest.raises(ValueError, match="1 to 128"):
        sw.direct_weights([1] * 129)
    with pytest.raises(ValueError, match="longer than 127"):
        sw.fse_weights([random.Random(n).randrange(13) for n in range(255)])
    with pytest.raises(ValueError, match="1,023"):
        sw.literals_header_huffman(2, 1, 2000, 100)
    with pytest.raises(ValueError, match="one repeated byte"):
        sw.encode_literals(b"ab", "rle")
    with pytest.raises(ValueError, match="earlier table"):
        sw.encode_literals(b"ab", "treeless")
    with pytest.raises(ValueError, match="fancy"):
        sw.encode_literals(b"ab", "fancy")
    with pytest.raises(ValueError, match="beyond its code"):
        sw.code_for(200000, zd.LL_BASE, zd.LL_BITS)
    with pytest.raises(ValueError, match="below every code"):
        sw.code_for(2, zd.ML_BASE, zd.ML_BITS)
    with pytest.raises(ValueError, match="not all equal"):
        sw.encode_sequences([(1, 4, 7), (1, 4, 70)], ("rle",) * 3, [table] * 3)
    with pytest.raises(ValueError, match="no descriptor"):
        sw.window_descriptor(1000)
    with pytest.raises(ValueError, match="needs its content size"):
        sw.frame_header(single_segment=True)
    with pytest.raises(ValueError, match="one compressed block"):
        sw.libzstd_first_block(random.Random(1).randbytes(4000))
    raw = sw.FrameBuilder(checksum=False)
    raw.sequences_block(b"abc", [], "raw", expected=b"abc")
    with pytest.raises(ValueError, match="no sequences"):
        sw.clear_end_mark(raw.frame(), 0)
    with pytest.raises(ValueError, match="no checksum"):
        sw.cut_inside_checksum(raw.frame())
    with pytest.raises(ValueError, match="no checksum"):
        sw.break_checksum(raw.frame())
    builder = sw.FrameBuilder()
    with pytest.raises(AssertionError, match="does not decode to its content"):
        builder.sequences_block(b"abcd", [], "raw", expected=b"abce")


def test_check_stream(monkeypatch):
    frame, data = log_frame([3000])
    assert sw.check_stream(frame) == data
    bad = sw.clear_end_mark(frame, 0)
    with pytest.raises(AssertionError, match="valid stream refused"):
        sw.check_stream(bad)
    with pytest.raises(AssertionError, match="accepted by the model"):
        sw.check_stream(frame, valid=False)
    with pytest.raises(zstandard.ZstdError, match="cut short"):
        sw.libzstd_decompress(frame[:-5])
    monkeypatch.setattr(zd, "decompress", lambda stream: b"other")
    with pytest.raises(AssertionError, match="disagree"):
        sw.check_stream(frame)
    monkeypatch.setattr(zd, "decompress", lambda stream: (_ for _ in ()).throw(zd.ZstdError()))
    with pytest.raises(AssertionError, match="accepted by libzstd"):
        sw.check_stream(frame, valid=False)


def test_case_checks_fail_on_thin_streams():
    frame, _ = log_frame([2000, 2000])
    result = zm.run_engine([frame])
    with pytest.raises(gen_cases.CaseError, match="formats case lacks"):
        gen_cases.check_formats(result)
    with pytest.raises(gen_cases.CaseError, match="lane units"):
        gen_cases.check_order(result)
    with pytest.raises(gen_cases.CaseError, match="no Huffman R6 block on lanes"):
        gen_cases.check_oversized(result)
    with pytest.raises(gen_cases.CaseError, match="not refused"):
        gen_cases.corrupt(frame[:-1])
    with pytest.raises(gen_cases.CaseError, match="truncated at"):
        gen_cases.truncated(frame[:-1], "block")
    with pytest.raises(gen_cases.CaseError, match="chunk sizes"):
        gen_cases.chunks_of(b"abc", [1])


def test_formats_gaps_all_seen():
    # a stream without data frames must lack every feature that is looked for
    result = zm.run_engine([sw.skippable_frame(b"no blocks")])
    gaps = gen_cases.formats_gaps(result)
    assert len(gaps) == 3 + 8 + 12 + 1 + 14 + 1 + 1 + 12 + 1


def test_case_guards(monkeypatch):
    noise = random.Random(8)
    monkeypatch.setattr(sw.LogText, "take", lambda self, size: noise.randbytes(size))
    with pytest.raises(gen_cases.CaseError, match="workload ratio"):
        gen_cases.case_workload()
    monkeypatch.undo()
    libzstd_frame = sw.libzstd_frame
    monkeypatch.setattr(sw, "libzstd_frame", lambda chunks, level=3, window_log=13, **options:
                        libzstd_frame(chunks, level, 10, **options))
    with pytest.raises(gen_cases.CaseError, match="longest offset"):
        gen_cases.case_order()


# GENERATED CASES

@pytest.mark.parametrize("name", sorted(gen_cases.CASE_LIST))
def test_case_files_agree_with_model(name):
    cases = ROOT / "tests" / "cases"
    beats = zm.beats_from_lines(zm.read_hex(cases / f"{name}_in.hex"))
    result = zm.run_beats(beats)
    assert zm.output_lines(result.packets) == zm.read_hex(cases / f"{name}_out.hex")
    assert zm.status_lines(result) == zm.read_hex(cases / f"{name}_status.hex")
    assert zm.count_lines(result) == zm.read_hex(cases / f"{name}_counts.hex")
    for line in (cases / f"{name}_in.hex").read_text().splitlines()[1:]:
        assert len(line) == 40

def test_cases_are_current(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    cases = ROOT / "tests" / "cases"
    written = sorted(p.name for p in tmp_path.iterdir())
    assert written, "generator wrote nothing"
    for name in written:
        committed = cases / name
        assert committed.exists(), f"{name} missing from tests/cases"
        assert committed.read_bytes() == (tmp_path / name).read_bytes(), f"{name} is stale"
