#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import soa_model as model  # noqa: E402


def word32(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def sample24(re, im):
    return ((im & 0xFFF) << 12) | (re & 0xFFF)


def tone_stream(rng, amplitude):
    freqs = [rng.uniform(-0.45, 0.45) for _ in range(3)]
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(3)]
    re, im = [], []
    for n in range(model.SAMPLES):
        value = sum(complex(math.cos(2 * math.pi * f * n + p), math.sin(2 * math.pi * f * n + p))
                    for f, p in zip(freqs, phases)) * amplitude / 3
        value += complex(rng.gauss(0, 8), rng.gauss(0, 8))
        re.append(max(-2048, min(2047, int(round(value.real)))))
        im.append(max(-2048, min(2047, int(round(value.imag)))))
    return re, im


def noise_stream(rng):
    re = [rng.randint(-2048, 2047) for _ in range(model.SAMPLES)]
    im = [rng.randint(-2048, 2047) for _ in range(model.SAMPLES)]

    # full-scale stretches drive the fold and the transform into saturation
    for n in range(100, 164):
        re[n] = -2048
        im[n] = -2048
    for n in range(200, 264):
        re[n] = 2047
        im[n] = -2048 if n % 2 else 2047
    return re, im


def extreme_blocks():
    low = [-32768] * 16
    high = [32767] * 16
    alternate = [-32768 if k % 2 else 32767 for k in range(16)]
    return [(low, low), (high, low), (alternate, high), (low, alternate)]


def window_words(s_re, s_im, m, taps):
    length = model.window_length(taps)
    base = model.HOP * m - (length - model.HOP)
    words = []
    for w in range(length // 4):
        value = 0
        for lane in range(4):
            n = base + 4 * w + lane
            if 0 <= n < model.SAMPLES:
                value |= sample24(s_re[n], s_im[n]) << (24 * lane)
        words.append(value)
    return words


def subband_beats(x_re, x_im):
    return [(word32(x_re[2 * i + 1], x_im[2 * i + 1]) << 32) | word32(x_re[2 * i], x_im[2 * i]) for i in range(8)]


def write_hex(path, values, digits):
    path.write_text("".join("%0*x\n" % (digits, v) for v in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    taps = args.taps
    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # analysis: reference and observation windows interleaved, as the lane sends them
    tone = tone_stream(rng, 1800)
    noise = noise_stream(rng)
    ana_in = []
    ana_exp = []
    tone_sub = []
    for m in range(model.BLOCKS):
        for stream in (tone, noise):
            ana_in += window_words(stream[0], stream[1], m, taps)
            x_re, x_im = model.analysis_window(stream[0], stream[1], m, taps)
            ana_exp += subband_beats(x_re, x_im)
            if stream is tone:
                tone_sub.append((x_re, x_im))

    # synthesis: the tone's subbands, then full-scale random subbands
    random_sub = [([rng.randint(-32768, 32767) for _ in range(16)], [rng.randint(-32768, 32767) for _ in range(16)])
                  for _ in range(model.BLOCKS)]
    random_sub[10:14] = extreme_blocks()
    syn_in = []
    syn_exp = []
    for capture in (tone_sub, random_sub):
        for x_re, x_im in capture:
            syn_in += subband_beats(x_re, x_im)
        stored_re, stored_im = model.synthesis(capture, taps)
        for word in range(model.n_complete(taps) // 8):
            value = 0
            for lane in range(8):
                n = 8 * word + lane
                value |= word32(stored_re[n], stored_im[n]) << (32 * lane)
            syn_exp.append(value)

    write_hex(out / "ana_in.hex", ana_in, 24)
    write_hex(out / "ana_exp.hex", ana_exp, 16)
    write_hex(out / "syn_in.hex", syn_in, 16)
    write_hex(out / "syn_exp.hex", syn_exp, 64)


if __name__ == "__main__":
    main()
