#!/usr/bin/env python3
import argparse
import re
import cmath
import math
import pathlib

import numpy as np

import channel
import soa_model

SEED = 1125
PORTS = 8

# delay, gain in dB, carrier phase (None: drawn from the seed)
CHANNELS = [
    (-4.0, -6.0, None), (4.0, 6.0, math.pi / 2), (-0.5, 4.5, None), (0.5, -4.5, None),
    (-3.5, 3.0, None), (3.5, -3.0, None), (-3.0, 6.0, None), (3.0, -6.0, None),
    (-2.0, 1.5, None), (2.0, -1.5, None), (-1.5, 5.2, None), (1.5, -5.2, None),
    (-1.0, -2.2, None), (1.0, 2.2, None), (-2.5, 0.0, None), (0.0, 3.8, None),
]
HOLD_CHANNEL = (2.5, -2.0, 1.0)
HOLD_PORT = 5
HOLD_D_INT = 2


def hold_entries():
    entries = []
    for k in range(soa_model.PATHS):
        value = 0.9 * cmath.exp(1j * (0.4 + 0.2 * soa_model.signed_freq(k)))
        c_re = int(round(value.real * (1 << 13)))
        c_im = int(round(value.imag * (1 << 13)))
        entries.append(((HOLD_D_INT & 0xF) << 32) | ((c_im & 0xFFFF) << 16) | (c_re & 0xFFFF))
    return entries


def channel_set():
    rng = np.random.default_rng(SEED)
    captures = []
    for index, (delay, gain_db, phase) in enumerate(CHANNELS):
        if phase is None:
            phase = float(rng.uniform(-math.pi, math.pi))
        beats = channel.make_capture(rng, delay, gain_db, phase)
        captures.append({"port": index % PORTS, "delay": delay, "gain_db": gain_db, "phase": phase,
                         "beats": beats})
    delay, gain_db, phase = HOLD_CHANNEL
    hold = {"port": HOLD_PORT, "delay": delay, "gain_db": gain_db, "phase": phase,
            "beats": channel.make_capture(rng, delay, gain_db, phase)}
    return captures, hold


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, v & ((1 << (4 * digits)) - 1)) for v in values)


def sb_words(ref_sub, obs_sub):
    words = [0] * 256
    for stream, sub in enumerate((ref_sub, obs_sub)):
        for m, (x_re, x_im) in enumerate(sub):
            for k in range(soa_model.PATHS):
                address = 128 * stream + 2 * m + (k >> 3)
                sample = ((x_im[k] & 0xFFFF) << 16) | (x_re[k] & 0xFFFF)
                words[address] |= sample << (32 * (k & 7))
    return words


def syn_words(stored_re, stored_im):
    words = []
    for w in range(len(stored_re) // 8):
        word = 0
        for lane in range(8):
            n = 8 * w + lane
            word |= (((stored_im[n] & 0xFFFF) << 16) | (stored_re[n] & 0xFFFF)) << (32 * lane)
        words.append(word)
    return words


def configured_taps():
    text = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "soa_config_pkg.sv").read_text()
    return int(re.search(r"localparam int TAPS = (\d+);", text).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=configured_taps())
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent
                                             / "tests" / "cases" / "vectors"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    taps = args.taps

    captures, hold = channel_set()
    cap_data, cap_tid, packets, status, true_channel, true_mdb, entries, sums = [], [], [], [], [], [], [], []
    for capture in captures:
        result = soa_model.run_capture(capture["beats"], taps)
        true_delay, true_gain, gain_mdb = channel.true_status(capture["delay"], capture["gain_db"])
        cap_data += capture["beats"]
        cap_tid.append(capture["port"])
        packets += result["packet"]
        status.append(result["status"])
        true_channel.append(((true_delay & 0xFFFF) << 16) | (true_gain & 0xFFFF))
        true_mdb.append(gain_mdb)
        entries += result["entries"]
        for k in range(soa_model.PATHS):
            sums.append(((result["cross_i"][k] & 0xFFFFFFFF) << 64) | ((result["cross_q"][k] & 0xFFFFFFFF) << 32)
                        | (result["power"][k] & 0xFFFFFFFF))

    first = captures[0]["beats"]
    ref_re, ref_im, obs_re, obs_im = soa_model.unpack_capture(first)
    first_result = soa_model.run_capture(first, taps)
    sb = sb_words(soa_model.analysis(ref_re, ref_im, taps), soa_model.analysis(obs_re, obs_im, taps))
    syn = syn_words(first_result["stored_re"], first_result["stored_im"])

    held = soa_model.run_capture(hold["beats"], taps, hold_entries=hold_entries())

    files = {
        "cap_data.hex": hex_lines(cap_data, 48),
        "cap_tid.hex": hex_lines(cap_tid, 1),
        "exp_packet.hex": hex_lines(packets, 48),
        "exp_status.hex": hex_lines(status, 8),
        "true_channel.hex": hex_lines(true_channel, 8),
        "true_gain_mdb.hex": hex_lines(true_mdb, 8),
        "meta.hex": hex_lines([len(captures), taps, soa_model.n_beats(taps)], 8),
        "hold_entries.hex": hex_lines(hold_entries(), 16),
        "hold_cap.hex": hex_lines(hold["beats"], 48),
        "hold_tid.hex": hex_lines([hold["port"]], 1),
        "exp_hold_packet.hex": hex_lines(held["packet"], 48),
        "exp_hold_status.hex": hex_lines([held["status"]], 8),
        "exp_entries.hex": hex_lines(entries, 16),
        "exp_sums.hex": hex_lines(sums, 24),
        "exp_sb_cap0.hex": hex_lines(sb, 64),
        "exp_syn_cap0.hex": hex_lines(syn, 64),
    }
    for name, text in files.items():
        (out / name).write_text(text)

    readme = [
        "These files are generated by model/gen_vectors.py (python3 model/gen_vectors.py); do not edit.",
        "",
        "Sixteen captures, two per port (ports 0 to 7 in turn), TAPS %d, seed %d." % (taps, SEED),
        "Reference: complex noise in 80% of the sample rate, 200 rms per component, 12-bit.",
        "Observation: gain and carrier phase applied to the reference delayed by FFT interpolation, plus white",
        "noise 40 dB below the signal.",
        "",
        "Beyond the bench files, the model's intermediate results are given for debugging:",
        "exp_entries.hex   TBL entries of every capture (16 per capture, subband order)",
        "exp_sums.hex      correlator sums of every capture {cross_i, cross_q, power} (16 per capture)",
        "exp_sb_cap0.hex   SB bank words 0 to 255 after analysis of capture 0",
        "exp_syn_cap0.hex  synthesized observation words of capture 0 (SB reference half, before output)",
        "",
        "capture  port  delay  gain_dB  phase",
    ]
    for index, capture in enumerate(captures):
        readme.append("%7d  %4d  %5.1f  %7.1f  %5.2f" % (index, capture["port"], capture["delay"],
                                                       capture["gain_db"], capture["phase"]))
    readme.append("hold     %4d  %5.1f  %7.1f  %5.2f" % (hold["port"], hold["delay"], hold["gain_db"], hold["phase"]))
    (out / "README").write_text("\n".join(readme) + "\n")


if __name__ == "__main__":
    main()
