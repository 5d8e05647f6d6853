# Trellis detector fixed-point model

import numpy as np

SEGMENT = 4608
ENGINES = 8
SECTOR = SEGMENT * ENGINES
WINDOW = 64
STATES = 16
BRANCHES = 32
METRIC_BITS = 10
METRIC_MASK = (1 << METRIC_BITS) - 1
GAMMA_MAX = 102
DISTANCE_MAX = 31
LLR_MIN = -2048
LLR_MAX = 2047
EXT_MIN = -32
EXT_MAX = 31

# Branch j leaves state j & 15 with bit j >> 4 and enters state j >> 1
BRANCH = np.arange(BRANCHES)
BRANCH_BIT = BRANCH >> 4
BRANCH_FROM = BRANCH & 15
BRANCH_TO = BRANCH >> 1

# Forward candidates for end state t: branches 2t and 2t + 1
FORWARD_BRANCHES = (2 * np.arange(STATES), 2 * np.arange(STATES) + 1)
FORWARD_SOURCES = (FORWARD_BRANCHES[0] & 15, FORWARD_BRANCHES[1] & 15)

# Backward candidates for start state s: branches s and 16 + s
BACKWARD_BRANCHES = (np.arange(STATES), np.arange(STATES) + 16)
BACKWARD_SOURCES = (BACKWARD_BRANCHES[0] >> 1, BACKWARD_BRANCHES[1] >> 1)


def signed10(value):
    return ((np.asarray(value) + 512) & METRIC_MASK) - 512


def to_signed(value, bits):
    value = np.asarray(value) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def level_table(taps):
    taps = [int(h) for h in taps]
    levels = np.zeros(BRANCHES, dtype=np.int32)
    for index, h in enumerate(taps):
        bit = (BRANCH >> (4 - index)) & 1
        levels += h * (2 * bit - 1)
    return levels


def branch_metrics(samples, apriori, taps, shift, first_pass, probe=None):
    samples = np.asarray(samples, dtype=np.int32)
    levels = level_table(taps)
    distance = np.abs(samples[..., None] - levels)
    clipped = np.minimum(distance, DISTANCE_MAX)
    channel = (clipped * clipped) >> int(shift)

    # A priori cost of the branch's bit
    if first_pass:
        apriori = np.zeros_like(samples)
    apriori = np.asarray(apriori, dtype=np.int32)[..., None]
    cost_bit1 = np.maximum(-apriori, 0)
    cost_bit0 = np.maximum(apriori, 0)
    cost = channel + np.where(BRANCH_BIT == 1, cost_bit1, cost_bit0)

    if probe is not None:
        probe.record("distance", distance)
        probe.record("cost", cost)
    return (GAMMA_MAX - np.minimum(cost, GAMMA_MAX)).astype(np.int32)


def select_second(first, second, compare):
    """True where the ACS keeps the second candidate (c1)."""
    difference = (second - first) & METRIC_MASK
    if compare == "spec":
        return (difference > 0) & (difference < 512)
    if compare == "tie_second":
        return difference < 512
    if compare == "unsigned":
        return second > first
    raise ValueError("unknown compare rule " + compare)


class Recursion:
    """Modulo ACS recursion with an unwrapped shadow for the range assertions."""

    def __init__(self, branches, sources, start, compare="spec"):
        self.branches = branches
        self.sources = sources
        self.compare = compare
        self.metric = np.asarray(start, dtype=np.int32) & METRIC_MASK
        self.exact = signed10(self.metric - self.metric[..., :1]).astype(np.int32)

    def load(self, start):
        self.metric = np.asarray(start, dtype=np.int32) & METRIC_MASK
        self.exact = signed10(self.metric - self.metric[..., :1]).astype(np.int32)

    def step(self, gamma0, gamma1):
        """One ACS step; gamma0 and gamma1 are the candidates' branch metrics."""
        first = (self.metric[..., self.sources[0]] + gamma0) & METRIC_MASK
        second = (self.metric[..., self.sources[1]] + gamma1) & METRIC_MASK
        keep_second = select_second(first, second, self.compare)
        self.metric = np.where(keep_second, second, first)

        # Track the true candidate difference next to the modulo one
        exact_first = self.exact[..., self.sources[0]] + gamma0
        exact_second = self.exact[..., self.sources[1]] + gamma1
        spread = np.abs(exact_second - exact_first).max(axis=-1)
        exact = np.where(keep_second, exact_second, exact_first)
        self.exact = exact - exact[..., :1]
        return spread


