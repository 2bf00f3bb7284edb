import math
import sys
import traceback

import numpy as np

import prach_model as model

DFT_ERROR_LIMIT = 32  # output LSB, before the 2^E scaling
DFT_SNR_LIMIT = 60.0  # dB, full-scale random input
IMPULSE_LIMIT = 2  # LSB
CORDIC_LIMIT = 2  # LSB


def groups_from_sequence(x):
    n = np.arange(model.POINTS)
    re = np.zeros((3, model.GROUP_POINTS), dtype=np.int64)
    im = np.zeros((3, model.GROUP_POINTS), dtype=np.int64)
    n1, n2 = model.good_thomas(n)
    re[n1, n2] = np.real(x)
    im[n1, n2] = np.imag(x)
    return re, im


def fixed_dft(x):
    re, im = groups_from_sequence(x)
    shift_class = max(model.array_class(re), model.array_class(im))
    re, im, exponent, _, clips = model.transform_arrays(re, im, shift_class)
    spectrum_re, spectrum_im = model.bins_from_groups(re, im)
    return (spectrum_re + 1j * spectrum_im) * 2.0 ** exponent, exponent, clips


def cascade_response(mode):
    response = np.array([1.0])
    for stage, taps in enumerate(model.STAGES[mode]):
        spread = np.zeros((len(taps) - 1) * (1 << stage) + 1)
        spread[::1 << stage] = np.array(taps) / 32768
        response = np.convolve(response, spread)
    return response


# TESTS


def test_good_thomas_bijection():
    seen = set()
    for n in range(model.POINTS):
        n1, n2 = model.good_thomas(n)
        assert 0 <= n1 < 3 and 0 <= n2 < model.GROUP_POINTS
        assert (512 * n1 + 3 * n2) % model.POINTS == n
        seen.add((n1, n2))
    assert len(seen) == model.POINTS


def test_output_map_covers_spectrum():
    rows = {model.bitrev9(k % 512) + 512 * (k % 3) for k in range(model.POINTS)}
    assert len(rows) == model.POINTS


def test_dft_against_fft():
    rng = np.random.default_rng(11)
    n = np.arange(model.POINTS)
    worst = 0.0
    for trial in range(40):
        if trial % 2:
            amplitude = rng.uniform(1000, 30000)
            x = np.round(amplitude * np.exp(2j * np.pi * rng.uniform(0, model.POINTS) * n / model.POINTS))
        else:
            x = rng.integers(-32768, 32768, model.POINTS) + 1j * rng.integers(-32768, 32768, model.POINTS)
        result, exponent, _ = fixed_dft(x)
        exact = np.fft.fft(x)
        worst = max(worst, np.max(np.abs(result - exact)) / 2.0 ** exponent)
        if trial % 2 == 0:
            snr = 10 * np.log10(np.sum(np.abs(exact) ** 2) / np.sum(np.abs(result - exact) ** 2))
            assert snr >= DFT_SNR_LIMIT, "SNR %.1f dB" % snr
    assert worst <= DFT_ERROR_LIMIT, "worst bin error %.1f LSB" % worst


def test_transform_api_matches_arrays():
    rng = np.random.default_rng(3)
    re = rng.integers(-8192, 8192, (3, model.GROUP_POINTS))
    im = rng.integers(-8192, 8192, (3, model.GROUP_POINTS))
    groups = [[(int(re[g, i]), int(im[g, i])) for i in range(512)] for g in range(3)]
    out, exponent = model.transform(groups, 0)
    out_re, out_im, expect, _, _ = model.transform_arrays(re, im, 0)
    assert exponent == expect
    assert all(out[g][i] == (out_re[g, i], out_im[g, i]) for g in range(3) for i in range(512))


