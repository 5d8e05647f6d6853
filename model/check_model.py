#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import sys
import tempfile

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel
import detector
import gen_vectors
import maxlog_float
from detector import ENGINES, SECTOR, SEGMENT, STATES

ZEROS = np.zeros(STATES, dtype=np.int32)


def near_saturation(samples):
    """Positions whose branch sees a saturated sample (bit i reaches samples i .. i+4)."""
    saturated = (samples >= channel.SAMPLE_MAX) | (samples <= channel.SAMPLE_MIN)
    near = np.zeros(len(samples), dtype=bool)
    for delay in range(5):
        near[:len(samples) - delay] |= saturated[delay:]
    return near


def full_block_integer(samples, taps, shift):
    """Direct max-log recursion over the whole block on unwrapped integers, equal metrics at both ends."""
    gamma = detector.branch_metrics(samples, np.zeros_like(samples), taps, shift, True).astype(np.int64)
    length = len(samples)
    alpha = np.zeros((length + 1, STATES), dtype=np.int64)
    for position in range(length):
        first = alpha[position, detector.FORWARD_SOURCES[0]] + gamma[position, detector.FORWARD_BRANCHES[0]]
        second = alpha[position, detector.FORWARD_SOURCES[1]] + gamma[position, detector.FORWARD_BRANCHES[1]]
        alpha[position + 1] = np.maximum(first, second)
    beta = np.zeros(STATES, dtype=np.int64)
    llr = np.zeros(length, dtype=np.int64)
    for position in range(length - 1, -1, -1):
        sums = alpha[position, detector.BRANCH_FROM] + gamma[position] + beta[detector.BRANCH_TO]
        llr[position] = sums[16:].max() - sums[:16].max()
        first = beta[detector.BACKWARD_SOURCES[0]] + gamma[position, detector.BACKWARD_BRANCHES[0]]
        second = beta[detector.BACKWARD_SOURCES[1]] + gamma[position, detector.BACKWARD_BRANCHES[1]]
        beta = np.maximum(first, second)
    return llr


def check_level_table(options):
    levels = detector.level_table((8, 14, 10, 4, 1))
    expected = {0: -37, 31: 37, 16: -21, 15: 21, 1: -35, 30: 35, 21: 1}
    wrong = [j for j, level in expected.items() if levels[j] != level]
    extreme = detector.level_table((-32, -32, -32, -32, -32))
    ok = not wrong and extreme.min() == -160 and extreme.max() == 160
    return ok, "branches %s checked, extreme taps give %d..%d" % (sorted(expected), extreme.min(), extreme.max())


def check_branch_metric(options):
    taps = (8, 14, 10, 4, 1)
    cases = [
        # sample, a priori, shift, first pass, branch, expected gamma
        (37 - 64, 0, 3, True, 31, 0),      # |d| = 64 limited to 31, 961 >> 3 = 120 > 102
        (31, 0, 3, True, 31, 102 - 4),     # d = -6, 36 >> 3 = 4
        (31, -32, 3, False, 31, 102 - 36),  # bit 1 with La = -32 costs 32
        (31, -32, 3, True, 31, 102 - 4),   # first pass ignores La
        (31, 20, 3, False, 15, 102 - 32),  # bit 0 with La = 20, d = 10
        (21, 20, 0, False, 15, 102 - 20),
        (21, -20, 7, False, 15, 102),
    ]
    failures = []
    for sample, apriori, shift, first_pass, branch, expected in cases:
        gamma = detector.branch_metrics(np.array([sample]), np.array([apriori]), taps, shift, first_pass)
        if gamma[0, branch] != expected:
            failures.append((sample, apriori, shift, branch, int(gamma[0, branch]), expected))
    return not failures, "%d hand-worked metrics%s" % (len(cases), "" if not failures else ", wrong %s" % failures)


