import soa_tables as tables

SAMPLES = 512
BLOCKS = 64
PATHS = tables.PATHS
HOP = tables.HOP


def window_length(taps):
    return PATHS * taps


def first_full(taps):
    return 2 * taps - 1


def n_complete(taps):
    return SAMPLES - PATHS * taps + HOP


def n_pairs(taps):
    return SAMPLES - PATHS * taps


def n_beats(taps):
    return n_pairs(taps) // 4


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def usat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_reverse4(k):
    return ((k & 1) << 3) | ((k & 2) << 1) | ((k & 4) >> 1) | ((k & 8) >> 3)


def signed_freq(k):
    return k if k < 8 else k - 16


# lane: fft

def fft16(x_re, x_im, inverse=False):
    tw_re = tables.TW_RE
    tw_im = tables.TW_IM
    shifts = tables.IFFT_SHIFTS if inverse else tables.FFT_SHIFTS
    re = list(x_re)
    im = list(x_im)
    for stage in range(4):
        span = 8 >> stage
        shift = shifts[stage]
        for start in range(0, 16, 2 * span):
            for j in range(span):
                a = start + j
                b = a + span
                top_re = sat((re[a] + re[b]) >> shift, 16)
                top_im = sat((im[a] + im[b]) >> shift, 16)
                diff_re = sat((re[a] - re[b]) >> shift, 16)
                diff_im = sat((im[a] - im[b]) >> shift, 16)
                w_re = tw_re[j << stage]
                w_im = -tw_im[j << stage] if inverse else tw_im[j << stage]
                re[a] = top_re
                im[a] = top_im
                re[b] = sat((diff_re * w_re - diff_im * w_im) >> tables.TW_FRAC, 16)
                im[b] = sat((diff_re * w_im + diff_im * w_re) >> tables.TW_FRAC, 16)
    out_re = [re[bit_reverse4(k)] for k in range(16)]
    out_im = [im[bit_reverse4(k)] for k in range(16)]
    return out_re, out_im


# lane: analysis

def analysis_window(s_re, s_im, m, taps):
    h = tables.proto(taps)
    length = window_length(taps)
    base = HOP * m - (length - HOP)
    v_re = []
    v_im = []
    for p in range(PATHS):
        acc_re = 0
        acc_im = 0
        for t in range(taps):
            n = base + p + PATHS * t
            if 0 <= n < SAMPLES:
                acc_re += h[p + PATHS * t] * s_re[n]
                acc_im += h[p + PATHS * t] * s_im[n]
        v_re.append(sat(acc_re >> tables.FOLD_SHIFT, 16))
        v_im.append(sat(acc_im >> tables.FOLD_SHIFT, 16))
    return fft16(v_re, v_im)


def analysis(s_re, s_im, taps):
    return [analysis_window(s_re, s_im, m, taps) for m in range(BLOCKS)]


# lane: correlator