def test_exponent_rule_never_saturates():
    rng = np.random.default_rng(7)
    n = np.arange(model.POINTS)
    patterns = [np.full(model.POINTS, 32767 + 32767j), np.full(model.POINTS, -32768 - 32768j),
                np.where(n % 2, 32767, -32768) * (1 + 1j), np.where(n == 0, -32768 - 32768j, 0)]
    for k in (1, 256, 512, 767, 768, 1535):
        patterns.append(np.round(32767 * np.exp(2j * np.pi * k * n / model.POINTS)))
    for _ in range(200):
        patterns.append(rng.integers(-32768, 32768, model.POINTS)
                        + 1j * rng.integers(-32768, 32768, model.POINTS))
        patterns.append(rng.choice([-32768, 32767], model.POINTS)
                        + 1j * rng.choice([-32768, 32767], model.POINTS))
    for x in patterns:
        _, exponent, clips = fixed_dft(x)
        assert clips == 0, "saturation at exponent %d" % exponent


def test_decimator_impulse_response():
    for mode in (0, 1):
        decimation = model.DECIMATION[mode]
        response = cascade_response(mode)
        worst = 0
        for phase in range(decimation):
            count = 40 * decimation
            origin = 3 * decimation + 5
            i_values = np.zeros(count, dtype=np.int64)
            q_values = np.zeros(count, dtype=np.int64)
            i_values[origin + phase] = 32767
            q_values[origin + phase] = -32768
            marks = np.zeros(count, dtype=bool)
            marks[origin] = True
            out_i, out_q, out_marks, _ = model.decimate(mode, i_values, q_values, marks)
            start = int(np.flatnonzero(out_marks)[0])
            for d in range(len(out_i) - start):
                index = decimation * d + decimation - 1 - phase
                tap = response[index] if 0 <= index < len(response) else 0
                worst = max(worst, abs(out_i[start + d] - 32767 * tap),
                            abs(out_q[start + d] + 32768 * tap))
        assert worst <= IMPULSE_LIMIT, "mode %d: %.2f LSB" % (mode, worst)


def test_decimator_streaming_matches_block():
    rng = np.random.default_rng(5)
    for mode in (0, 1):
        count = 2500
        i_values = rng.integers(-32768, 32768, count)
        q_values = rng.integers(-32768, 32768, count)
        marks = np.zeros(count, dtype=bool)
        marks[[333, 1406]] = True
        decimator = model.Decimator(mode)
        streamed = []
        for j in range(count):
            streamed += decimator.push(0, model.pack(int(i_values[j]), int(q_values[j])), bool(marks[j]))
        out_i, out_q, out_marks, jobs = model.decimate(mode, i_values, q_values, marks)
        assert len(streamed) == len(out_i)
        assert jobs == decimator.jobs
        for (_, sample, first), a, b, mark in zip(streamed, out_i, out_q, out_marks):
            assert model.unpack(sample) == (a, b) and first == mark


def test_marked_output_timing():
    for mode in (0, 1):
        decimation = model.DECIMATION[mode]
        decimator = model.Decimator(mode)
        completed = []
        for n in range(-37, 4 * decimation):
            for _, _, first in decimator.push(0, 0, n == 0):
                completed.append((n, first))
        marked = [n for n, first in completed if first]
        assert marked == [decimation - 1]
        assert [n for n, _ in completed if n >= 0] == [decimation * d + decimation - 1 for d in range(4)]


def test_cordic_accuracy():
    theta = np.arange(0, 1 << 32, 1 << 12, dtype=np.int64)
    cosine, sine = model.cordic_sincos_array(theta)
    angle = (theta >> 12) * 2 * np.pi / 2 ** 20
    worst = max(np.max(np.abs(cosine - 32767 * np.cos(angle))), np.max(np.abs(sine - 32767 * np.sin(angle))))
    assert worst <= CORDIC_LIMIT, "worst error %.2f LSB" % worst
    assert max(np.max(np.abs(cosine)), np.max(np.abs(sine))) <= 32767