class Probe:
    """Histograms of internal values, filled when passed to a model run."""

    def __init__(self):
        self.histograms = {}

    def record(self, name, values):
        values = np.asarray(values).ravel()
        offset = 4096
        counts = np.bincount(values + offset, minlength=2 * offset)
        if name in self.histograms:
            self.histograms[name] += counts
        else:
            self.histograms[name] = counts

    def values(self, name):
        counts = self.histograms.get(name)
        if counts is None:
            return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
        nonzero = np.nonzero(counts)[0]
        return nonzero - 4096, counts[nonzero]


def llr_from_metrics(alpha, beta_next, gamma, alpha_exact=None, beta_exact=None):
    """LLR with state-0-relative metrics, 12-bit sums and max trees."""
    alpha_rel = signed10(alpha - alpha[..., :1])
    beta_rel = signed10(beta_next - beta_next[..., :1])
    if alpha_exact is not None:
        assert np.array_equal(alpha_rel, alpha_exact - alpha_exact[..., :1]), "forward metric spread reached 512"
        assert np.array_equal(beta_rel, beta_exact - beta_exact[..., :1]), "backward metric spread reached 512"
    sums = alpha_rel[..., BRANCH_FROM] + gamma + beta_rel[..., BRANCH_TO]
    assert sums.min() >= LLR_MIN and sums.max() <= LLR_MAX, "LLR sum outside 12 bits"
    max1 = sums[..., 16:].max(axis=-1)
    max0 = sums[..., :16].max(axis=-1)
    llr = max1 - max0
    assert llr.min() >= LLR_MIN and llr.max() <= LLR_MAX, "LLR outside 12 bits"
    return llr, sums


def pack_metrics(metric):
    value = 0
    for state in range(STATES):
        value |= (int(metric[state]) & METRIC_MASK) << (METRIC_BITS * state)
    return value


def unpack_metrics(value):
    return np.array([(value >> (METRIC_BITS * state)) & METRIC_MASK for state in range(STATES)], dtype=np.int32)


class PassResult:
    def __init__(self, extrinsic, llr, bnd_fwd_out, bnd_bwd_out, spread):
        self.extrinsic = extrinsic
        self.llr = llr
        self.bnd_fwd_out = bnd_fwd_out
        self.bnd_bwd_out = bnd_bwd_out
        self.spread = spread


