#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

import channel
import gen_vectors
import soa_model

DELAY_TARGET_MSAMPLES = 62.5
GAIN_TARGET_MDB = 100.0
RECON_TARGET_DB = -45.0
SWEEP_SEED = 2024


def errors(result, delay, gain_db):
    delay_error = (result["delay"] / 4096.0 - delay) * 1000.0
    gain_error = (20.0 * math.log10(max(result["gain"], 1) / 16384.0) - gain_db) * 1000.0
    return delay_error, gain_error


def aligned_error_db(beats, result, taps):
    ref_re, ref_im, _, _ = soa_model.unpack_capture(beats)
    reference = []
    aligned = []
    for i in range(soa_model.n_pairs(taps)):
        n = 4 + i
        reference.append(complex(ref_re[n], ref_im[n]))
        aligned.append(complex(soa_model.output_sample(result["stored_re"][n + result["d_int"]]),
                               soa_model.output_sample(result["stored_im"][n + result["d_int"]])))
    reference = np.array(reference)
    error = np.array(aligned) - reference
    return 10.0 * math.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2))


def rail_samples(beats):
    values = [v for part in soa_model.unpack_capture(beats) for v in part]
    return sum(1 for v in values if v >= 2047 or v <= -2048)


def unit_reconstruction_db(beats, taps):
    ref_re, ref_im, _, _ = soa_model.unpack_capture(beats)
    same = soa_model.pack_capture(ref_re, ref_im, ref_re, ref_im)
    unit = [1 << 13] * soa_model.PATHS
    return aligned_error_db(same, soa_model.run_capture(same, taps, hold_entries=unit), taps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--sweep", type=int, default=400, help="extra random channels")
    args = parser.parse_args()
    taps = args.taps
    failures = []

    captures, _ = gen_vectors.channel_set()
    print("channel set: %d captures, TAPS %d" % (len(captures), taps))
    print("%4s %6s %7s %10s %10s %9s %9s" % ("cap", "delay", "gain", "d_err_ms", "g_err_mdb", "align_db", "clean_db"))
    worst_delay = 0.0
    worst_gain = 0.0
    worst_align = -200.0
    worst_clean = -200.0
    worst_unit = -200.0
    rails = 0
    clean_rng = np.random.default_rng(gen_vectors.SEED)
    for index, capture in enumerate(captures):
        result = soa_model.run_capture(capture["beats"], taps)
        delay_error, gain_error = errors(result, capture["delay"], capture["gain_db"])
        align = aligned_error_db(capture["beats"], result, taps)
        clean_beats = channel.make_capture(clean_rng, capture["delay"], capture["gain_db"], capture["phase"], snr_db=None)
        clean = aligned_error_db(clean_beats, soa_model.run_capture(clean_beats, taps), taps)
        unit = unit_reconstruction_db(capture["beats"], taps)
        rails += rail_samples(capture["beats"])
        worst_delay = max(worst_delay, abs(delay_error))
        worst_gain = max(worst_gain, abs(gain_error))
        worst_align = max(worst_align, align)
        worst_clean = max(worst_clean, clean)
        worst_unit = max(worst_unit, unit)
        print("%4d %6.1f %7.1f %10.1f %10.1f %9.1f %9.1f" % (index, capture["delay"], capture["gain_db"],
                                                            delay_error, gain_error, align, clean))

    print("delay_error_msamples %.1f (target %.1f)" % (worst_delay, DELAY_TARGET_MSAMPLES))
    print("gain_error_mdb %.1f (target %.1f)" % (worst_gain, GAIN_TARGET_MDB))
    print("aligned_error_db %.1f (40 dB SNR)" % worst_align)
    print("aligned_error_clean_db %.1f (no noise)" % worst_clean)
    print("unit_reconstruction_db %.1f (target %.1f)" % (worst_unit, RECON_TARGET_DB))
    print("samples_at_rails %d" % rails)
    if worst_delay > DELAY_TARGET_MSAMPLES:
        failures.append("delay")
    if worst_gain > GAIN_TARGET_MDB:
        failures.append("gain")
    if worst_unit > RECON_TARGET_DB:
        failures.append("reconstruction")

    if args.sweep:
        rng = np.random.default_rng(SWEEP_SEED)
        delay_errors = []
        gain_errors = []
        for _ in range(args.sweep):
            delay = float(rng.uniform(-4.0, 4.0))
            gain_db = float(rng.uniform(-6.0, 6.0))
            phase = float(rng.uniform(-math.pi, math.pi))
            result = soa_model.run_capture(channel.make_capture(rng, delay, gain_db, phase), taps)
            delay_error, gain_error = errors(result, delay, gain_db)
            delay_errors.append(delay_error)
            gain_errors.append(gain_error)
        delay_errors = np.array(delay_errors)
        gain_errors = np.array(gain_errors)
        print("sweep: %d random channels, seed %d" % (args.sweep, SWEEP_SEED))
        print("sweep_delay_error_msamples max %.1f rms %.1f mean %.1f" % (
            np.max(np.abs(delay_errors)), math.sqrt(np.mean(delay_errors ** 2)), np.mean(delay_errors)))
        print("sweep_gain_error_mdb max %.1f rms %.1f mean %.1f" % (
            np.max(np.abs(gain_errors)), math.sqrt(np.mean(gain_errors ** 2)), np.mean(gain_errors)))
        if np.max(np.abs(delay_errors)) > DELAY_TARGET_MSAMPLES:
            failures.append("sweep delay")
        if np.max(np.abs(gain_errors)) > GAIN_TARGET_MDB:
            failures.append("sweep gain")

    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
