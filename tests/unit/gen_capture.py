#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from prach_model import capture, pack, signed16  # noqa: E402

MASK = 0xFFFFFFFF
POINTS = 1536
EXTRA = 5


def mix(seed, a, b):
    x = (seed ^ (a * 0x9E3779B1) ^ (b * 0x85EBCA77)) & MASK
    if x == 0:
        x = 1
    for _ in range(3):
        x ^= (x << 13) & MASK
        x ^= x >> 17
        x ^= (x << 5) & MASK
    return x


def sample(seed, stream, index, offset, repeats):
    u = index - offset
    if stream == 3 and repeats > 1 and 0 <= u < POINTS * repeats:
        # Large partial sums that cancel in the last repetitions
        word = mix(seed, 1 + stream, u % POINTS)
        sign = -1 if u // POINTS >= repeats // 2 else 1
        return signed16(sign * signed16(word)), signed16(sign * signed16(word >> 16))
    word = mix(seed, 1 + stream, index)
    shift = stream % 4
    return signed16(word) >> shift, signed16(word >> 16) >> shift


def initial_lane(seed, group, bank, row, lane):
    return mix(seed, 0x1000 + (4 * group + bank) * 256 + row, lane)


def build(mode, fmt, offset, seed):
    streams = 4 if mode else 8
    repeats = 1 << fmt
    memory = {}
    for group in range(3):
        for bank in range(4):
            for row in range(256):
                memory[group, bank, row] = [initial_lane(seed, group, bank, row, lane) for lane in range(4)]

    classes = [0] * 8
    for stream in range(streams):
        samples = [sample(seed, stream, index, offset, repeats) for index in range(offset + POINTS * repeats + EXTRA)]
        dec_i = np.array([i for i, _ in samples], dtype=np.int64)
        dec_q = np.array([q for _, q in samples], dtype=np.int64)
        lanes_i, lanes_q, classes[stream] = capture(dec_i, dec_q, 0, fmt, offset)
        for n1 in range(3):
            for n2 in range(512):
                key = (n1, stream % 4, (stream >> 2) * 128 + (n2 >> 2))
                memory[key][n2 & 3] = pack(int(lanes_i[n1, n2]), int(lanes_q[n1, n2]))
    return streams, memory, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", type=int, required=True)
    parser.add_argument("--format", type=int, required=True)
    parser.add_argument("--offset", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    streams, memory, classes = build(args.mode, args.format, args.offset, args.seed)
    class_word = sum(c << (2 * s) for s, c in enumerate(classes))
    lines = [
        f"// tests/unit/gen_capture.py --mode {args.mode} --format {args.format}"
        f" --offset {args.offset} --seed {args.seed}",
    ]
    for value in (args.mode, args.format, args.offset, args.seed, class_word, 0, 0, 0):
        lines.append(f"{value:032x}")
    for group in range(3):
        for bank in range(4):
            for row in range(256):
                if bank + 4 * (row >> 7) >= streams:
                    continue
                lanes = memory[group, bank, row]
                word = sum(lanes[lane] << (32 * lane) for lane in range(4))
                lines.append(f"{word:032x}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(args.out, "classes", classes)


if __name__ == "__main__":
    main()