def check_noise_free(options):
    rng = np.random.default_rng(101)
    compared = fixed_errors = float_errors = disagree = 0
    for taps in (channel.DEFAULT_TAPS, (8, 14, 10, 4, 1)):
        history = channel.random_bits(rng, 4)
        bits = channel.random_bits(rng, SECTOR)
        analog = channel.noiseless(bits, taps, history)
        samples = channel.quantise(analog)
        result = detector.sector_pass(samples, np.zeros(SECTOR), taps, 3, True, None, options.compare)
        decisions = (result.llr.ravel() > 0).astype(np.int32)
        signs = np.sign(result.extrinsic.ravel())
        away = ~near_saturation(samples)
        fixed_errors += int(np.sum((signs != 2 * bits - 1) & away))

        float_llr = maxlog_float.windowed(analog.reshape(ENGINES, SEGMENT), np.zeros((ENGINES, SEGMENT)), taps,
                                          3.0).ravel()
        float_errors += int(np.sum((float_llr > 0) != bits))
        disagree += int(np.sum(((float_llr > 0) != decisions) & away))
        compared += int(away.sum())
    ok = fixed_errors == 0 and float_errors == 0 and disagree == 0 and compared > SECTOR
    return ok, ("%d positions away from saturation: %d extrinsic signs wrong, %d fixed/float disagreements, "
                "float model %d errors" % (compared, fixed_errors, disagree, float_errors))


def check_windowed_against_full(options):
    rng = np.random.default_rng(202)
    target_list = [channel.DEFAULT_TAPS, (5, 12, 12, 6, 2), (10, 10, 6, 2, 0), (12, 8, -4, 2, 1)]
    mismatches = 0
    compared = 0
    for taps in target_list:
        for block in range(3):
            length = 64 * int(rng.integers(2, 6))
            bits = channel.random_bits(rng, length)
            samples = channel.quantise(channel.noiseless(bits, taps, channel.random_bits(rng, 4)))
            extrinsic, _, _, result = detector.engine_pass(samples, np.zeros(length), taps, 3, True, ZEROS, ZEROS,
                                                           options.compare)
            direct = full_block_integer(samples, taps, 3)
            away = ~near_saturation(samples)
            mismatches += int(np.sum((np.sign(result.llr[0]) != np.sign(direct)) & away))
            mismatches += int(np.sum((np.sign(direct) != 2 * bits - 1) & away))
            compared += int(away.sum())
    return mismatches == 0, "%d positions in 12 short blocks, %d sign mismatches" % (compared, mismatches)


def random_boundary(rng, taps, shift):
    """A reachable metric vector: the forward result over a random noisy run."""
    bits = channel.random_bits(rng, 128)
    samples, _ = channel.channel_samples(rng, bits, taps, 5.0)
    result = detector.run_pass(samples[None, :], np.zeros((1, 128)), taps, shift, True, ZEROS[None, :],
                               lambda beta0: beta0)
    return (result.bnd_fwd_out[0] + int(rng.integers(0, 1024))) & detector.METRIC_MASK


def check_slot_schedule(options):
    rng = np.random.default_rng(303)
    taps = (7, 13, 11, 5, 2)
    shift = 3
    bits = channel.random_bits(rng, SEGMENT)
    samples, _ = channel.channel_samples(rng, bits, taps, 5.0)
    apriori, _ = channel.apriori_values(rng, bits, 2.0, 6.0)
    fwd_in = random_boundary(rng, taps, shift)
    bwd_in = random_boundary(rng, taps, shift)
    reference = detector.engine_pass(samples, apriori, taps, shift, False, fwd_in, bwd_in)
    stepped = detector.engine_pass_slots(samples, apriori, taps, shift, False, fwd_in, bwd_in, options.compare)
    same = (np.array_equal(reference[0], stepped[0]) and np.array_equal(reference[1], stepped[1])
            and np.array_equal(reference[2], stepped[2]))
    differing = int(np.sum(reference[0] != stepped[0])) if len(stepped[0]) == SEGMENT else SEGMENT
    return same, "slot-stepped pass with metric banks and reorder buffer, %d extrinsic values differ" % differing