def test_cordic_register_range():
    # The RTL holds x and y in 21 bits and does not clip them.
    z = np.arange(1 << 18, dtype=np.int64)
    x = np.full(z.shape, model.CORDIC_X0, dtype=np.int64)
    y = np.zeros(z.shape, dtype=np.int64)
    for i in range(model.CORDIC_STEPS):
        direction = np.where(z >= 0, 1, -1)
        x, y = x - direction * (y >> i), y + direction * (x >> i)
        z = z - direction * model.ATAN[i]
        low = min(x.min(), y.min())
        high = max(x.max(), y.max())
        assert -(1 << 20) <= low and high < 1 << 20, "iteration %d: x and y in [%d, %d]" % (i, low, high)


def test_cordic_scalar_matches_array():
    rng = np.random.default_rng(9)
    theta = rng.integers(0, 1 << 32, 3000)
    cosine, sine = model.cordic_sincos_array(theta)
    for t, c, s in zip(theta, cosine, sine):
        assert model.cordic_sincos(int(t)) == (c, s)
    i_values = rng.integers(-32768, 32768, 3000)
    q_values = rng.integers(-32768, 32768, 3000)
    mixed_i, mixed_q, _ = model.mix_array(i_values, q_values, theta)
    for k in range(3000):
        sample = model.pack(int(i_values[k]), int(q_values[k]))
        assert model.mix(sample, int(theta[k])) == model.pack(int(mixed_i[k]), int(mixed_q[k]))


def test_twiddle_words():
    words = model.twiddle_words()
    assert len(words) == 128
    cosine, sine = model.twiddle_table(words)
    assert (cosine[0], sine[0]) == (32767, 0) and (cosine[128], sine[128]) == (0, 32767)
    assert words[0] & 0xFFFFFFFF == 0x00007FFF
    for e in range(256):
        assert abs(cosine[e] - 32767 * math.cos(2 * math.pi * e / 512)) <= 0.5
        assert abs(sine[e] - 32767 * math.sin(2 * math.pi * e / 512)) <= 0.5


def test_stimulus():
    i_values, q_values = model.stimulus(1, 0, 3)
    assert (int(q_values[0]) & 0xFFFF) << 16 | (int(i_values[0]) & 0xFFFF) == 270369
    i_shifted, q_shifted = model.stimulus(1, 2, 3)
    assert list(i_shifted) == list(i_values >> 2) and list(q_shifted) == list(q_values >> 2)


def test_beat_packing():
    re = np.arange(3 * 512).reshape(3, 512) - 700
    im = -re
    beats = model.output_beats(re, im, 13, 5, 1535)
    assert len(beats) == 420
    assert all(beat[0] == (13 << 3 | 5) for beat in beats)
    assert all(beat[1:3] == (0, 0xFF) for beat in beats[:-1]) and beats[-1][1:3] == (1, 0x0F)
    assert beats[-1][3] >> 32 == 0
    spectrum_re, spectrum_im = model.bins_from_groups(re, im)
    assert beats[0][3] & 0xFFFFFFFF == model.pack(int(spectrum_re[1535]), int(spectrum_im[1535]))
    assert beats[0][3] >> 32 == model.pack(int(spectrum_re[0]), int(spectrum_im[0]))
    assert len(model.beat_hex(beats[0])) == 21


def test_capture_repetition_sum():
    rng = np.random.default_rng(2)
    samples = rng.integers(-32768, 32768, 7000)
    for fmt, repeats in model.REPEATS.items():
        lanes_i, _, _ = model.capture(samples, samples, 10, fmt, 4)
        shift = repeats.bit_length() - 1
        for n in (0, 1, 777, 1535):
            n1, n2 = model.good_thomas(n)
            expect = sum(int(samples[14 + n + 1536 * r]) >> shift for r in range(repeats))
            assert lanes_i[n1, n2] == expect
            assert -32768 <= expect <= 32767


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  " + name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %s" % (name, error or type(error).__name__))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
