#!/usr/bin/env python3
import random
import sys

MASK = (1 << 64) - 1
PRIME64_1 = 0x9E3779B185EBCA87
PRIME64_2 = 0xC2B2AE3D27D4EB4F
PRIME64_3 = 0x165667B19E3779F9
PRIME64_4 = 0x85EBCA77C2B2AE63
PRIME64_5 = 0x27D4EB2F165667C5


def rotl(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK


def round_(acc, lane):
    acc = (acc + lane * PRIME64_2) & MASK
    return (rotl(acc, 31) * PRIME64_1) & MASK


def merge(h, acc):
    h ^= round_(0, acc)
    return (h * PRIME64_1 + PRIME64_4) & MASK


def xxh64(data):
    length = len(data)
    p = 0
    if length >= 32:
        v = [(PRIME64_1 + PRIME64_2) & MASK, PRIME64_2, 0, (-PRIME64_1) & MASK]
        while p + 32 <= length:
            for i in range(4):
                v[i] = round_(v[i], int.from_bytes(data[p:p + 8], "little"))
                p += 8
        h = (rotl(v[0], 1) + rotl(v[1], 7) + rotl(v[2], 12) + rotl(v[3], 18)) & MASK
        for acc in v:
            h = merge(h, acc)
    else:
        h = PRIME64_5
    h = (h + length) & MASK
    while p + 8 <= length:
        h ^= round_(0, int.from_bytes(data[p:p + 8], "little"))
        h = (rotl(h, 27) * PRIME64_1 + PRIME64_4) & MASK
        p += 8
    if p + 4 <= length:
        h ^= (int.from_bytes(data[p:p + 4], "little") * PRIME64_1) & MASK
        h = (rotl(h, 23) * PRIME64_2 + PRIME64_3) & MASK
        p += 4
    while p < length:
        h ^= (data[p] * PRIME64_5) & MASK
        h = (rotl(h, 11) * PRIME64_1) & MASK
        p += 1
    h ^= h >> 33
    h = (h * PRIME64_2) & MASK
    h ^= h >> 29
    h = (h * PRIME64_3) & MASK
    h ^= h >> 32
    return h


# Published digests with seed 0, to check this model before it checks the design
assert xxh64(b"") == 0xEF46DB3751D8E999
assert xxh64(b"a") == 0xD24EC4F1A98C6E5B


def main():
    out_path = sys.argv[1]
    bad = len(sys.argv) > 2 and sys.argv[2] == "bad"
    rng = random.Random(13)
    lengths = [0, 1, 3, 4, 7, 8, 12, 31, 32, 33, 39, 63, 64, 65, 96, 100, 255, 1000, 8192]
    lengths += [rng.randrange(0, 300) for _ in range(40)]
    lengths += [32, 32, 32, 64, 40, 0, 36, 32]
    words = [len(lengths)]
    for length in lengths:
        data = bytes(rng.randrange(256) for _ in range(length))
        digest = xxh64(data)
        if bad and length == 100:
            digest ^= 1
        words += [length, digest]
        for p in range(0, length, 8):
            words.append(int.from_bytes(data[p:p + 8], "little"))
    with open(out_path, "w") as f:
        for w in words:
            f.write(f"{w:016x}\n")


if __name__ == "__main__":
    main()
