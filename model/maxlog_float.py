# Floating-point max-log-MAP detector

import numpy as np

from detector import (BACKWARD_BRANCHES, BACKWARD_SOURCES, BRANCH_BIT, BRANCH_FROM, BRANCH_TO, FORWARD_BRANCHES,
                      FORWARD_SOURCES, STATES, WINDOW, level_table)


def branch_metrics(samples, apriori, taps, sigma):
    """Log-likelihood scores in nats: -(y - x)^2 / (2 sigma^2) less the a priori cost of the bit."""
    samples = np.asarray(samples, dtype=np.float64)
    apriori = np.asarray(apriori, dtype=np.float64)[..., None]
    levels = level_table(taps).astype(np.float64)
    channel = np.square(samples[..., None] - levels) / (2 * sigma * sigma)
    prior = np.where(BRANCH_BIT == 1, np.maximum(-apriori, 0), np.maximum(apriori, 0))
    return -(channel + prior)


def step(metric, gamma0, gamma1, sources):
    candidates = np.maximum(metric[..., sources[0]] + gamma0, metric[..., sources[1]] + gamma1)
    return candidates - candidates.max(axis=-1, keepdims=True)


def forward_metrics(gamma, start):
    length = gamma.shape[-2]
    alpha = np.zeros(gamma.shape[:-2] + (length + 1, STATES))
    alpha[..., 0, :] = start
    gamma0 = gamma[..., FORWARD_BRANCHES[0]]
    gamma1 = gamma[..., FORWARD_BRANCHES[1]]
    for position in range(length):
        alpha[..., position + 1, :] = step(alpha[..., position, :], gamma0[..., position, :],
                                           gamma1[..., position, :], FORWARD_SOURCES)
    return alpha


def llr(alpha, beta_next, gamma):
    sums = alpha[..., BRANCH_FROM] + gamma + beta_next[..., BRANCH_TO]
    return sums[..., 16:].max(axis=-1) - sums[..., :16].max(axis=-1)


def full_block(samples, apriori, taps, sigma, start=None, end=None):
    """Max-log-MAP with one backward recursion over the whole block. Returns the LLRs in nats."""
    gamma = branch_metrics(samples, apriori, taps, sigma)
    length = gamma.shape[-2]
    start = np.zeros(STATES) if start is None else start
    end = np.zeros(STATES) if end is None else end
    alpha = forward_metrics(gamma, start)
    beta_next = np.zeros(gamma.shape[:-2] + (length, STATES))
    beta = np.broadcast_to(end, gamma.shape[:-2] + (STATES,)).astype(np.float64)
    gamma0 = gamma[..., BACKWARD_BRANCHES[0]]
    gamma1 = gamma[..., BACKWARD_BRANCHES[1]]
    for position in range(length - 1, -1, -1):
        beta_next[..., position, :] = beta
        beta = step(beta, gamma0[..., position, :], gamma1[..., position, :], BACKWARD_SOURCES)
    return llr(alpha[..., :length, :], beta_next, gamma)


def windowed(samples, apriori, taps, sigma, start=None, end=None):
    """Max-log-MAP on the engine's window schedule: acquisition over the next window from equal metrics."""
    gamma = branch_metrics(samples, apriori, taps, sigma)
    length = gamma.shape[-2]
    windows = length // WINDOW
    lead = gamma.shape[:-2]
    start = np.zeros(STATES) if start is None else start
    end = np.zeros(STATES) if end is None else end
    alpha = forward_metrics(gamma, start)

    blocked = gamma.reshape(lead + (windows, WINDOW, 32))
    gamma0 = blocked[..., BACKWARD_BRANCHES[0]]
    gamma1 = blocked[..., BACKWARD_BRANCHES[1]]
    acquired = np.zeros(lead + (windows - 1, STATES))
    for index in range(WINDOW - 1, -1, -1):
        acquired = step(acquired, gamma0[..., 1:, index, :], gamma1[..., 1:, index, :], BACKWARD_SOURCES)

    last = np.broadcast_to(end, lead + (1, STATES))
    beta = np.concatenate([acquired, last], axis=-2)
    beta_next = np.zeros(lead + (windows, WINDOW, STATES))
    for index in range(WINDOW - 1, -1, -1):
        beta_next[..., index, :] = beta
        beta = step(beta, gamma0[..., index, :], gamma1[..., index, :], BACKWARD_SOURCES)
    beta_next = beta_next.reshape(lead + (length, STATES))
    return llr(alpha[..., :length, :], beta_next, gamma)
