#!/usr/bin/env python3
import argparse
import functools
import math
import os
import pathlib

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")

import numpy as np  # noqa: E402

PATHS = 16
HOP = 8
TAPS_RANGE = (3, 4, 5, 6)

H_FRAC = 16
FOLD_SHIFT = 10
FFT_SHIFT = (1, 1, 1, 1)
IFFT_SHIFT = (1, 1, 0, 0)
TW_FRAC = 14
CORR_SHIFT = 6
CORR_FRAC = 13
SYN_SHIFT = 8
STORE_SHIFT = 4
OUT_SHIFT = 4
OUT_ROUND = 1 << (OUT_SHIFT - 1)

CORDIC_ITER = 16
CORDIC_KINV_FRAC = 15
ROT_GUARD = 4
WEIGHT_BITS = 12
NORM_BITS = 24
GAIN_FRAC = 14
RATIO_GAIN_FRAC = 2 * GAIN_FRAC
RATIO_INV_FRAC = 2 * CORR_FRAC
DELAY_FRAC = 12
DINT_MAX = 4
FIT_FMAX = 5
DIV_QBITS = 20
RATIO_QBITS = 32

GRID = 1024
DESIGN_BAND = 0.42
DESIGN_DELAYS = (0.5, 0.25)
TRIANGLE_WEIGHT = 0.02


def window_length(taps):
    return PATHS * taps


def triangle_target(freq):
    return 8.0 * np.clip(1.0 - PATHS * np.abs(freq), 0.0, None)


def pr_residual(h, taps):
    out = []
    for r in range(HOP):
        g = h[r::HOP]
        for t in range(taps):
            value = np.dot(g[:len(g) - 2 * t], g[2 * t:])
            out.append(value - (1.0 / PATHS if t == 0 else 0.0))
    return np.array(out)


def pr_jacobian(h, taps):
    length = len(h)
    rows = []
    for r in range(HOP):
        index = np.arange(r, length, HOP)
        for t in range(taps):
            row = np.zeros(length)
            for j in range(len(index) - 2 * t):
                a = index[j]
                b = index[j + 2 * t]
                row[a] += h[b]
                row[b] += h[a]
            rows.append(row)
    return np.array(rows)


def system_response(h, response, basis, delay):
    # bifrequency terms A_l(f) of the analysis, correction and synthesis chain
    step = GRID // PATHS
    freq = np.arange(GRID) / GRID
    freq = np.where(freq >= 0.5, freq - 1.0, freq)
    parts = []
    jacobians = []
    for alias in range(HOP):
        total = np.zeros(GRID, dtype=complex)
        deriv = np.zeros((GRID, len(h)), dtype=complex)
        for k in range(PATHS):
            coef = np.exp(-2j * np.pi * (k if k < 8 else k - PATHS) * delay / PATHS)
            near = np.roll(response, k * step)
            far = np.roll(response, (k + 2 * alias) * step)
            total += coef * near * np.conj(far)
            deriv += coef * (np.roll(basis, k * step, axis=0) * np.conj(far)[:, None]
                             + near[:, None] * np.conj(np.roll(basis, (k + 2 * alias) * step, axis=0)))
        total /= HOP
        deriv /= HOP
        source = freq - alias / HOP
        source = (source + 0.5) % 1.0 - 0.5
        mask = np.abs(source) < DESIGN_BAND
        if alias == 0:
            total = total - np.exp(-2j * np.pi * freq * delay)
        parts += [total.real[mask], total.imag[mask]]
        jacobians += [deriv.real[mask], deriv.imag[mask]]
    return parts, jacobians


def design_residual(params, fold, basis, target, pr_weight, taps):
    h = fold @ params
    response = basis @ h
    parts = [TRIANGLE_WEIGHT * (np.abs(response) ** 2 - target)]
    jacobians = [TRIANGLE_WEIGHT * 2.0 * (response.real[:, None] * basis.real + response.imag[:, None] * basis.imag)]
    for delay in DESIGN_DELAYS:
        p, j = system_response(h, response, basis, delay)
        parts += p
        jacobians += j
    parts.append(pr_weight * pr_residual(h, taps))
    jacobians.append(pr_weight * pr_jacobian(h, taps))
    return np.concatenate(parts), np.vstack(jacobians) @ fold


@functools.lru_cache(maxsize=None)
def design_prototype(taps):
    length = window_length(taps)
    half = length // 2
    n = np.arange(length) - (length - 1) / 2.0

    # initial sqrt-triangle, hann tapered
    grid = np.linspace(-0.5, 0.5, 8192, endpoint=False)
    amplitude = np.sqrt(triangle_target(grid))
    h = np.array([np.sum(amplitude * np.cos(2 * np.pi * grid * x)) / len(grid) for x in n])
    h *= 0.5 + 0.5 * np.cos(np.pi * n / (length / 2.0))
    h /= math.sqrt(2.0 * np.dot(h, h))

    freq = np.arange(GRID) / GRID
    freq = np.where(freq >= 0.5, freq - 1.0, freq)
    target = triangle_target(freq)
    basis = np.exp(-2j * np.pi * np.outer(freq, np.arange(length)))
    fold = np.zeros((length, half))
    fold[np.arange(half), np.arange(half)] = 1.0
    fold[length - 1 - np.arange(half), np.arange(half)] = 1.0

    params = h[:half].copy()
    for pr_weight in (3.0, 30.0, 300.0, 3000.0, 30000.0):
        damping = 1e-3
        for _ in range(60):
            residual, jac = design_residual(params, fold, basis, target, pr_weight, taps)
            cost = float(residual @ residual)
            normal = jac.T @ jac
            grad = jac.T @ residual
            improved = False
            while damping < 1e9:
                step = np.linalg.solve(normal + damping * np.diag(np.diag(normal) + 1e-12), -grad)
                trial_residual, _ = design_residual(params + step, fold, basis, target, pr_weight, taps)
                if float(trial_residual @ trial_residual) < cost * (1.0 - 1e-9):
                    params = params + step
                    damping = max(damping / 3.0, 1e-9)
                    improved = True
                    break
                damping *= 4.0
            if not improved:
                break
    return fold @ params


