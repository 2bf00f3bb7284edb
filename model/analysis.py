import argparse
import sys

import numpy as np

import prach_model as model
import schedule

PASSBAND = 0.525e6
OUTPUT_RATE = 1.92e6
CLOCK = 1.0e9
SAMPLE_RATE = 245.76e6
WORDS = {"HB_A": 4, "HB_B": 6, "CF": 16}
ENGINE = {0: [0, 1, 0, 1], 1: [0, 1, 0, 1, 0]}
FILTER_LATENCY = 200  # cycles, last input sample to last capture write
OUTPUT_LATENCY = 10  # cycles, engine done to first beat
BENCH_STREAM_LIMIT = 4600


def db(value):
    return 20 * np.log10(np.maximum(np.abs(value), 1e-300))


def response(taps, frequency, rate):
    t = np.arange(len(taps))
    return np.exp(-2j * np.pi * np.outer(frequency, t) / rate) @ (np.array(taps) / 32768)


# FILTERS


def filter_report():
    print("FILTERS")
    print("  mode stage filter  rate(MHz)  droop@0.525MHz(dB)  alias rejection(dB)")
    for mode in (0, 1):
        rate = model.STREAM_RATE[mode]
        grid = np.linspace(0, rate / 2, 61441)
        cascade = np.ones(len(grid), dtype=complex)
        for stage, (name, taps) in enumerate(zip(model.STAGE_NAMES[mode], model.STAGES[mode])):
            stage_rate = rate / 2 ** stage
            passband = response(taps, np.linspace(0, PASSBAND, 201), stage_rate)
            alias = response(taps, np.linspace(stage_rate / 2 - PASSBAND, stage_rate / 2, 401), stage_rate)
            print("  %4d %5d %-6s %10.2f %19.4f %20.1f" % (
                mode, stage, name, stage_rate / 1e6, db(passband[-1]), -np.max(db(alias))))
            cascade *= response(taps, grid, stage_rate)
        inband = grid <= PASSBAND
        folded = np.abs(grid - OUTPUT_RATE * np.round(grid / OUTPUT_RATE))
        aliasing = (folded <= PASSBAND) & ~inband
        level = db(cascade)
        print("  mode %d cascade: passband ripple %.4f dB (%.4f to %.4f dB) over +-0.525 MHz, "
              "alias rejection %.1f dB (worst at %.3f MHz)" % (
                  mode, level[inband].max() - level[inband].min(), level[inband].min(),
                  level[inband].max(), -level[aliasing].max(),
                  grid[aliasing][np.argmax(level[aliasing])] / 1e6))


# NCO


