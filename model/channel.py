import math

import numpy as np

import soa_model

PERIOD = 8192
BAND_EDGE = 0.4
REF_RMS = 200.0
SNR_DB = 40.0


def reference_source(rng):
    freq = np.fft.fftfreq(PERIOD)
    spectrum = (rng.standard_normal(PERIOD) + 1j * rng.standard_normal(PERIOD)) * (np.abs(freq) < BAND_EDGE)
    return spectrum, freq


def delayed(spectrum, freq, delay):
    return np.fft.ifft(spectrum * np.exp(-2j * np.pi * freq * delay))


def quantize(values):
    re = np.clip(np.round(values.real), -2048, 2047).astype(int)
    im = np.clip(np.round(values.imag), -2048, 2047).astype(int)
    return [int(v) for v in re], [int(v) for v in im]


def make_capture(rng, delay, gain_db, phase, snr_db=SNR_DB):
    spectrum, freq = reference_source(rng)
    clean = np.fft.ifft(spectrum)
    scale = REF_RMS * math.sqrt(2.0) / math.sqrt(np.mean(np.abs(clean) ** 2))
    start = PERIOD // 2
    ref = scale * clean[start:start + soa_model.SAMPLES]
    gain = 10.0 ** (gain_db / 20.0)
    obs = gain * np.exp(1j * phase) * scale * delayed(spectrum, freq, delay)[start:start + soa_model.SAMPLES]
    noise = rng.standard_normal(soa_model.SAMPLES) + 1j * rng.standard_normal(soa_model.SAMPLES)
    if snr_db is not None:
        obs = obs + gain * REF_RMS * 10.0 ** (-snr_db / 20.0) * noise
    ref_re, ref_im = quantize(ref)
    obs_re, obs_im = quantize(obs)
    return soa_model.pack_capture(ref_re, ref_im, obs_re, obs_im)


def true_status(delay, gain_db):
    gain = 10.0 ** (gain_db / 20.0)
    return int(round(delay * 4096)), int(round(gain * 16384)), int(round(gain_db * 1000))
