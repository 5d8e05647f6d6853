# Read channel stimulus

import numpy as np

DEFAULT_TAPS = (6, 11, 8, 3, 1)
DEFAULT_SHIFT = 3
SAMPLE_MIN = -32
SAMPLE_MAX = 31
HISTORY = 4


def random_bits(rng, count):
    return rng.integers(0, 2, size=count, dtype=np.int32)


def noiseless(bits, taps, history=None):
    """Target output y_i = h0 a_i + h1 a_(i-1) + ... + h4 a_(i-4); history holds the four bits before bits[0]."""
    if history is None:
        history = np.zeros(HISTORY, dtype=np.int32)
    symbols = 2 * np.concatenate([history, bits]).astype(np.float64) - 1
    levels = np.zeros(len(bits))
    for delay, h in enumerate(taps):
        levels += h * symbols[HISTORY - delay:HISTORY - delay + len(bits)]
    return levels


def noise_sigma(taps, snr_db):
    """Noise deviation for SNR = 10 log10(sum of h squared over sigma squared)."""
    energy = float(np.sum(np.square(taps)))
    return np.sqrt(energy / 10 ** (snr_db / 10))


def quantise(values, low=SAMPLE_MIN, high=SAMPLE_MAX):
    return np.clip(np.rint(values), low, high).astype(np.int32)


def channel_samples(rng, bits, taps, sigma, history=None):
    """Returns (6-bit samples, unquantised samples)."""
    analog = noiseless(bits, taps, history) + sigma * rng.standard_normal(len(bits))
    return quantise(analog), analog


def llr_scale(sigma, shift):
    """Units per nat that match the channel cost (m * m) >> shift."""
    return 2 * sigma * sigma / (1 << shift)


def apriori_llr(rng, bits, reliability):
    """Consistent Gaussian LLRs in nats with mean +-reliability, positive for bit 1."""
    symbols = 2 * np.asarray(bits, dtype=np.float64) - 1
    return reliability * symbols + np.sqrt(2 * reliability) * rng.standard_normal(len(bits))


def apriori_values(rng, bits, reliability, scale):
    """Returns (6-bit a priori values, LLRs in nats)."""
    llr = apriori_llr(rng, bits, reliability)
    return quantise(llr * scale), llr


def sector(rng, taps, snr_db, shift, count, reliabilities=()):
    """Bits, samples and the a priori stream of each later pass for one sector."""
    sigma = noise_sigma(taps, snr_db)
    history = random_bits(rng, HISTORY)
    bits = random_bits(rng, count)
    samples, analog = channel_samples(rng, bits, taps, sigma, history)
    scale = llr_scale(sigma, shift)
    apriori = []
    apriori_nats = []
    for reliability in reliabilities:
        values, nats = apriori_values(rng, bits, reliability, scale)
        apriori.append(values)
        apriori_nats.append(nats)
    return {
        "bits": bits,
        "history": history,
        "samples": samples,
        "analog": analog,
        "sigma": sigma,
        "scale": scale,
        "apriori": apriori,
        "apriori_nats": apriori_nats,
    }
