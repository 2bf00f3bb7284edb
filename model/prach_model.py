import math
from collections import deque

import numpy as np

MASK32 = 0xFFFFFFFF
POINTS = 1536
GROUP_POINTS = 512
BINS = 839
BEATS_PER_STREAM = (BINS + 1) // 2

# FILTERS


def _symmetric(half, taps):
    if taps % 2:
        return list(half) + list(half[-2::-1])
    return list(half) + list(half[::-1])


HB_A = _symmetric([-1024, 0, 9216, 16384], 7)
HB_B = _symmetric([192, 0, -1600, 0, 9600, 16384], 11)
CF = _symmetric([-1, 6, 12, -30, -63, 72, 213, -101, -542, 25, 1162, 367,
                 -2312, -1717, 5553, 13740], 32)

STAGES = {
    0: [HB_A, HB_A, HB_B, CF],
    1: [HB_A, HB_A, HB_A, HB_B, CF],
}
STAGE_NAMES = {
    0: ["HB_A", "HB_A", "HB_B", "CF"],
    1: ["HB_A", "HB_A", "HB_A", "HB_B", "CF"],
}
STREAMS = {0: 8, 1: 4}
DECIMATION = {0: 16, 1: 32}
STREAM_RATE = {0: 30.72e6, 1: 61.44e6}
REPEATS = {0: 1, 1: 2, 2: 4}

# CORDIC

CORDIC_STEPS = 16
CORDIC_GUARD = 5
CORDIC_X0 = 636731  # round(32767 2^5 / K), K the gain of 16 iterations
ATAN = [round(math.atan(2.0 ** -i) * 2 ** 20 / (2 * math.pi)) for i in range(CORDIC_STEPS)]

# FIXED-POINT ARITHMETIC


def round_sh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(sample32):
    return signed16(sample32), signed16(sample32 >> 16)


def pack(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


def scale_class(value):
    if -8192 <= value <= 8191:
        return 0
    if -16384 <= value <= 16383:
        return 1
    return 2


def bitrev9(value):
    result = 0
    for bit in range(9):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def _round_sh_array(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def _sat16_array(values):
    return np.clip(values, -32768, 32767)


def array_class(values):
    low = values.min() if values.size else 0
    high = values.max() if values.size else 0
    return max(scale_class(int(low)), scale_class(int(high)))


# NCO AND MIXER


def cordic_sincos(theta):
    theta &= MASK32
    quadrant = theta >> 30
    z = (theta >> 12) & 0x3FFFF
    x = CORDIC_X0
    y = 0
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    x = round_sh(x, CORDIC_GUARD)
    y = round_sh(y, CORDIC_GUARD)
    if quadrant == 0:
        return x, y
    if quadrant == 1:
        return -y, x
    if quadrant == 2:
        return -x, -y
    return y, -x


def cordic_sincos_array(theta):
    theta = np.asarray(theta, dtype=np.int64) & MASK32
    quadrant = theta >> 30
    z = (theta >> 12) & 0x3FFFF
    x = np.full(theta.shape, CORDIC_X0, dtype=np.int64)
    y = np.zeros(theta.shape, dtype=np.int64)
    for i in range(CORDIC_STEPS):
        direction = np.where(z >= 0, 1, -1)
        x, y = x - direction * (y >> i), y + direction * (x >> i)
        z = z - direction * ATAN[i]
    x = _round_sh_array(x, CORDIC_GUARD)
    y = _round_sh_array(y, CORDIC_GUARD)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x, -y, -x], y)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y, x, -y], -x)
    return cosine, sine


def mix(sample32, theta):
    i_value, q_value = unpack(sample32)
    cosine, sine = cordic_sincos(theta)
    i_out = sat16(round_sh(i_value * cosine + q_value * sine, 15))
    q_out = sat16(round_sh(q_value * cosine - i_value * sine, 15))
    return pack(i_out, q_out)


