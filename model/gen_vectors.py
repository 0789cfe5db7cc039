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

# full-scale captures: a chirp held with corrections that line its subbands up, and a constant
CHIRP_PORT = 6
CHIRP_WINDOW = 8
CHIRP_TURN = 1.25 * math.pi
# the chirp again, turned so that the Q sums of stage 2 of the inverse transform saturate low in 30
# blocks while stage 3 and the output stay in range, held on another port
BRIGHT_PORT = 2
BRIGHT_TURN = 0.8125 * math.pi
# delay, gain in dB, carrier phase of the captures with a strong tone in subband 7
TONE_CHANNELS = [
    (-1.5, 2.0, 0.7), (2.5, -3.0, 0.7), (0.75, 1.0, 0.7), (-3.25, 4.0, 0.7),
    (3.5, -1.0, -2.0), (-0.25, 0.5, 2.5), (1.25, -4.0, -0.4), (-2.75, 3.0, 1.9),
]
TONE_AMPLITUDE = 1500.0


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


def chirp_capture():
    re_part, im_part = [], []
    for n in range(soa_model.SAMPLES):
        angle = math.pi * (n % soa_model.PATHS) ** 2 / soa_model.PATHS
        re_part.append(2047 if math.cos(angle) >= 0 else -2048)
        im_part.append(2047 if math.sin(angle) >= 0 else -2048)
    return soa_model.pack_capture(re_part, im_part, re_part, im_part)


def chirp_entries(beats, taps, offset=CHIRP_TURN):
    # every subband of one window is turned to the same phase at the largest gain, so the
    # inverse transform adds them up and saturates in its last two stages
    ref_re, ref_im, _, _ = soa_model.unpack_capture(beats)
    x_re, x_im = soa_model.analysis_window(ref_re, ref_im, CHIRP_WINDOW, taps)
    entries = []
    for k in range(soa_model.PATHS):
        turn = cmath.exp(-1j * (cmath.phase(complex(x_re[k], x_im[k])) + offset))
        c_re = max(-32768, min(32767, int(round(32767 * turn.real))))
        c_im = max(-32768, min(32767, int(round(32767 * turn.imag))))
        entries.append(((c_im & 0xFFFF) << 16) | (c_re & 0xFFFF))
    return entries


def constant_capture():
    value = [-2048] * soa_model.SAMPLES
    return soa_model.pack_capture(value, value, value, value)


def tone_capture(rng, delay, gain_db, phase):
    spectrum, freq = channel.reference_source(rng)
    clean = np.fft.ifft(spectrum)
    scale = channel.REF_RMS * math.sqrt(2.0) / math.sqrt(np.mean(np.abs(clean) ** 2))
    start = channel.PERIOD // 2
    n = np.arange(soa_model.SAMPLES)
    tone = 7.0 / soa_model.PATHS
    ref = scale * clean[start:start + soa_model.SAMPLES] + TONE_AMPLITUDE * np.exp(2j * np.pi * tone * n)
    gain = 10.0 ** (gain_db / 20.0)
    obs = gain * np.exp(1j * phase) * (scale * channel.delayed(spectrum, freq, delay)[start:start + soa_model.SAMPLES]
                                       + TONE_AMPLITUDE * np.exp(2j * np.pi * tone * (n - delay)))
    ref_re, ref_im = channel.quantize(ref)
    obs_re, obs_im = channel.quantize(obs)
    return soa_model.pack_capture(ref_re, ref_im, obs_re, obs_im)


def stress_set(taps):
    rng = np.random.default_rng(SEED + 1)
    chirp = chirp_capture()
    entries = chirp_entries(chirp, taps)
    captures = [(chirp, CHIRP_PORT, entries), (constant_capture(), 0, None)]
    for index, (delay, gain_db, phase) in enumerate(TONE_CHANNELS):
        captures.append((tone_capture(rng, delay, gain_db, phase), index % PORTS, None))
    bright = chirp_entries(chirp, taps, BRIGHT_TURN)
    captures.append((chirp, BRIGHT_PORT, bright))
    return captures, entries + bright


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

    stress, chirp_held = stress_set(taps)
    stress_data, stress_tid, stress_packets, stress_status = [], [], [], []
    for beats, port, applied in stress:
        result = soa_model.run_capture(beats, taps, hold_entries=applied)
        stress_data += beats
        stress_tid.append(port)
        stress_packets += result["packet"]
        stress_status.append(result["status"])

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
        "stress_cap.hex": hex_lines(stress_data, 48),
        "stress_tid.hex": hex_lines(stress_tid, 1),
        "stress_entries.hex": hex_lines(chirp_held, 16),
        "exp_stress_packet.hex": hex_lines(stress_packets, 48),
        "exp_stress_status.hex": hex_lines(stress_status, 8),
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
        "Eleven stress captures follow in stress_cap.hex. Capture 0 is a chirp of period 16 at full scale on",
        "port %d, aligned with the first 16 entries of stress_entries.hex, which the bench holds for that port," % CHIRP_PORT,
        "so the inverse transform and the synthesis saturate. Capture 1 is constant at -2048, so the synthesized",
        "observation saturates with the engine's own corrections. Captures 2 to 9 add a tone of amplitude %d" % TONE_AMPLITUDE,
        "at the centre of subband 7 to the noise, which makes subband 7 the largest of the correlator sums.",
        "Capture 10 is the chirp again on port %d, held with the second 16 entries of stress_entries.hex," % BRIGHT_PORT,
        "which turn its subbands so that the Q sums of stage 2 of the inverse transform saturate low in 30",
        "blocks while stage 3 and the output stay in range. Its synthesized Q samples also saturate low in",
        "word lanes 0, 3, 4 and 5 of the SB bank.",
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
    readme.append("")
    readme.append("stress   port  delay  gain_dB  phase")
    for index, (delay, gain_db, phase) in enumerate(TONE_CHANNELS):
        readme.append("%7d  %4d  %5.2f  %7.1f  %5.2f" % (index + 2, index % PORTS, delay, gain_db, phase))
    (out / "README").write_text("\n".join(readme) + "\n")


if __name__ == "__main__":
    main()
