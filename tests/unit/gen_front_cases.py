#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import prach_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF
BEAT = 0x1
MIX = 0x2
DEC = 0x3
NCO = 0x4
ENABLE = 0x5
MODE_CFG = 0x6
COUNTS = 0x7
END = 0xF

SPECIAL_WORDS = [0, 0x40000000, 0x80000000, 0xFFFFFFFF, 0x00010000]


class CountingDecimator(model.Decimator):
    def __init__(self, mode):
        super().__init__(mode)
        self.dropped = [0] * len(self.filters)

    def _stage(self, stage, stream, sample, first):
        if first and self.waiting[stage][stream] is not None:
            self.dropped[stage] += 1
        return super()._stage(stage, stream, sample, first)


class Chain:
    def __init__(self, mode):
        self.mode = mode
        self.decimator = CountingDecimator(mode)
        self.phase = [0] * 8
        self.step = [0] * 8
        self.freq = [0] * 8
        self.armed = False
        self.waiting = set()
        self.id_errors = 0
        self.starts = 0
        self.records = []
        self.dropped = [0] * 5

    def enable(self, mode):
        for stage, count in enumerate(self.decimator.dropped):
            self.dropped[stage] += count
        self.mode = mode
        self.decimator = CountingDecimator(mode)
        self.waiting = set()
        self.records.append((ENABLE << 60) | mode)

    def mode_cfg(self, mode):
        self.records.append((MODE_CFG << 60) | mode)

    def set_freq(self, words):
        for stream, word in enumerate(words):
            self.freq[stream] = word
            self.records.append((NCO << 60) | (stream << 32) | word)

    def beat(self, gap, stream, data, arm=False):
        self.records.append((BEAT << 60) | (gap << 48) | (int(arm) << 47) | (1 << 46)
                            | (stream << 40) | data)
        if self.mode == 1 and stream >= 4:
            self.id_errors += 1
        else:
            self.take(stream, data)
        if arm:
            self.armed = True

    def take(self, stream, data):
        first = False
        if self.armed and stream == 0:
            self.armed = False
            self.starts += 1
            self.waiting = set(range(1, 4 if self.mode else 8))
            first = True
        elif stream in self.waiting:
            self.waiting.discard(stream)
            first = True

        if first:
            theta = 0
            self.step[stream] = self.freq[stream]
            self.phase[stream] = self.step[stream]
        else:
            theta = self.phase[stream]
            self.phase[stream] = (self.phase[stream] + self.step[stream]) & MASK32

        mixed = model.mix(data, theta)
        self.records.append((MIX << 60) | (int(first) << 35) | (stream << 32) | mixed)
        for out_stream, out_data, out_first in self.decimator.push(stream, mixed, first):
            self.records.append((DEC << 60) | (int(out_first) << 35) | (out_stream << 32) | out_data)

    def finish(self):
        for stage, count in enumerate(self.decimator.dropped):
            self.dropped[stage] += count
        self.records.append((COUNTS << 60) | (self.id_errors << 16) | self.starts)
        self.records.append(END << 60)


def sample_word(rng, index, loud):
    if loud and index % 97 < 12:
        # Full-scale runs drive the mixer and the filters into saturation
        value = rng.choice([0x8000, 0x7FFF])
        return (value << 16) | rng.choice([0x8000, 0x7FFF])
    shift = rng.choice([0, 0, 1, 3, 6])
    i_value = (rng.getrandbits(16) ^ 0x8000) - 0x8000
    q_value = (rng.getrandbits(16) ^ 0x8000) - 0x8000
    return model.pack(i_value >> shift, q_value >> shift)


def gaps_at_rate(count, period):
    times = [int(k * period) for k in range(count)]
    return [times[0]] + [b - a - 1 for a, b in zip(times, times[1:])]


def gaps_in_bursts(count, sizes, period):
    gaps = []
    burst = 0
    while len(gaps) < count:
        size = sizes[burst % len(sizes)]
        burst += 1
        idle = round(size * period) - size
        gaps.extend([idle] + [0] * (size - 1))
    return gaps[:count]


def random_words(rng):
    return [rng.choice(SPECIAL_WORDS) if rng.random() < 0.2 else rng.getrandbits(32) for _ in range(8)]


def build(name, mode, beats, gaps, arms, seed, bad_ids=False, switch=None):
    rng = random.Random(seed)
    chain = Chain(mode)
    chain.enable(mode)
    streams = 4 if mode else 8
    arm_at = {}
    for beat_index, on_stream0 in arms:
        arm_at[beat_index] = on_stream0
    chain.set_freq(random_words(rng))
    slot = 0
    for index in range(beats):
        if switch and index == switch[0]:
            chain.mode_cfg(switch[1])
        if switch and index == switch[2]:
            chain.enable(switch[1])
            mode = switch[1]
            streams = 4 if mode else 8
            slot = 0
        stream = slot % streams
        slot += 1
        arm = False
        if index in arm_at:
            # Strobe in this beat's cycle, on a stream-0 beat or on another one
            if arm_at[index] == (stream == 0):
                chain.set_freq(random_words(rng))
                arm = True
            else:
                arm_at[index + 1] = arm_at[index]
        gap = gaps[index]
        if bad_ids and mode == 1 and rng.random() < 0.01:
            chain.beat(gap, 4 + rng.randrange(4), rng.getrandbits(32))
            gap = 0
        chain.beat(gap, stream, sample_word(rng, index, index % 1000 > 700), arm)
    chain.finish()
    return chain


CASES = {
    "m0_rate": dict(mode=0, beats=3600, period=4.07, arms=[(700, False), (1900, True), (2905, False)],
                    seed=3),
    "m1_rate": dict(mode=1, beats=3600, period=4.07, arms=[(900, True), (2001, False), (3006, False)],
                    seed=4, bad_ids=True),
    "m0_burst": dict(mode=0, beats=3600, bursts=[8, 16, 8, 8, 16], arms=[(1000, False), (2633, True)],
                     seed=5),
    "m1_burst": dict(mode=1, beats=3600, bursts=[16, 8, 16], arms=[(1200, False), (2801, True)],
                     seed=6),
    "switch": dict(mode=0, beats=3600, period=4.07, arms=[(500, False), (3100, True)], seed=7,
                   switch=(1000, 1, 1800)),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "cases"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for name, spec in CASES.items():
        if "bursts" in spec:
            gaps = gaps_in_bursts(spec["beats"], spec["bursts"], 4.07)
        else:
            gaps = gaps_at_rate(spec["beats"], spec["period"])
        chain = build(name, spec["mode"], spec["beats"], gaps, spec["arms"], spec["seed"],
                      spec.get("bad_ids", False), spec.get("switch"))
        path = out / ("front_%s.hex" % name)
        with open(path, "w") as handle:
            handle.write("// tests/unit/gen_front_cases.py\n")
            for record in chain.records:
                handle.write("%016x\n" % record)
        outputs = sum(1 for r in chain.records if r >> 60 == DEC)
        print("%s: %d records, %d decimated, %d id errors, %d starts, held samples dropped %s"
              % (path.name, len(chain.records), outputs, chain.id_errors, chain.starts, chain.dropped))


if __name__ == "__main__":
    main()