def mix_array(i_values, q_values, theta):
    cosine, sine = cordic_sincos_array(theta)
    i_out = _round_sh_array(i_values * cosine + q_values * sine, 15)
    q_out = _round_sh_array(q_values * cosine - i_values * sine, 15)
    clips = int(np.count_nonzero((np.abs(i_out) > 32767) & (i_out != -32768)))
    clips += int(np.count_nonzero((np.abs(q_out) > 32767) & (q_out != -32768)))
    return _sat16_array(i_out), _sat16_array(q_out), clips


# DECIMATION


class Decimator:
    def __init__(self, mode):
        self.mode = mode
        self.filters = STAGES[mode]
        self.history = [[deque([(0, 0)] * len(taps), maxlen=len(taps)) for _ in range(8)]
                        for taps in self.filters]
        self.waiting = [[None] * 8 for _ in self.filters]
        self.jobs = [0] * len(self.filters)

    def push(self, stream, sample32, first):
        return self._stage(0, stream, unpack(sample32), first)

    def _stage(self, stage, stream, sample, first):
        if first or self.waiting[stage][stream] is None:
            self.waiting[stage][stream] = (sample, first)
            return []

        older, marked = self.waiting[stage][stream]
        self.waiting[stage][stream] = None
        history = self.history[stage][stream]
        history.append(older)
        history.append(sample)
        self.jobs[stage] += 1

        taps = self.filters[stage]
        acc_i = sum(taps[t] * history[-1 - t][0] for t in range(len(taps)))
        acc_q = sum(taps[t] * history[-1 - t][1] for t in range(len(taps)))
        output = (sat16(round_sh(acc_i, 15)), sat16(round_sh(acc_q, 15)))

        if stage == len(self.filters) - 1:
            return [(stream, pack(*output), marked)]
        return self._stage(stage + 1, stream, output, marked)