def correlate(ref_sub, obs_sub, taps):
    cross_i = [0] * PATHS
    cross_q = [0] * PATHS
    power = [0] * PATHS
    for m in range(first_full(taps), BLOCKS):
        r_re, r_im = ref_sub[m]
        o_re, o_im = obs_sub[m]
        for k in range(PATHS):
            cross_i[k] = wrap(cross_i[k] + ((r_re[k] * o_re[k] + r_im[k] * o_im[k]) >> tables.CORR_SHIFT), 32)
            cross_q[k] = wrap(cross_q[k] + ((r_im[k] * o_re[k] - r_re[k] * o_im[k]) >> tables.CORR_SHIFT), 32)
        for stream, (x_re, x_im) in enumerate((ref_sub[m], obs_sub[m])):
            for i in range(PATHS // 2):
                a = 2 * i
                b = 2 * i + 1
                pair = x_re[a] * x_re[a] + x_im[a] * x_im[a] + x_re[b] * x_re[b] + x_im[b] * x_im[b]
                index = 8 * stream + i
                power[index] = (power[index] + (pair >> tables.CORR_SHIFT)) & 0xFFFFFFFF
    return cross_i, cross_q, power


# lane: corrector

def unpack_entry(entry):
    c_re = wrap(entry & 0xFFFF, 16)
    c_im = wrap((entry >> 16) & 0xFFFF, 16)
    d_int = min(max(wrap((entry >> 32) & 0xF, 4), -tables.DINT_MAX), tables.DINT_MAX)
    return c_re, c_im, d_int


def correct(obs_sub, entries):
    coef = [unpack_entry(e)[:2] for e in entries]
    out = []
    for o_re, o_im in obs_sub:
        y_re = []
        y_im = []
        for k in range(PATHS):
            c_re, c_im = coef[k]
            y_re.append(sat((o_re[k] * c_re - o_im[k] * c_im) >> tables.CORR_FRAC, 16))
            y_im.append(sat((o_re[k] * c_im + o_im[k] * c_re) >> tables.CORR_FRAC, 16))
        out.append((y_re, y_im))
    return out


# lane: synthesis and overlap-add

def synthesis(corr_sub, taps):
    h = tables.proto(taps)
    length = window_length(taps)
    acc_re = [0] * SAMPLES
    acc_im = [0] * SAMPLES
    stored_re = [0] * n_complete(taps)
    stored_im = [0] * n_complete(taps)
    for m in range(BLOCKS):
        y_re, y_im = fft16(corr_sub[m][0], corr_sub[m][1], inverse=True)
        base = HOP * m - (length - HOP)
        for i in range(length):
            n = base + i
            if 0 <= n < SAMPLES:
                acc_re[n] += (y_re[i % PATHS] * h[i]) >> tables.SYN_SHIFT
                acc_im[n] += (y_im[i % PATHS] * h[i]) >> tables.SYN_SHIFT
        if m >= first_full(taps):
            first = HOP * (m - first_full(taps))
            for n in range(first, first + HOP):
                stored_re[n] = sat(acc_re[n] >> tables.STORE_SHIFT, 16)
                stored_im[n] = sat(acc_im[n] >> tables.STORE_SHIFT, 16)
    return stored_re, stored_im


def output_sample(stored):
    return sat((stored + tables.OUT_ROUND) >> tables.OUT_SHIFT, 12)


# lane: packet

def pack_sample(re, im):
    return ((im & 0xFFF) << 12) | (re & 0xFFF)


def packet(ref_re, ref_im, stored_re, stored_im, d_int, taps):
    beats = []
    for j in range(n_beats(taps)):
        ref_word = 0
        obs_word = 0
        for lane in range(4):
            n = 4 + 4 * j + lane
            ref_word |= pack_sample(ref_re[n], ref_im[n]) << (24 * lane)
            obs_re = output_sample(stored_re[n + d_int])
            obs_im = output_sample(stored_im[n + d_int])
            obs_word |= pack_sample(obs_re, obs_im) << (24 * lane)
        beats.append((obs_word << 96) | ref_word)
    return beats


# regression: cordic

def cordic_vector(x, y):
    atan = tables.CORDIC_ATAN
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 32768
    for i in range(tables.CORDIC_ITER):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + atan[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - atan[i]
    return wrap(angle, 16), x


def cordic_rotate(magnitude, angle):
    atan = tables.CORDIC_ATAN
    x = (magnitude * tables.CORDIC_KINV) >> (tables.CORDIC_KINV_FRAC - tables.ROT_GUARD)
    y = 0
    z = wrap(angle, 16)
    if z >= 16384 or z < -16384:
        x = -x
        z = wrap(z + 32768, 16)
    for i in range(tables.CORDIC_ITER):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
    return sat(x >> tables.ROT_GUARD, 16), sat(y >> tables.ROT_GUARD, 16)


# regression: division

def div_floor(num, den):
    # unsigned restoring division, both operands >= 0, den > 0
    quotient = 0
    remainder = 0
    for i in range(max(num.bit_length(), 1) - 1, -1, -1):
        remainder = (remainder << 1) | ((num >> i) & 1)
        if remainder >= den:
            remainder -= den
            quotient |= 1 << i
    return quotient


def div_round(num, den):
    magnitude = min(div_floor(2 * abs(num) + den, 2 * den), (1 << tables.DIV_QBITS) - 1)
    return -magnitude if num < 0 else magnitude


# regression: phase unwrap

def unwrap(phase):
    unwrapped = [0] * PATHS
    unwrapped[0] = phase[0]
    for f in range(1, 8):
        unwrapped[f] = unwrapped[f - 1] + wrap(phase[f] - phase[f - 1], 16)
    previous = 0
    for f in range(-1, -9, -1):
        k = f + 16
        unwrapped[k] = unwrapped[previous] + wrap(phase[k] - phase[previous], 16)
        previous = k
    return unwrapped


# regression: weighted least squares

def weights(magnitude):
    shift = max(0, max(magnitude).bit_length() - tables.WEIGHT_BITS)
    return [m >> shift for m in magnitude]


def fit_line(weight, unwrapped):
    sum_w = 0
    sum_f = 0
    sum_ff = 0
    sum_u = 0
    sum_fu = 0
    for k in range(PATHS):
        f = signed_freq(k)
        if abs(f) > tables.FIT_FMAX:
            continue
        sum_w += weight[k]
        sum_f += weight[k] * f
        sum_ff += weight[k] * f * f
        sum_u += weight[k] * unwrapped[k]
        sum_fu += weight[k] * f * unwrapped[k]
    det = sum_w * sum_ff - sum_f * sum_f
    if det <= 0:
        return 0, 0
    slope = div_round(sum_w * sum_fu - sum_f * sum_u, det)
    intercept = div_round(sum_ff * sum_u - sum_f * sum_fu, det)
    return slope, intercept


# regression: gain

def isqrt(value):
    # restoring square root of a 32-bit radicand, one result bit per step
    root = 0
    remainder = 0
    for i in range(15, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * i)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root


def gain_terms(power):
    sum_ref = sum(power[:8])
    sum_obs = sum(power[8:])
    shift = max(0, max(sum_ref, sum_obs).bit_length() - tables.NORM_BITS)
    sum_ref >>= shift
    sum_obs >>= shift
    if sum_ref == 0 or sum_obs == 0:
        return 0, (1 << 15) - 1
    limit = (1 << tables.RATIO_QBITS) - 1
    ratio_gain = min(div_floor(sum_obs << tables.RATIO_GAIN_FRAC, sum_ref), limit)
    ratio_inv = min(div_floor(sum_ref << tables.RATIO_INV_FRAC, sum_obs), limit)
    gain = isqrt(ratio_gain)
    inverse = min(isqrt(ratio_inv), (1 << 15) - 1)
    return gain, inverse


# regression: whole engine

def regression(cross_i, cross_q, power):
    phase = []
    magnitude = []
    for k in range(PATHS):
        angle, mag = cordic_vector(cross_i[k], cross_q[k])
        phase.append(angle)
        magnitude.append(mag)

    unwrapped = unwrap(phase)
    slope, intercept = fit_line(weights(magnitude), unwrapped)
    delay = sat(slope, 16)
    d_int = min(max((delay + (1 << (tables.DELAY_FRAC - 1))) >> tables.DELAY_FRAC, -tables.DINT_MAX), tables.DINT_MAX)
    gain, inverse = gain_terms(power)

    residual = delay - (d_int << tables.DELAY_FRAC)
    entries = []
    for k in range(PATHS):
        angle = wrap(intercept + residual * signed_freq(k), 16)
        c_re, c_im = cordic_rotate(inverse, angle)
        entries.append(((d_int & 0xF) << 32) | ((c_im & 0xFFFF) << 16) | (c_re & 0xFFFF))

    detail = {"phase": phase, "magnitude": magnitude, "unwrapped": unwrapped, "slope": slope,
              "intercept": intercept, "d_int": d_int, "inverse": inverse}
    return delay, gain, entries, detail


def status_word(delay, gain):
    return ((delay & 0xFFFF) << 16) | (gain & 0xFFFF)


# capture format

def unpack_capture(beats):
    ref_re, ref_im, obs_re, obs_im = [], [], [], []
    for beat in beats:
        for lane in range(4):
            ref = (beat >> (24 * lane)) & 0xFFFFFF
            obs = (beat >> (96 + 24 * lane)) & 0xFFFFFF
            ref_re.append(wrap(ref & 0xFFF, 12))
            ref_im.append(wrap(ref >> 12, 12))
            obs_re.append(wrap(obs & 0xFFF, 12))
            obs_im.append(wrap(obs >> 12, 12))
    return ref_re, ref_im, obs_re, obs_im


def pack_capture(ref_re, ref_im, obs_re, obs_im):
    beats = []
    for w in range(SAMPLES // 4):
        ref_word = 0
        obs_word = 0
        for lane in range(4):
            n = 4 * w + lane
            ref_word |= pack_sample(ref_re[n], ref_im[n]) << (24 * lane)
            obs_word |= pack_sample(obs_re[n], obs_im[n]) << (24 * lane)
        beats.append((obs_word << 96) | ref_word)
    return beats


def run_capture(beats, taps=4, hold_entries=None):
    ref_re, ref_im, obs_re, obs_im = unpack_capture(beats)
    ref_sub = analysis(ref_re, ref_im, taps)
    obs_sub = analysis(obs_re, obs_im, taps)
    cross_i, cross_q, power = correlate(ref_sub, obs_sub, taps)
    delay, gain, entries, detail = regression(cross_i, cross_q, power)
    applied = list(hold_entries) if hold_entries is not None else entries
    d_int = unpack_entry(applied[0])[2]
    stored_re, stored_im = synthesis(correct(obs_sub, applied), taps)
    beats_out = packet(ref_re, ref_im, stored_re, stored_im, d_int, taps)
    return {"delay": delay, "gain": gain, "status": status_word(delay, gain), "entries": entries,
            "packet": beats_out, "cross_i": cross_i, "cross_q": cross_q, "power": power,
            "stored_re": stored_re, "stored_im": stored_im, "d_int": d_int, "detail": detail}