def run_pass(samples, apriori, taps, shift, first_pass, bnd_fwd_in, backward_boundary,
             compare="spec", probe=None):
    """
    One pass over a batch of segments (leading axis = engine), window by window.

    backward_boundary maps the batch's beta_0 vectors to each segment's bnd_bwd_in, because an engine's
    last window starts from its neighbour's result of the same pass.
    """
    samples = np.atleast_2d(np.asarray(samples, dtype=np.int32))
    apriori = np.atleast_2d(np.asarray(apriori, dtype=np.int32))
    engines, length = samples.shape
    assert length % WINDOW == 0 and length >= 2 * WINDOW
    windows = length // WINDOW
    if first_pass:
        apriori = np.zeros_like(samples)

    gamma = branch_metrics(samples, apriori, taps, shift, first_pass, probe)

    # Forward recursion, continuous over the segment
    forward = Recursion(FORWARD_BRANCHES, FORWARD_SOURCES, np.atleast_2d(bnd_fwd_in), compare)
    gamma0 = gamma[..., FORWARD_BRANCHES[0]]
    gamma1 = gamma[..., FORWARD_BRANCHES[1]]
    alpha = np.zeros((engines, length + 1, STATES), dtype=np.int32)
    alpha_exact = np.zeros_like(alpha)
    forward_spread = np.zeros((engines, length), dtype=np.int32)
    alpha[:, 0] = forward.metric
    alpha_exact[:, 0] = forward.exact
    for position in range(length):
        forward_spread[:, position] = forward.step(gamma0[:, position], gamma1[:, position])
        alpha[:, position + 1] = forward.metric
        alpha_exact[:, position + 1] = forward.exact

    # Acquisition over windows 1 .. windows-1 from zeros, all windows side by side
    backward_gamma0 = gamma[..., BACKWARD_BRANCHES[0]].reshape(engines, windows, WINDOW, STATES)
    backward_gamma1 = gamma[..., BACKWARD_BRANCHES[1]].reshape(engines, windows, WINDOW, STATES)
    acquisition = Recursion(BACKWARD_BRANCHES, BACKWARD_SOURCES,
                            np.zeros((engines, windows - 1, STATES), dtype=np.int32), compare)
    acquisition_spread = np.zeros((engines, windows - 1, WINDOW), dtype=np.int32)
    for step in range(WINDOW):
        offset = WINDOW - 1 - step
        acquisition_spread[:, :, step] = acquisition.step(backward_gamma0[:, 1:, offset],
                                                          backward_gamma1[:, 1:, offset])
    acquired = acquisition.metric

    # Backward recursion over windows 0 .. windows-2 from the acquisition results
    backward = Recursion(BACKWARD_BRANCHES, BACKWARD_SOURCES, acquired, compare)
    beta_next = np.zeros((engines, windows, WINDOW, STATES), dtype=np.int32)
    beta_next_exact = np.zeros_like(beta_next)
    backward_spread = np.zeros((engines, windows, WINDOW), dtype=np.int32)
    for step in range(WINDOW):
        offset = WINDOW - 1 - step
        beta_next[:, :-1, offset] = backward.metric
        beta_next_exact[:, :-1, offset] = backward.exact
        backward_spread[:, :-1, step] = backward.step(backward_gamma0[:, :-1, offset],
                                                      backward_gamma1[:, :-1, offset])
    bnd_bwd_out = backward.metric[:, 0].copy()

    # Last window from the segment end boundary
    bnd_bwd_in = np.atleast_2d(backward_boundary(bnd_bwd_out))
    last = Recursion(BACKWARD_BRANCHES, BACKWARD_SOURCES, bnd_bwd_in, compare)
    for step in range(WINDOW):
        offset = WINDOW - 1 - step
        beta_next[:, -1, offset] = last.metric
        beta_next_exact[:, -1, offset] = last.exact
        backward_spread[:, -1, step] = last.step(backward_gamma0[:, -1, offset], backward_gamma1[:, -1, offset])

    spread = max(forward_spread.max(), acquisition_spread.max(), backward_spread.max())
    assert spread < 512, "ACS candidates differ by %d" % spread
    if probe is not None:
        probe.record("spread", forward_spread)
        probe.record("spread", acquisition_spread)
        probe.record("spread", backward_spread)

    # LLR and extrinsic
    beta_next = beta_next.reshape(engines, length, STATES)
    beta_next_exact = beta_next_exact.reshape(engines, length, STATES)
    llr, sums = llr_from_metrics(alpha[:, :length], beta_next, gamma, alpha_exact[:, :length], beta_next_exact)
    extrinsic = np.clip(llr - apriori, EXT_MIN, EXT_MAX)
    if probe is not None:
        probe.record("sum", sums)
        probe.record("llr", llr)
        probe.record("extrinsic", llr - apriori)

    return PassResult(extrinsic, llr, alpha[:, length].copy(), bnd_bwd_out, int(spread))


def engine_pass(samples, apriori, taps, shift, first_pass, bnd_fwd_in, bnd_bwd_in, compare="spec", probe=None):
    """One engine pass over one segment. Returns (extrinsic, bnd_fwd_out, bnd_bwd_out, result)."""
    boundary = np.asarray(bnd_bwd_in, dtype=np.int32)
    result = run_pass(samples, apriori, taps, shift, first_pass, bnd_fwd_in, lambda beta0: boundary[None, :],
                      compare, probe)
    return result.extrinsic[0], result.bnd_fwd_out[0], result.bnd_bwd_out[0], result