def pair_layout(marks):
    count = len(marks)
    starts = [0] + [int(k) for k in np.flatnonzero(marks) if k > 0] + [count]
    keep = [np.zeros(0, dtype=np.int64)]
    pair_marks = [np.zeros(0, dtype=bool)]
    for begin, end in zip(starts[:-1], starts[1:]):
        length = (end - begin) // 2 * 2
        keep.append(np.arange(begin, begin + length))
        segment_marks = np.zeros(length // 2, dtype=bool)
        if length and marks[begin]:
            segment_marks[0] = True
        pair_marks.append(segment_marks)
    return np.concatenate(keep), np.concatenate(pair_marks)


def filter_stage(i_values, q_values, marks, taps):
    keep, out_marks = pair_layout(marks)
    coefficients = np.array(taps, dtype=np.int64)
    outputs = []
    for values in (i_values, q_values):
        history = values[keep]
        full = np.convolve(history, coefficients)[1:len(history):2]
        outputs.append(_sat16_array(_round_sh_array(full, 15)))
    return outputs[0], outputs[1], out_marks, len(keep) // 2


def decimate(mode, i_values, q_values, marks):
    jobs = []
    for taps in STAGES[mode]:
        i_values, q_values, marks, pairs = filter_stage(i_values, q_values, marks, taps)
        jobs.append(pairs)
    return i_values, q_values, marks, jobs


# CAPTURE


def good_thomas(n):
    return (2 * n) % 3, (171 * n) % GROUP_POINTS


def capture(dec_i, dec_q, start, fmt, cap_offset):
    repeats = REPEATS[fmt]
    shift = repeats.bit_length() - 1
    index = np.arange(POINTS)
    n1 = (2 * index) % 3
    n2 = (171 * index) % GROUP_POINTS
    lanes_i = np.zeros((3, GROUP_POINTS), dtype=np.int64)
    lanes_q = np.zeros((3, GROUP_POINTS), dtype=np.int64)
    first = start + cap_offset
    for repeat in range(repeats):
        base = first + POINTS * repeat
        lanes_i[n1, n2] += dec_i[base:base + POINTS] >> shift
        lanes_q[n1, n2] += dec_q[base:base + POINTS] >> shift
    shift_class = max(array_class(lanes_i), array_class(lanes_q))
    return lanes_i, lanes_q, shift_class


# TRANSFORM


def twiddle_words():
    words = []
    for m in range(128):
        word = 0
        for half in range(2):
            exponent = 2 * m + half
            angle = 2 * math.pi * exponent / GROUP_POINTS
            cosine = math.floor(32767 * math.cos(angle) + 0.5)
            sine = math.floor(32767 * math.sin(angle) + 0.5)
            word |= ((sine & 0xFFFF) << 16 | (cosine & 0xFFFF)) << (32 * half)
        words.append(word)
    return words


def twiddle_table(words=None):
    if words is None:
        words = twiddle_words()
    cosine = np.zeros(256, dtype=np.int64)
    sine = np.zeros(256, dtype=np.int64)
    for m, word in enumerate(words):
        for half in range(2):
            value = (word >> (32 * half)) & MASK32
            cosine[2 * m + half] = signed16(value)
            sine[2 * m + half] = signed16(value >> 16)
    return cosine, sine


K3 = 28378


def transform_arrays(re, im, sh0, words=None):
    cosine, sine = twiddle_table(words)
    re = re.astype(np.int64).copy()
    im = im.astype(np.int64).copy()
    shifts = [sh0]
    clips = 0

    def finish(values, shift):
        nonlocal clips
        rounded = _round_sh_array(values, 15 + shift)
        clips += int(np.count_nonzero((rounded < -32768) | (rounded > 32767)))
        return _sat16_array(rounded)

    # 3-point pass
    shift = shifts[-1]
    sum_re = re[1] + re[2]
    sum_im = im[1] + im[2]
    diff_re = re[1] - re[2]
    diff_im = im[1] - im[2]
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[0] = finish((re[0] + sum_re) << 15, shift)
    out_im[0] = finish((im[0] + sum_im) << 15, shift)
    out_re[1] = finish((re[0] << 15) - (sum_re << 14) + K3 * diff_im, shift)
    out_im[1] = finish((im[0] << 15) - (sum_im << 14) - K3 * diff_re, shift)
    out_re[2] = finish((re[0] << 15) - (sum_re << 14) - K3 * diff_im, shift)
    out_im[2] = finish((im[0] << 15) - (sum_im << 14) + K3 * diff_re, shift)
    re, im = out_re, out_im
    shifts.append(max(array_class(re), array_class(im)))

    # radix-2 DIF passes
    index = np.arange(GROUP_POINTS)
    for stage in range(1, 10):
        shift = shifts[-1]
        span = 1 << (9 - stage)
        top = index[(index % (2 * span)) < span]
        bottom = top + span
        exponent = (top % span) * (256 // span)
        c = cosine[exponent]
        s = sine[exponent]
        a_re, a_im = re[:, top], im[:, top]
        b_re, b_im = re[:, bottom], im[:, bottom]
        t_re = a_re - b_re
        t_im = a_im - b_im
        re[:, top] = finish((a_re + b_re) << 15, shift)
        im[:, top] = finish((a_im + b_im) << 15, shift)
        re[:, bottom] = finish(t_re * c + t_im * s, shift)
        im[:, bottom] = finish(t_im * c - t_re * s, shift)
        if stage < 9:
            shifts.append(max(array_class(re), array_class(im)))
    return re, im, sum(shifts), shifts, clips


def transform(groups, sh0, words=None):
    re = np.array([[point[0] for point in group] for group in groups], dtype=np.int64)
    im = np.array([[point[1] for point in group] for group in groups], dtype=np.int64)
    re, im, exponent, _, _ = transform_arrays(re, im, sh0, words)
    out = [[(int(re[g, i]), int(im[g, i])) for i in range(GROUP_POINTS)] for g in range(3)]
    return out, exponent


def bins_from_groups(re, im):
    k = np.arange(POINTS)
    rows = np.array([bitrev9(value) for value in range(GROUP_POINTS)])
    return re[k % 3, rows[k % GROUP_POINTS]], im[k % 3, rows[k % GROUP_POINTS]]


# OUTPUT


def output_beats(re, im, exponent, stream, start_bin):
    spectrum_re, spectrum_im = bins_from_groups(re, im)
    k = (start_bin + np.arange(BINS)) % POINTS
    words = [pack(int(spectrum_re[i]), int(spectrum_im[i])) for i in k]
    tuser = ((exponent & 0x1F) << 3) | (stream & 7)
    beats = []
    for j in range(BEATS_PER_STREAM):
        last = j == BEATS_PER_STREAM - 1
        low = words[2 * j]
        high = 0 if last else words[2 * j + 1]
        beats.append((tuser, int(last), 0x0F if last else 0xFF, (high << 32) | low))
    return beats


def beat_hex(beat):
    tuser, last, keep, data = beat
    return "%02x%01x%02x%016x" % (tuser, last, keep, data)


# STIMULUS


def stimulus(seed, amp_shift, count):
    state = seed & MASK32
    if state == 0:
        raise ValueError("xorshift32 seed must be non-zero")
    states = []
    for _ in range(count):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        states.append(state)
    words = np.array(states, dtype=np.int64)
    i_values = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    q_values = ((words >> 16) ^ 0x8000) - 0x8000
    return i_values >> amp_shift, q_values >> amp_shift


# WHOLE CHAIN


def last_input_beat(mode, occasion):
    streams = STREAMS[mode]
    samples = DECIMATION[mode] * (occasion["cap_offset"] + POINTS * REPEATS[occasion["format"]])
    return occasion["start_beat"] + streams * (samples - 1) + streams - 1


def nco_phases(mode, beats, occasions):
    streams = STREAMS[mode]
    beat = np.arange(beats, dtype=np.int64)
    sample = beat // streams
    stream = beat % streams
    theta = np.zeros(beats, dtype=np.int64)
    for occasion in occasions:
        origin = occasion["start_beat"] // streams
        after = sample >= origin
        step = np.array([occasion["nco_freq"][s] & MASK32 for s in range(streams)], dtype=np.int64)
        theta[after] = ((sample[after] - origin) * step[stream[after]]) & MASK32
    return theta


def run_case(mode, seed, amp_shift, occasions, beats, words=None):
    i_values, q_values = stimulus(seed, amp_shift, beats)
    return run_chain(mode, i_values, q_values, occasions, words)


def run_chain(mode, i_values, q_values, occasions, words=None):
    streams = STREAMS[mode]
    beats = len(i_values)
    for occasion in occasions:
        if occasion["start_beat"] % streams:
            raise ValueError("start_beat must be a multiple of the stream count")
        if last_input_beat(mode, occasion) >= beats:
            raise ValueError("case ends before the capture window does")

    theta = nco_phases(mode, beats, occasions)
    mixed_i, mixed_q, mixer_clips = mix_array(i_values, q_values, theta)

    marks = np.zeros(beats, dtype=bool)
    for occasion in occasions:
        marks[occasion["start_beat"]:occasion["start_beat"] + streams] = True

    decimated = []
    jobs = [0] * len(STAGES[mode])
    for s in range(streams):
        dec_i, dec_q, dec_marks, stream_jobs = decimate(
            mode, mixed_i[s::streams], mixed_q[s::streams], marks[s::streams])
        decimated.append((dec_i, dec_q, np.flatnonzero(dec_marks)))
        jobs = [a + b for a, b in zip(jobs, stream_jobs)]

    out_beats = []
    details = []
    for k, occasion in enumerate(occasions):
        detail = {"last_input_beat": last_input_beat(mode, occasion), "sh0": [], "exponent": [],
                  "shifts": [], "clips": 0, "lanes": [], "spectra": []}
        for s in range(streams):
            dec_i, dec_q, starts = decimated[s]
            lanes_i, lanes_q, shift_class = capture(dec_i, dec_q, int(starts[k]),
                                                    occasion["format"], occasion["cap_offset"])
            re, im, exponent, shifts, clips = transform_arrays(lanes_i, lanes_q, shift_class, words)
            out_beats.extend(output_beats(re, im, exponent, s, occasion["start_bin"]))
            detail["sh0"].append(shift_class)
            detail["exponent"].append(exponent)
            detail["shifts"].append(shifts)
            detail["clips"] += clips
            detail["lanes"].append((lanes_i, lanes_q))
            detail["spectra"].append(bins_from_groups(re, im))
        details.append(detail)
    return {"beats": out_beats, "occasions": details, "jobs": jobs, "mixer_clips": mixer_clips}
