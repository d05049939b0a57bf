#!/usr/bin/env python3
import random
import struct
import sys

from top_xxh_gen import xxh64

ZSTD_MAGIC = 0xFD2FB528


def block_header(last, kind, size):
    value = (size << 3) | (kind << 1) | int(last)
    return value.to_bytes(3, "little")


def frame_header(content_size=None, checksum=True, window_descriptor=0x18, single=False, dictionary=0):
    size_flag = 0
    size_bytes = b""
    if content_size is not None:
        if single and content_size < 256:
            size_flag, size_bytes = 0, bytes([content_size])
        elif 256 <= content_size < 65536 + 256:
            size_flag, size_bytes = 1, (content_size - 256).to_bytes(2, "little")
        else:
            size_flag, size_bytes = 2, content_size.to_bytes(4, "little")
    descriptor = (size_flag << 6) | (int(single) << 5) | (int(checksum) << 2) | dictionary
    out = struct.pack("<I", ZSTD_MAGIC) + bytes([descriptor])
    if not single:
        out += bytes([window_descriptor])
    if dictionary:
        out += bytes([7] * [0, 1, 2, 4][dictionary])
    return out + size_bytes


class Frame:
    """One frame with its expected packet, status code and tuser."""

    def __init__(self, data, packet, code, tuser):
        self.data = data
        self.packet = packet
        self.code = code
        self.tuser = tuser


def decoded_frame(rng, blocks, content_size=True, checksum=True, bad_checksum=False, corrupt_at=None):
    body = b""
    content = b""
    packet = None
    for i, (kind, size) in enumerate(blocks):
        last = i == len(blocks) - 1
        if i == corrupt_at:
            # A compressed block of 0xFF bytes never decodes, so its packet
            # must end with the bytes before it.
            payload = bytes([0xFF] * size)
            body += block_header(last, 2, size) + payload
            packet = content
            continue
        if kind == "raw":
            payload = bytes(rng.randrange(32, 127) for _ in range(size))
            body += block_header(last, 0, size) + payload
            content += payload
        elif kind == "rle":
            byte = rng.randrange(256)
            body += block_header(last, 1, size) + bytes([byte])
            content += bytes([byte]) * size
        else:
            body += block_header(last, 3, size)
            packet = content
    header = frame_header(len(content) if content_size else None, checksum)
    digest = xxh64(content) & 0xFFFFFFFF
    if bad_checksum:
        digest ^= 0x100
    data = header + body + (struct.pack("<I", digest) if checksum else b"")
    if packet is not None:
        return Frame(data, packet, 2, 0)
    return Frame(data, content, 1 if bad_checksum else 0, 0)


def software_frame(rng, dictionary=0, window_descriptor=0x20):
    header = frame_header(None, True, window_descriptor, dictionary=dictionary)
    payload = bytes(rng.randrange(256) for _ in range(300))
    data = header + block_header(False, 0, 200) + payload[:200] + block_header(True, 1, 50) + b"\x41"
    data += b"\x01\x02\x03\x04"
    return Frame(data, data, 5, 2)


def skippable_frame(rng, size):
    payload = bytes(rng.randrange(256) for _ in range(size))
    data = struct.pack("<II", 0x184D2A5E, size) + payload
    return Frame(data, data, 4, 1)


def beats(stream, rng, gaps):
    out = []
    for p in range(0, len(stream), 16):
        chunk = stream[p:p + 16]
        last = p + 16 >= len(stream)
        idle = rng.randrange(4) if gaps else 0
        keep = (1 << len(chunk)) - 1
        out.append((idle << 152) | (int(last) << 144) | (keep << 128) | int.from_bytes(chunk, "little"))
    return out


def packet_beats(packet, tuser):
    out = []
    if not packet:
        return [(tuser << 146) | (1 << 144)]
    for p in range(0, len(packet), 16):
        chunk = packet[p:p + 16]
        last = p + 16 >= len(packet)
        keep = (1 << len(chunk)) - 1
        out.append((tuser << 146) | (int(last) << 144) | (keep << 128) | int.from_bytes(chunk, "little"))
    return out


def main():
    prefix = sys.argv[1]
    rng = random.Random(7)
    streams = []

    # Stream 1: ordinary frames of every kind
    frames = [
        decoded_frame(rng, [("raw", 100), ("rle", 3000), ("raw", 8192), ("raw", 5)]),
        skippable_frame(rng, 20000),
        decoded_frame(rng, [("raw", 13), ("raw", 0)], content_size=False),
        decoded_frame(rng, [("raw", 64)], bad_checksum=True),
        software_frame(rng),
        software_frame(rng, dictionary=1, window_descriptor=0x00),
        decoded_frame(rng, [("raw", 40), ("raw", 33), ("raw", 20), ("raw", 7)], corrupt_at=1),
        decoded_frame(rng, [("raw", 1), ("rle", 7)], checksum=False),
        decoded_frame(rng, [("raw", 9000)], content_size=False),
        decoded_frame(rng, [("raw", 8192)] * 8),
        decoded_frame(rng, [("raw", 16)], content_size=False, checksum=False),
        skippable_frame(rng, 8184),
        skippable_frame(rng, 16376),
    ]
    frames += [decoded_frame(rng, [("raw", n)], content_size=n % 2 == 0) for n in range(1, 11)]
    frames[8] = Frame(frames[8].data, b"", 2, 0)
    streams.append(frames)

    # Stream 2: cut inside the second block of a three-block frame
    whole = decoded_frame(rng, [("raw", 700), ("raw", 500), ("raw", 10)])
    cut = len(whole.data) - 4 - 10 - 3 - 200
    streams.append([decoded_frame(rng, [("raw", 30)]), Frame(whole.data[:cut], whole.packet[:700], 3, 0)])

    # Stream 3: cut inside the checksum, then a header cut short
    whole = decoded_frame(rng, [("raw", 50)])
    streams.append([Frame(whole.data[:-2], whole.packet, 3, 0)])
    streams.append([Frame(frame_header(100, True)[:5], b"", 3, 0)])

    # Stream 5: a skippable frame cut short, and an unrecognised magic number
    whole = skippable_frame(rng, 9000)
    streams.append([Frame(whole.data[:8500], whole.data[:8500], 3, 1)])
    tail = bytes(rng.randrange(256) for _ in range(77))
    streams.append([decoded_frame(rng, [("rle", 5)]), Frame(b"\x11\x22\x33\x44" + tail, b"\x11\x22\x33\x44" + tail, 6, 2)])

    # Input and output lines hold a beat in bits 127:0, tkeep in 143:128 and
    # tlast in 144. Input lines add idle cycles in 159:152, output lines
    # tuser in 147:146. A status line is one 32-bit entry.
    inputs, outputs, status = [], [], []
    frame_number = 0
    for s in streams:
        stream = b"".join(f.data for f in s)
        inputs += beats(stream, rng, gaps=len(inputs) > 0)
        for f in s:
            outputs += packet_beats(f.packet, f.tuser)
            status.append((f.code << 28) | ((frame_number & 0xFF) << 20) | (len(f.packet) & 0xFFFFF))
            frame_number += 1

    for name, words, digits in (("in", inputs, 40), ("out", outputs, 40), ("status", status, 8)):
        with open(f"{prefix}_{name}.hex", "w") as f:
            f.write(f"// {len(words)} words\n")
            for w in words:
                f.write(f"{w:0{digits}x}\n")


if __name__ == "__main__":
    main()
