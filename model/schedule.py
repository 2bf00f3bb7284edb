import argparse
import sys
from collections import defaultdict

import numpy as np

import prach_model as model

ROWS = 128
READ_LATENCY = 3  # request to engine input register
TWIDDLE_LATENCY = 2  # request to twiddle register
DEFAULT_LATENCY = {1: 13, 2: 10, 3: 9}


# PASS PLANS


def pass_plan(stage):
    visits = []
    operations = []
    twiddles = []
    if stage == 0 or stage >= 8:
        for row in range(ROWS):
            base = len(visits)
            visits += [(0, row), (1, row), (2, row)]
            if stage == 0:
                operations.append(("dft3", [base, base + 1, base + 2]))
            else:
                operations += [("word", [base + g]) for g in range(3)]
        if stage >= 8:
            span = 1 << (9 - stage)
            exponents = [(lane % span) * (256 // span) for lane in range(4)]
            twiddles.append((0, list(dict.fromkeys(e >> 1 for e in exponents)),
                             list(range(len(operations)))))
        return visits, operations, twiddles

    span = 1 << (9 - stage)
    distance = span // 4
    for row in range(ROWS):
        if row % (2 * distance) >= distance:
            continue
        base = len(visits)
        visits += [(g, row) for g in range(3)] + [(g, row + distance) for g in range(3)]
        first_operation = len(operations)
        operations += [("pair", [base + g, base + 3 + g]) for g in range(3)]
        exponents = [((4 * row + lane) % span) * (256 // span) for lane in range(4)]
        twiddles.append((base, list(dict.fromkeys(e >> 1 for e in exponents)),
                         list(range(first_operation, len(operations)))))
    return visits, operations, twiddles


PLANS = [pass_plan(stage) for stage in range(10)]


def visit_cycles(visits, butterflies, latency, start):
    reads = []
    order = [0, 0, 0]
    for index, (group, _) in enumerate(visits):
        if butterflies == 1:
            reads.append(start + 2 * index)
        elif butterflies == 2:
            reads.append(start + index)
        else:
            reads.append(start + 2 * order[group])
            order[group] += 1
    return reads, [cycle + latency for cycle in reads]


# BUTTERFLY ARITHMETIC


def evaluate(kind, stage, words, shift, cosine, sine):
    def finish(value):
        return model.sat16(model.round_sh(value, 15 + shift))

    if kind == "dft3":
        outputs = [[None] * 4 for _ in range(3)]
        for lane in range(4):
            (x0r, x0i), (x1r, x1i), (x2r, x2i) = (words[g][lane] for g in range(3))
            sr, si, tr, ti = x1r + x2r, x1i + x2i, x1r - x2r, x1i - x2i
            outputs[0][lane] = (finish((x0r + sr) << 15), finish((x0i + si) << 15))
            outputs[1][lane] = (finish((x0r << 15) - (sr << 14) + model.K3 * ti),
                                finish((x0i << 15) - (si << 14) - model.K3 * tr))
            outputs[2][lane] = (finish((x0r << 15) - (sr << 14) - model.K3 * ti),
                                finish((x0i << 15) - (si << 14) + model.K3 * tr))
        return outputs

    span = 1 << (9 - stage)

    def butterfly(a, b, point):
        exponent = (point % span) * (256 // span)
        c, s = int(cosine[exponent]), int(sine[exponent])
        tr, ti = a[0] - b[0], a[1] - b[1]
        top = (finish((a[0] + b[0]) << 15), finish((a[1] + b[1]) << 15))
        bottom = (finish(tr * c + ti * s), finish(ti * c - tr * s))
        return top, bottom

    if kind == "pair":
        upper, lower = [None] * 4, [None] * 4
        for lane in range(4):
            upper[lane], lower[lane] = butterfly(words[0][lane], words[1][lane],
                                                 4 * words[2] + lane)
        return [upper, lower]

    out = [None] * 4
    for lane in range(4):
        if lane % (2 * span) < span:
            out[lane], out[lane + span] = butterfly(words[0][lane], words[0][lane + span],
                                                    4 * words[1] + lane)
    return [out]


# REPLAY


class Replay:
    def __init__(self, options):
        self.options = options
        self.requests = defaultdict(list)
        self.errors = []
        self.cosine, self.sine = model.twiddle_table()

    def request(self, cycle, macro, what):
        self.requests[(cycle, macro)].append(what)

    def fail(self, text):
        if len(self.errors) < 20:
            print("FAIL " + text)
        self.errors.append(text)

    def transform(self, stream, start, memory, sh0):
        butterflies = self.options.bfly
        latency = self.options.latency
        bank = stream % 4
        half = (stream >> 2) * ROWS
        shift = sh0
        shifts = []
        lengths = []
        cycle = start
        for stage in range(10):
            visits, operations, twiddles = PLANS[stage]
            reads, writes = visit_cycles(visits, butterflies, latency, cycle)
            shifts.append(shift)

            for index, (group, row) in enumerate(visits):
                macro = "bank_g%d_b%d" % (group, bank)
                self.request(reads[index], macro, "engine read s%d row %d" % (stream, half + row))
                self.request(writes[index], macro, "engine write s%d row %d" % (stream, half + row))

            ready = {}
            for first, words, users in twiddles:
                for offset, word in enumerate(words):
                    when = reads[first] + offset
                    self.request(when, "twiddle", "twiddle read %d" % word)
                    for user in users:
                        ready[user] = max(ready.get(user, 0), when + TWIDDLE_LATENCY)

            values = {}
            for number, (kind, inputs) in enumerate(operations):
                operand = max(reads[v] for v in inputs) + READ_LATENCY
                earliest = min(writes[v] for v in inputs)
                if earliest - operand < self.options.compute:
                    self.fail("pass %d: operation %d writes %d cycles after its operands"
                              % (stage, number, earliest - operand))
                if number in ready and ready[number] > operand:
                    self.fail("pass %d: twiddle for operation %d late by %d cycles"
                              % (stage, number, ready[number] - operand))
                for v in inputs:
                    if writes[v] <= reads[v]:
                        self.fail("pass %d: word %s written before it is read" % (stage, visits[v]))

            events = sorted([(reads[v], 0, v) for v in range(len(visits))]
                            + [(writes[v], 1, v) for v in range(len(visits))])
            owner = {}
            for number, (kind, inputs) in enumerate(operations):
                for v in inputs:
                    owner[v] = number
            seen = {}
            for when, is_write, v in events:
                group, row = visits[v]
                number = owner[v]
                kind, inputs = operations[number]
                if not is_write:
                    seen[v] = list(memory[group][row])
                    continue
                if number not in values:
                    if any(u not in seen for u in inputs):
                        self.fail("pass %d: operation %d written before all reads" % (stage, number))
                        return cycle, shifts, lengths
                    if kind == "dft3":
                        words = [seen[u] for u in inputs]
                    elif kind == "pair":
                        words = [seen[inputs[0]], seen[inputs[1]], visits[inputs[0]][1]]
                    else:
                        words = [seen[inputs[0]], row]
                    values[number] = evaluate(kind, stage, words, shift, self.cosine, self.sine)
                position = inputs.index(v)
                memory[group][row] = values[number][position]

            last_write = max(writes)
            lengths.append(last_write + 1 - cycle + self.options.class_wait)
            cycle = last_write + 1 + self.options.class_wait
            points = [value for group in memory for row in group for point in row for value in point]
            shift = max(model.scale_class(min(points)), model.scale_class(max(points)))
        return cycle, shifts, lengths

    def output(self, stream, start):
        bank = stream % 4
        half = (stream >> 2) * ROWS
        for beat in range(model.BEATS_PER_STREAM):
            when = start + beat * self.options.ready_every
            for position in range(2):
                index = 2 * beat + position
                if index >= model.BINS:
                    continue
                k = (self.options.start_bin + index) % model.POINTS
                p = model.bitrev9(k % model.GROUP_POINTS)
                macro = "bank_g%d_b%d" % (k % 3, bank)
                self.request(when, macro, "output read s%d row %d lane %d" % (
                    stream, half + (p >> 2), p & 3))
        return start + (model.BEATS_PER_STREAM - 1) * self.options.ready_every + 1

    def collisions(self):
        count = 0
        for (cycle, macro), requesters in sorted(self.requests.items()):
            if len(requesters) > 1:
                count += 1
                self.fail("cycle %d: %s gets %s" % (cycle, macro, " and ".join(requesters)))
        return count


def memory_from_groups(re, im):
    return [[[(int(re[g, 4 * row + lane]), int(im[g, 4 * row + lane])) for lane in range(4)]
             for row in range(ROWS)] for g in range(3)]


def main():
    parser = argparse.ArgumentParser(description="Replay the transform engine's bank accesses.")
    parser.add_argument("--bfly", type=int, choices=(1, 2, 3), action="append")
    parser.add_argument("--latency", type=int, help="read-to-write distance L of a visit")
    parser.add_argument("--compute", type=int, default=4,
                        help="cycles the butterfly needs from operand register to write")
    parser.add_argument("--class-wait", type=int, default=1)
    parser.add_argument("--mode", type=int, choices=(0, 1), default=0)
    parser.add_argument("--ready-every", type=int, default=1, help="cycles per output beat")
    parser.add_argument("--start-bin", type=int, default=1234)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    failed = False
    for butterflies in options.bfly or [1, 2, 3]:
        run = argparse.Namespace(**vars(options))
        run.bfly = butterflies
        run.latency = options.latency if options.latency is not None else DEFAULT_LATENCY[butterflies]
        replay = Replay(run)
        rng = np.random.default_rng(options.seed)
        streams = model.STREAMS[options.mode]

        engine_free = 0
        output_free = 0
        output_done = {}
        stream_cycles = []
        mismatches = 0
        for stream in range(streams):
            start = engine_free
            if stream >= 2:
                start = max(start, output_done[stream - 2])
            re = rng.integers(-32768, 32768, (3, model.GROUP_POINTS))
            im = rng.integers(-32768, 32768, (3, model.GROUP_POINTS))
            memory = memory_from_groups(re, im)
            done, shifts, lengths = replay.transform(stream, start, memory, 2)
            expect_re, expect_im, exponent, expect_shifts, _ = model.transform_arrays(re, im, 2)
            if memory != memory_from_groups(expect_re, expect_im) or shifts != expect_shifts:
                mismatches += 1
                replay.fail("stream %d: replayed transform differs from the model" % stream)
            stream_cycles.append(done - start)
            engine_free = done
            output_start = max(done, output_free)
            output_free = replay.output(stream, output_start)
            output_done[stream] = output_free

        collisions = replay.collisions()
        print("NUM_BFLY %d, L %d: cycles per pass %s" % (butterflies, run.latency,
                                                         " ".join(str(n) for n in lengths)))
        print("  cycles per stream %d (streams %s), last beat at cycle %d" % (
            stream_cycles[0], ",".join(str(n) for n in stream_cycles), output_free))
        print("  requests %d, macro collisions %d, order faults %d, data mismatches %d" % (
            sum(len(v) for v in replay.requests.values()), collisions, len(replay.errors) - collisions - mismatches,
            mismatches))
        failed = failed or bool(replay.errors)
    print("FAILED" if failed else "PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