def check_tie_rule(options):
    rng = np.random.default_rng(404)
    data = gen_vectors.make_sector(rng, "extreme", (31, -32, 31, -32, -32), 0, 2)
    kept = detector.sector_run(data["samples"], data["apriori"], data["taps"], 0, 2, options.compare)
    swapped = detector.sector_run(data["samples"], data["apriori"], data["taps"], 0, 2, "tie_second")
    same = all(np.array_equal(a.extrinsic, b.extrinsic) and np.array_equal(a.bnd_fwd_out, b.bnd_fwd_out)
               for a, b in zip(kept, swapped))
    return same, "a tie leaves equal metrics, so either choice gives the same outputs"


def check_range_assertion(options):
    rng = np.random.default_rng(505)
    data = gen_vectors.make_sector(rng, "extreme", (31, -32, 31, -32, -32), 0, 1)
    saved = detector.GAMMA_MAX
    detector.GAMMA_MAX = 200
    try:
        detector.sector_pass(data["samples"], np.zeros(SECTOR), data["taps"], 0, True, None, options.compare)
        fired = False
        message = "no assertion with branch metrics up to 200"
    except AssertionError as error:
        fired = True
        message = "branch metrics up to 200 stop the run: %s" % error
    finally:
        detector.GAMMA_MAX = saved
    return fired, message


def check_fault_detected(options):
    """The noise-free check must catch an ACS that compares metrics as unsigned numbers."""
    class Faulty:
        compare = "unsigned"
    try:
        ok, message = check_noise_free(Faulty)
    except AssertionError as error:
        ok, message = False, "assertion: %s" % error
    return not ok, "unsigned compare rejected (%s)" % message


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("// generated by model/gen_vectors.py from seed "):
        raise ValueError("missing header in " + path)
    return [int(line, 16) for line in lines[1:]]


def unpack_lanes(words, lanes):
    words = np.asarray(words, dtype=np.int64)
    return detector.to_signed(words[:, None] >> (6 * np.arange(lanes)), 6)


def unpack_taps(word):
    return [int(detector.to_signed(word >> (6 * index), 6)) for index in range(5)]


def check_engine_vectors(options):
    folder = os.path.join(options.cases, "engine")
    names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    if not names:
        return False, "no engine cases in " + folder
    failures = []
    for name in names:
        path = os.path.join(folder, name)
        taps_word, shift, passes = read_hex(os.path.join(path, "params.hex"))
        taps = unpack_taps(taps_word)
        samples = detector.to_signed(np.array(read_hex(os.path.join(path, "samples.hex"))), 6)
        apriori = detector.to_signed(np.array(read_hex(os.path.join(path, "apriori.hex"))), 6)
        bnd_in = read_hex(os.path.join(path, "bnd_in.hex"))
        expected = detector.to_signed(np.array(read_hex(os.path.join(path, "expected_ext.hex"))), 6)
        expected_bnd = read_hex(os.path.join(path, "expected_bnd.hex"))
        apriori_lines = (passes - 1) * SEGMENT if passes > 1 else 1
        sizes_ok = (len(samples) == SEGMENT and len(expected) == passes * SEGMENT and len(bnd_in) == 2 * passes
                    and len(expected_bnd) == 2 * passes and len(apriori) == apriori_lines)
        if not sizes_ok:
            failures.append(name + " sizes")
            continue
        for number in range(passes):
            values = apriori[(number - 1) * SEGMENT:number * SEGMENT] if number else np.zeros(SEGMENT)
            extrinsic, fwd_out, bwd_out = detector.engine_pass_slots(
                samples, values, taps, shift, number == 0, detector.unpack_metrics(bnd_in[2 * number]),
                detector.unpack_metrics(bnd_in[2 * number + 1]), options.compare)
            if not np.array_equal(extrinsic, expected[number * SEGMENT:(number + 1) * SEGMENT]):
                failures.append("%s pass %d extrinsic" % (name, number))
            if detector.pack_metrics(fwd_out) != expected_bnd[2 * number]:
                failures.append("%s pass %d bnd_fwd_out" % (name, number))
            if detector.pack_metrics(bwd_out) != expected_bnd[2 * number + 1]:
                failures.append("%s pass %d bnd_bwd_out" % (name, number))
    return not failures, "%d cases replayed slot by slot%s" % (len(names), "" if not failures else
                                                                ", %d failed: %s" % (len(failures),
                                                                                     ", ".join(failures[:4])))