def nco_report(words_count):
    print("NCO")
    theta = np.arange(0, 1 << 32, 1 << 12, dtype=np.int64)
    cosine, sine = model.cordic_sincos_array(theta)
    angle = (theta >> 12) * 2 * np.pi / 2 ** 20
    error = np.concatenate([cosine - 32767 * np.cos(angle), sine - 32767 * np.sin(angle)])
    print("  CORDIC against 32767 cos and sin, all 2^20 angles: worst %.2f LSB, rms %.2f LSB" % (
        np.max(np.abs(error)), np.sqrt(np.mean(error ** 2))))

    rng = np.random.default_rng(4)
    worst = (-999.0, 0, 0)
    sweeps = [(12, words_count), (10, max(1, words_count // 4))]
    for low_bit, count in sweeps:
        length = 1 << (32 - low_bit)
        odd = rng.integers(0, length // 2, count) * 2 + 1
        for m in odd:
            step = int(m) << low_bit
            theta = (np.arange(length, dtype=np.int64) * step) & model.MASK32
            cosine, sine = model.cordic_sincos_array(theta)
            spectrum = np.abs(np.fft.fft(cosine + 1j * sine)) / (32767.0 * length)
            tone = int(m) % length
            spectrum[tone] = 0
            spur = db(spectrum.max())
            if spur > worst[0]:
                worst = (spur, step, int(np.argmax(spectrum)))
        print("  %d words with theta[%d:0] = 0 (period 2^%d samples)" % (count, low_bit - 1, 32 - low_bit))
    print("  worst spur %.1f dBFS, word 0x%08x, bin %d" % worst)
    return worst[0]


# CHAIN ERROR


def float_chain(mode, i_values, q_values, occasion):
    streams = model.STREAMS[mode]
    beats = len(i_values)
    theta = model.nco_phases(mode, beats, [occasion])
    mixed = (i_values + 1j * q_values) * np.exp(-2j * np.pi * theta / 2.0 ** 32)
    marks = np.zeros(beats, dtype=bool)
    marks[occasion["start_beat"]:occasion["start_beat"] + streams] = True
    repeats = model.REPEATS[occasion["format"]]
    spectra = []
    for s in range(streams):
        values = mixed[s::streams]
        stream_marks = marks[s::streams]
        for taps in model.STAGES[mode]:
            keep, stream_marks = model.pair_layout(stream_marks)
            history = values[keep]
            values = np.convolve(history, np.array(taps) / 32768)[1:len(history):2]
        first = int(np.flatnonzero(stream_marks)[0]) + occasion["cap_offset"]
        captured = sum(values[first + model.POINTS * r:first + model.POINTS * (r + 1)]
                       for r in range(repeats)) / repeats
        spectra.append(np.fft.fft(captured))
    return spectra


def snr(reference, result):
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(result - reference) ** 2))


def chain_report():
    print("CHAIN ERROR")
    mode = 0
    streams = model.STREAMS[mode]
    rate = model.STREAM_RATE[mode]
    words = [round(f * 1e6 / rate * 2 ** 32) & model.MASK32 for f in (-10, -7.3, -4.1, -1.25, 0.6, 3.9, 7.2, 10)]
    occasion = {"start_beat": 64, "format": 0, "cap_offset": 8, "start_bin": 1234, "nco_freq": words}
    beats = model.last_input_beat(mode, occasion) + 1
    random_i, random_q = model.stimulus(0x2545F491, 1, beats)

    sample = np.arange(beats) // streams
    stream = np.arange(beats) % streams
    offset = 100.3 * rate / model.DECIMATION[mode] / model.POINTS
    signed = np.array([w - (1 << 32) if w >> 31 else w for w in words], dtype=np.int64)
    tone_hz = signed[stream] * rate / 2 ** 32 + offset
    phase = 2 * np.pi * tone_hz * (sample - occasion["start_beat"] // streams) / rate
    tone_i = np.round(16384 * np.cos(phase)).astype(np.int64)
    tone_q = np.round(16384 * np.sin(phase)).astype(np.int64)

    bins = (occasion["start_bin"] + np.arange(model.BINS)) % model.POINTS
    results = {}
    for name, i_values, q_values in (("random", random_i, random_q), ("tone", tone_i, tone_q)):
        fixed = model.run_chain(mode, i_values, q_values, [occasion])["occasions"][0]
        reference = float_chain(mode, i_values.astype(float), q_values.astype(float), occasion)
        transform_snr = []
        chain_snr = []
        for s in range(streams):
            scale = 2.0 ** fixed["exponent"][s]
            spectrum = (fixed["spectra"][s][0] + 1j * fixed["spectra"][s][1]) * scale
            lanes_i, lanes_q = fixed["lanes"][s]
            n1, n2 = model.good_thomas(np.arange(model.POINTS))
            exact = np.fft.fft(lanes_i[n1, n2] + 1j * lanes_q[n1, n2])
            transform_snr.append(snr(exact[bins], spectrum[bins]))
            chain_snr.append(snr(reference[s][bins], spectrum[bins]))
        results[name] = (min(transform_snr), min(chain_snr))
        print("  %-6s input: transform vs exact DFT of the captured data %.1f dB, "
              "whole chain vs double-precision chain %.1f dB (worst stream), E %s" % (
                  name, min(transform_snr), min(chain_snr),
                  ",".join(str(e) for e in fixed["exponent"])))
    return results


# OCCUPANCY AND DRAIN


def occupancy_report():
    print("DECIMATION ENGINE OCCUPANCY")
    available = CLOCK / SAMPLE_RATE
    for mode in (0, 1):
        streams = model.STREAMS[mode]
        occasion = {"start_beat": 8 * streams, "format": 0, "cap_offset": 0, "start_bin": 0,
                    "nco_freq": [0] * 8}
        beats = model.last_input_beat(mode, occasion) + 1
        i_values, q_values = model.stimulus(7, 1, beats)
        jobs = model.run_chain(mode, i_values, q_values, [occasion])["jobs"]
        load = [0.0, 0.0]
        for stage, count in enumerate(jobs):
            load[ENGINE[mode][stage]] += count * WORDS[model.STAGE_NAMES[mode][stage]] / beats
        print("  mode %d: jobs per stage %s over %d samples; engine 0 %.3f cycles/sample (%.0f%%), "
              "engine 1 %.3f (%.0f%%) of %.3f" % (
                  mode, jobs, beats, load[0], 100 * load[0] / available, load[1],
                  100 * load[1] / available, available))


def stream_cycles(butterflies):
    total = 0
    for visits, _, _ in schedule.PLANS:
        reads, writes = schedule.visit_cycles(visits, butterflies, schedule.DEFAULT_LATENCY[butterflies], 0)
        total += max(writes) + 2
    return total


def drain_report():
    print("DRAIN BUDGET (cycles from the last input sample to the last beat)")
    for mode in (0, 1):
        streams = model.STREAMS[mode]
        for butterflies in (1, 2, 3):
            per_stream = stream_cycles(butterflies)
            total = FILTER_LATENCY + streams * per_stream + OUTPUT_LATENCY + model.BEATS_PER_STREAM
            line = "  mode %d NUM_BFLY %d: %d + %d x %d + %d + %d = %d (%.1f us)" % (
                mode, butterflies, FILTER_LATENCY, streams, per_stream, OUTPUT_LATENCY,
                model.BEATS_PER_STREAM, total, total / 1e3)
            if butterflies == 2:
                limit = FILTER_LATENCY + streams * BENCH_STREAM_LIMIT + OUTPUT_LATENCY + model.BEATS_PER_STREAM
                line += ", at the bench limit of %d a stream %.1f us" % (BENCH_STREAM_LIMIT, limit / 1e3)
            print(line)


def main():
    parser = argparse.ArgumentParser(description="Figures of merit of the reference model.")
    parser.add_argument("--nco-words", type=int, default=16)
    options = parser.parse_args()
    filter_report()
    nco_report(options.nco_words)
    chain_report()
    occupancy_report()
    drain_report()
    return 0


if __name__ == "__main__":
    sys.exit(main())