def engine_pass_slots(samples, apriori, taps, shift, first_pass, bnd_fwd_in, bnd_bwd_in, compare="spec"):
    """
    The same pass stepped slot by slot as the engine runs it, with the two metric-store banks and the reorder
    buffer. Slow; used to check run_pass.
    """
    samples = np.asarray(samples, dtype=np.int32)
    length = samples.shape[0]
    windows = length // WINDOW
    if first_pass:
        apriori = np.zeros_like(samples)
    apriori = np.asarray(apriori, dtype=np.int32)
    gamma = branch_metrics(samples, apriori, taps, shift, first_pass)

    forward = Recursion(FORWARD_BRANCHES, FORWARD_SOURCES, bnd_fwd_in, compare)
    acquisition = Recursion(BACKWARD_BRANCHES, BACKWARD_SOURCES, np.zeros(STATES, dtype=np.int32), compare)
    backward = Recursion(BACKWARD_BRANCHES, BACKWARD_SOURCES, np.zeros(STATES, dtype=np.int32), compare)
    store = np.zeros((2, WINDOW, STATES), dtype=np.int32)
    reorder = np.zeros(WINDOW - 1, dtype=np.int32)
    acquired = None
    bnd_fwd_out = None
    bnd_bwd_out = None
    output = []
    spread = 0

    for slot in range(windows + 2):
        for step in range(WINDOW):
            bwd_gamma = None

            # Forward over window slot
            if slot < windows:
                position = WINDOW * slot + step
                store[slot % 2, step] = forward.metric
                spread = max(spread, forward.step(gamma[position, FORWARD_BRANCHES[0]],
                                                  gamma[position, FORWARD_BRANCHES[1]]))
                if slot == windows - 1 and step == WINDOW - 1:
                    bnd_fwd_out = forward.metric.copy()

            # Backward and LLR over window slot - 1
            if 1 <= slot <= windows:
                if step == 0:
                    backward.load(acquired if slot < windows else bnd_bwd_in)
                position = WINDOW * slot - 1 - step
                alpha = store[(slot - 1) % 2, WINDOW - 1 - step]
                llr, _ = llr_from_metrics(alpha, backward.metric, gamma[position])
                arriving = int(np.clip(llr - apriori[position], EXT_MIN, EXT_MAX))
                spread = max(spread, backward.step(gamma[position, BACKWARD_BRANCHES[0]],
                                                   gamma[position, BACKWARD_BRANCHES[1]]))
                if slot == 1 and step == WINDOW - 1:
                    bnd_bwd_out = backward.metric.copy()
            else:
                arriving = None

            # Reorder buffer, window A = slot - 1 arriving in reverse
            if slot >= 1:
                window = slot - 1
                if step < WINDOW - 1:
                    entry = step if window % 2 == 0 else WINDOW - 2 - step
                    if window >= 1:
                        output.append(int(reorder[entry]))
                    if arriving is not None:
                        reorder[entry] = arriving
                elif arriving is not None:
                    output.append(arriving)

            # Acquisition over window slot + 1 from zeros
            if slot < windows - 1:
                if step == 0:
                    acquisition.load(np.zeros(STATES, dtype=np.int32))
                position = WINDOW * slot + 2 * WINDOW - 1 - step
                spread = max(spread, acquisition.step(gamma[position, BACKWARD_BRANCHES[0]],
                                                      gamma[position, BACKWARD_BRANCHES[1]]))
                if step == WINDOW - 1:
                    acquired = acquisition.metric.copy()

    assert spread < 512, "ACS candidates differ by %d" % spread
    return np.array(output, dtype=np.int32), bnd_fwd_out, bnd_bwd_out


def sector_pass(samples, apriori, taps, shift, first_pass, forward_boundaries, compare="spec", probe=None):
    """
    One pass of all eight engines over a sector. forward_boundaries holds each engine's alpha_4608 from the
    previous pass (ignored in a first pass). Backward boundaries come from the same pass.
    """
    samples = np.asarray(samples, dtype=np.int32).reshape(ENGINES, SEGMENT)
    apriori = np.asarray(apriori, dtype=np.int32).reshape(ENGINES, SEGMENT)
    fwd_in = np.zeros((ENGINES, STATES), dtype=np.int32)
    if not first_pass:
        fwd_in[1:] = forward_boundaries[:-1]

    def from_neighbour(beta0):
        bwd_in = np.zeros_like(beta0)
        bwd_in[:-1] = beta0[1:]
        return bwd_in

    result = run_pass(samples, apriori, taps, shift, first_pass, fwd_in, from_neighbour, compare, probe)
    result.bnd_fwd_in = fwd_in
    result.bnd_bwd_in = from_neighbour(result.bnd_bwd_out)
    return result


def sector_run(samples, apriori_passes, taps, shift, passes, compare="spec", probe=None):
    """All passes of a sector. apriori_passes[p - 1] is the a priori stream of pass p (sector order)."""
    results = []
    forward_boundaries = None
    for number in range(passes):
        if number == 0:
            apriori = np.zeros(SECTOR, dtype=np.int32)
        else:
            apriori = apriori_passes[number - 1]
        result = sector_pass(samples, apriori, taps, shift, number == 0, forward_boundaries, compare, probe)
        forward_boundaries = result.bnd_fwd_out
        results.append(result)
    return results
