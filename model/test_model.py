#!/usr/bin/env python3
import cmath
import filecmp
import math
import pathlib
import sys
import tempfile

import numpy as np

import channel
import gen_tables
import gen_vectors
import soa_model
import soa_tables

ROOT = pathlib.Path(__file__).resolve().parent.parent


def check_constants():
    tw_re, tw_im = gen_tables.twiddles()
    assert soa_tables.TW_RE == tw_re and soa_tables.TW_IM == tw_im, "twiddle table"
    assert soa_tables.CORDIC_ATAN == gen_tables.cordic_atan(), "cordic angle table"
    assert soa_tables.CORDIC_KINV == gen_tables.cordic_kinv(), "cordic gain"
    assert soa_tables.CORR_SHIFT == 6, "correlator shift"


def check_prototype():
    for taps in gen_tables.TAPS_RANGE:
        h = np.array(soa_tables.proto(taps), dtype=float) / (1 << soa_tables.H_FRAC)
        assert len(h) == 16 * taps, "prototype length"
        assert np.array_equal(h, h[::-1]), "prototype symmetry, TAPS %d" % taps
        error = np.max(np.abs(gen_tables.pr_residual(h, taps)))
        assert error < 2e-5, "reconstruction condition, TAPS %d: %.2e" % (taps, error)


def check_fft():
    rng = np.random.default_rng(11)
    for _ in range(50):
        x_re = [int(v) for v in rng.integers(-2000, 2000, 16)]
        x_im = [int(v) for v in rng.integers(-2000, 2000, 16)]
        x = np.array(x_re) + 1j * np.array(x_im)
        out_re, out_im = soa_model.fft16(x_re, x_im)
        assert np.max(np.abs(np.array(out_re) + 1j * np.array(out_im) - np.fft.fft(x) / 16)) < 4, "forward fft"
        out_re, out_im = soa_model.fft16(x_re, x_im, inverse=True)
        assert np.max(np.abs(np.array(out_re) + 1j * np.array(out_im) - np.fft.ifft(x) * 4)) < 8, "inverse fft"


def check_cordic_and_division():
    rng = np.random.default_rng(12)
    gain = gen_tables.cordic_gain()
    for _ in range(200):
        x = int(rng.integers(-2 ** 31, 2 ** 31))
        y = int(rng.integers(-2 ** 31, 2 ** 31))
        angle, magnitude = soa_model.cordic_vector(x, y)
        expected = math.atan2(y, x) * 65536 / (2 * math.pi)
        assert abs(soa_model.wrap(int(round(angle - expected)), 16)) <= 3, "vectoring angle"
        assert abs(magnitude / (gain * math.hypot(x, y)) - 1) < 1e-4, "vectoring magnitude"
        inverse = int(rng.integers(4096, 32768))
        turn = int(rng.integers(-32768, 32768))
        c_re, c_im = soa_model.cordic_rotate(inverse, turn)
        target = inverse * cmath.exp(2j * math.pi * turn / 65536)
        assert abs(complex(c_re, c_im) - target) < 5e-4 * inverse + 2, "rotation"
        num = int(rng.integers(0, 2 ** 52))
        den = int(rng.integers(1, 2 ** 24))
        assert soa_model.div_floor(num, den) == num // den, "division"
        value = int(rng.integers(0, 2 ** 32))
        assert soa_model.isqrt(value) == math.isqrt(value), "square root"


def decode_packet(beats):
    ref = []
    obs = []
    for beat in beats:
        for lane in range(4):
            for word, store in ((beat, ref), (beat >> 96, obs)):
                sample = (word >> (24 * lane)) & 0xFFFFFF
                store.append(complex(soa_model.wrap(sample & 0xFFF, 12), soa_model.wrap(sample >> 12, 12)))
    return np.array(ref), np.array(obs)


def error_db(reference, other):
    return 10 * math.log10(np.mean(np.abs(other - reference) ** 2) / np.mean(np.abs(reference) ** 2))


def check_chain():
    rng = np.random.default_rng(13)
    for taps in (3, 4, 6):
        beats = channel.make_capture(rng, 2.5, 4.0, 0.7)
        ref_re, ref_im, _, _ = soa_model.unpack_capture(beats)

        same = soa_model.pack_capture(ref_re, ref_im, ref_re, ref_im)
        result = soa_model.run_capture(same, taps, hold_entries=[1 << 13] * 16)
        reference, aligned = decode_packet(result["packet"])
        assert len(result["packet"]) == soa_model.n_beats(taps), "packet length"
        assert error_db(reference, aligned) < -45, "unit reconstruction, TAPS %d" % taps

        result = soa_model.run_capture(beats, taps)
        reference, aligned = decode_packet(result["packet"])
        expected = np.array(ref_re[4:4 + soa_model.n_pairs(taps)]) + 1j * np.array(ref_im[4:4 + soa_model.n_pairs(taps)])
        assert np.array_equal(reference, expected), "packet reference samples"
        assert abs(result["delay"] / 4096 - 2.5) < 0.0625, "delay, TAPS %d" % taps
        assert abs(20 * math.log10(result["gain"] / 16384) - 4.0) < 0.1, "gain, TAPS %d" % taps
        assert result["d_int"] == 3 or result["d_int"] == 2, "whole-sample shift"
        assert error_db(reference, aligned) < -30, "aligned observation, TAPS %d" % taps


def check_vectors():
    with tempfile.TemporaryDirectory() as folder:
        sys.argv = ["gen_vectors.py", "--out", folder]
        gen_vectors.main()
        committed = ROOT / "tests" / "cases" / "vectors"
        names = sorted(p.name for p in pathlib.Path(folder).iterdir())
        for name in names:
            assert filecmp.cmp(pathlib.Path(folder) / name, committed / name, shallow=False), "vector file " + name


def main():
    checks = [check_constants, check_prototype, check_fft, check_cordic_and_division, check_chain, check_vectors]
    failed = 0
    for check in checks:
        try:
            check()
            print("pass %s" % check.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (check.__name__, error))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