def check_top_vectors(options):
    folder = os.path.join(options.cases, "top")
    names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    if not names:
        return False, "no top cases in " + folder
    failures = []
    for name in names:
        path = os.path.join(folder, name)
        params = read_hex(os.path.join(path, "params.hex"))
        beats = read_hex(os.path.join(path, "smp.hex"))
        apriori_beats = read_hex(os.path.join(path, "apr.hex"))
        extrinsic_beats = read_hex(os.path.join(path, "ext.hex"))
        sample_index = apriori_index = extrinsic_index = 0
        forward_boundaries = None
        for sector in range(params[0]):
            taps_word, shift, passes = params[1 + 3 * sector:4 + 3 * sector]
            taps = unpack_taps(taps_word)
            samples = unpack_lanes(beats[sample_index:sample_index + 2 * SEGMENT], 4).ravel()
            sample_index += 2 * SEGMENT
            for number in range(passes):
                if number == 0:
                    values = np.zeros(SECTOR, dtype=np.int32)
                else:
                    values = unpack_lanes(apriori_beats[apriori_index:apriori_index + SEGMENT], ENGINES).T.ravel()
                    apriori_index += SEGMENT
                result = detector.sector_pass(samples, values, taps, shift, number == 0, forward_boundaries,
                                              options.compare)
                forward_boundaries = result.bnd_fwd_out
                expected = unpack_lanes(extrinsic_beats[extrinsic_index:extrinsic_index + SEGMENT], ENGINES).T
                extrinsic_index += SEGMENT
                if expected.shape != result.extrinsic.shape or not np.array_equal(expected, result.extrinsic):
                    failures.append("%s sector %d pass %d" % (name, sector, number))
        empty_apriori = apriori_index == 0 and apriori_beats == [0]
        if sample_index != len(beats) or extrinsic_index != len(extrinsic_beats) or \
                (apriori_index != len(apriori_beats) and not empty_apriori):
            failures.append(name + " file lengths")
    return not failures, "%d cases replayed%s" % (len(names), "" if not failures else
                                                    ", failed: " + ", ".join(failures))


def check_vectors_current(options):
    """Regenerating from the same seed must give the committed files byte for byte."""
    with tempfile.TemporaryDirectory() as scratch:
        saved = sys.stdout
        sys.stdout = open(os.devnull, "w")
        try:
            sys.argv = ["gen_vectors.py", "--out", scratch, "--seed", str(options.seed)]
            gen_vectors.main()
        finally:
            sys.stdout.close()
            sys.stdout = saved
        differing = []
        count = 0
        for root, _, files in os.walk(scratch):
            for name in files:
                fresh = os.path.join(root, name)
                committed = os.path.join(options.cases, os.path.relpath(fresh, scratch))
                count += 1
                if not os.path.exists(committed) or open(fresh, "rb").read() != open(committed, "rb").read():
                    differing.append(os.path.relpath(fresh, scratch))
    return not differing and count > 0, "%d files regenerated, %d differ %s" % (count, len(differing),
                                                                                  " ".join(differing[:4]))


CHECKS = [
    ("level table", check_level_table),
    ("branch metrics", check_branch_metric),
    ("noise-free signs against float model", check_noise_free),
    ("windowed against full-block recursion", check_windowed_against_full),
    ("slot-stepped schedule", check_slot_schedule),
    ("tie rule", check_tie_rule),
    ("ACS range assertion", check_range_assertion),
    ("unsigned compare caught", check_fault_detected),
    ("engine vectors", check_engine_vectors),
    ("top vectors", check_top_vectors),
    ("vectors regenerate", check_vectors_current),
]


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Self-test of the detector model and its vectors.")
    parser.add_argument("--cases", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compare", default="spec", choices=["spec", "tie_second", "unsigned"],
                        help="ACS compare rule of the model under test")
    options = parser.parse_args()

    passed = failed = 0
    for name, check in CHECKS:
        try:
            ok, message = check(options)
        except (AssertionError, OSError, ValueError) as error:
            ok, message = False, "%s: %s" % (type(error).__name__, error)
        print("%s  %-40s %s" % ("PASS" if ok else "FAIL", name, message), flush=True)
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