@functools.lru_cache(maxsize=None)
def proto_int(taps):
    h = design_prototype(taps)
    return tuple(int(v) for v in np.round(h * (1 << H_FRAC)))


def twiddles():
    tw_re = []
    tw_im = []
    for n in range(PATHS // 2):
        tw_re.append(int(round((1 << TW_FRAC) * math.cos(2 * math.pi * n / PATHS))))
        tw_im.append(int(round(-(1 << TW_FRAC) * math.sin(2 * math.pi * n / PATHS))))
    return tuple(tw_re), tuple(tw_im)


def cordic_atan():
    return tuple(int(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi))) for i in range(CORDIC_ITER))


def cordic_gain():
    k = 1.0
    for i in range(CORDIC_ITER):
        k *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return k


def cordic_kinv():
    return int(round((1 << CORDIC_KINV_FRAC) / cordic_gain()))


def sv_array(name, width, values, signed=True):
    kind = "logic signed" if signed else "logic"
    body = ",\n".join("    %s" % ", ".join(str(v) for v in values[i:i + 8]) for i in range(0, len(values), 8))
    return "  localparam %s [%d:0] %s [0:%d] = '{\n%s\n  };\n" % (kind, width - 1, name, len(values) - 1, body)


def sv_function(name, width, prefix, signed=True):
    kind = "logic signed" if signed else "logic"
    lines = ["  function automatic %s [%d:0] %s(input int taps, input int n);" % (kind, width - 1, name),
             "    case (taps)"]
    for taps in TAPS_RANGE:
        lines.append("      %d: return %s%d[n];" % (taps, prefix, taps))
    lines.append("      default: return %s4[n];" % prefix)
    lines.append("    endcase")
    lines.append("  endfunction")
    return "\n".join(lines) + "\n"


def render(command):
    tw_re, tw_im = twiddles()
    out = ["// generated by %s; do not edit" % command,
           "// every user reads only part of the package",
           "/* verilator lint_off UNUSEDPARAM */",
           "/* verilator lint_off UNUSEDSIGNAL */",
           "package soa_tables_pkg;", ""]

    out.append("  // shifts and fractions")
    constants = [
        ("PATHS", PATHS), ("HOP", HOP), ("H_FRAC", H_FRAC), ("FOLD_SHIFT", FOLD_SHIFT),
        ("FFT_SHIFT", FFT_SHIFT[0]),
        ("IFFT_SHIFT_S0", IFFT_SHIFT[0]), ("IFFT_SHIFT_S1", IFFT_SHIFT[1]),
        ("IFFT_SHIFT_S2", IFFT_SHIFT[2]), ("IFFT_SHIFT_S3", IFFT_SHIFT[3]),
        ("TW_FRAC", TW_FRAC), ("CORR_SHIFT", CORR_SHIFT), ("CORR_FRAC", CORR_FRAC),
        ("SYN_SHIFT", SYN_SHIFT), ("STORE_SHIFT", STORE_SHIFT), ("OUT_SHIFT", OUT_SHIFT),
        ("OUT_ROUND", OUT_ROUND), ("CORDIC_ITER", CORDIC_ITER), ("CORDIC_KINV_FRAC", CORDIC_KINV_FRAC),
        ("CORDIC_KINV", cordic_kinv()), ("ROT_GUARD", ROT_GUARD), ("WEIGHT_BITS", WEIGHT_BITS),
        ("NORM_BITS", NORM_BITS), ("GAIN_FRAC", GAIN_FRAC), ("RATIO_GAIN_FRAC", RATIO_GAIN_FRAC),
        ("RATIO_INV_FRAC", RATIO_INV_FRAC),
        ("DELAY_FRAC", DELAY_FRAC), ("DINT_MAX", DINT_MAX), ("FIT_FMAX", FIT_FMAX),
        ("DIV_QBITS", DIV_QBITS), ("RATIO_QBITS", RATIO_QBITS),
    ]
    for name, value in constants:
        out.append("  localparam int %s = %d;" % (name, value))
    out.append("")

    out.append("  // fft twiddles, forward, q1.14")
    out.append(sv_array("TW_RE", 16, tw_re).rstrip("\n"))
    out.append(sv_array("TW_IM", 16, tw_im).rstrip("\n"))
    out.append("")
    out.append("  // cordic angles, 2^16 = 2*pi")
    out.append(sv_array("CORDIC_ATAN", 16, cordic_atan(), signed=False).rstrip("\n"))
    out.append("")

    out.append("  // prototype filter, h = value / 2^H_FRAC")
    for taps in TAPS_RANGE:
        out.append(sv_array("PROTO_T%d" % taps, 16, proto_int(taps)).rstrip("\n"))
    out.append(sv_function("proto_coef", 16, "PROTO_T"))

    out.append("endpackage")
    out.append("/* verilator lint_on UNUSEDSIGNAL */")
    out.append("/* verilator lint_on UNUSEDPARAM */")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "rtl" / "soa_tables_pkg.sv"))
    args = parser.parse_args()
    pathlib.Path(args.out).write_text(render("model/gen_tables.py"))


if __name__ == "__main__":
    main()
