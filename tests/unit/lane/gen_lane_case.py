#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import soa_model  # noqa: E402


def write_hex(path, values, digits):
    path.write_text("".join("%0*x\n" % (digits, v & ((1 << (4 * digits)) - 1)) for v in values))


def read_hex(path, first=0, count=None):
    values = [int(v, 16) for v in path.read_text().split()]
    return values[first:] if count is None else values[first:first + count]


def bank_words(beats):
    ref = [b & ((1 << 96) - 1) for b in beats]
    obs = [(b >> 96) & ((1 << 96) - 1) for b in beats]
    return ref + obs


def sb_word(re, im):
    word = 0
    for lane in range(8):
        word |= (((im[lane] & 0xFFFF) << 16) | (re[lane] & 0xFFFF)) << (32 * lane)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--delay", type=float, default=1.25)
    parser.add_argument("--gain-db", type=float, default=3.0)
    parser.add_argument("--phase", type=float, default=0.7)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--vectors", help="folder of the model vectors, cases taken from it")
    parser.add_argument("--index", type=int, default=0, help="capture index in the vectors")
    parser.add_argument("--hold", action="store_true", help="the hold capture of the vectors")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    vectors = pathlib.Path(args.vectors) if args.vectors else None
    hold = None
    if vectors and args.hold:
        beats = read_hex(vectors / "hold_cap.hex")
        hold = read_hex(vectors / "hold_entries.hex")
    elif vectors:
        beats = read_hex(vectors / "cap_data.hex", 128 * args.index, 128)
    else:
        rng = np.random.default_rng(args.seed)
        beats = channel.make_capture(rng, args.delay, args.gain_db, args.phase)

    result = soa_model.run_capture(beats, taps=args.taps, hold_entries=hold)
    entries = hold if hold else result["entries"]

    # obs subbands as the lane stores them
    ref_re, ref_im, obs_re, obs_im = soa_model.unpack_capture(beats)
    obs_sub = soa_model.analysis(obs_re, obs_im, args.taps)
    sb_obs = []
    for m in range(soa_model.BLOCKS):
        re, im = obs_sub[m]
        sb_obs.append(sb_word(re[0:8], im[0:8]))
        sb_obs.append(sb_word(re[8:16], im[8:16]))
    words = soa_model.n_complete(args.taps) // 8
    sb_syn = [sb_word(result["stored_re"][8 * w:8 * w + 8], result["stored_im"][8 * w:8 * w + 8])
              for w in range(words)]
    sums = [((ci & 0xFFFFFFFF) << 64) | ((cq & 0xFFFFFFFF) << 32) | (p & 0xFFFFFFFF)
            for ci, cq, p in zip(result["cross_i"], result["cross_q"], result["power"])]

    # the vector files are what the lane is held to, the model only has to agree with them
    packet = result["packet"]
    if vectors:
        beats_out = len(packet)
        if args.hold:
            packet = read_hex(vectors / "exp_hold_packet.hex")
        else:
            packet = read_hex(vectors / "exp_packet.hex", beats_out * args.index, beats_out)
            entries = read_hex(vectors / "exp_entries.hex", 16 * args.index, 16)
            model_sums = sums
            sums = read_hex(vectors / "exp_sums.hex", 16 * args.index, 16)
            if entries != result["entries"] or sums != model_sums:
                sys.exit("model and vectors disagree on capture %d" % args.index)
        if packet != result["packet"]:
            sys.exit("model and vectors disagree on the packet of %s" % out.name)

    write_hex(out / "bank.hex", bank_words(beats), 24)
    write_hex(out / "corr.hex", entries, 16)
    write_hex(out / "sums.hex", sums, 24)
    write_hex(out / "packet.hex", packet, 48)
    write_hex(out / "sb_obs.hex", sb_obs, 64)
    write_hex(out / "sb_syn.hex", sb_syn, 64)
    print("case %s: d_int %d delay %d gain %d beats %d" % (out.name, result["d_int"], result["delay"],
                                                          result["gain"], len(result["packet"])))


if __name__ == "__main__":
    main()
