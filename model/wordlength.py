#!/usr/bin/env python3
# Detector wordlength study

import argparse
import math
import os
import sys
import time

os.environ["OMP_NUM_THREADS"] = "1"
os.environ["OPENBLAS_NUM_THREADS"] = "1"

import multiprocessing

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel
import detector
import maxlog_float
from detector import ENGINES, SECTOR, SEGMENT

TARGETS = {"example": (8, 14, 10, 4, 1), "scaled": (6, 11, 8, 3, 1)}
CHOSEN_TARGET = "scaled"
SNRS_DB = (10.0, 12.0, 14.0)
SWEEP_SNR_DB = 12.0
DEFAULT_SHIFT = 3
RELIABILITY_NATS = 2.0


def correct_branches(bits, history):
    """Index j of the transmitted path's branch at every position."""
    stream = np.concatenate([history, bits]).astype(np.int32)
    index = np.zeros(len(bits), dtype=np.int32)
    for delay in range(5):
        index |= stream[4 - delay:4 - delay + len(bits)] << (4 - delay)
    return index


def mutual_information(values, bits):
    """Empirical I(bit; 6-bit value) in bits."""
    joint = np.zeros((64, 2))
    np.add.at(joint, (np.asarray(values) + 32, np.asarray(bits)), 1)
    joint /= joint.sum()
    product = joint.sum(axis=1, keepdims=True) * joint.sum(axis=0, keepdims=True)
    used = joint > 0
    return float(np.sum(joint[used] * np.log2(joint[used] / product[used])))


def errors(llr, bits):
    return int(np.sum((np.asarray(llr).ravel() > 0).astype(np.int32) != bits))


def error_task(arguments):
    """Fixed and float detectors over one sector, passes 0 and 1, with the fixed model's histograms."""
    target, snr_db, index, shift = arguments
    taps = TARGETS[target]
    # Seed without the shift, so a shift sweep sees the same noise at every shift
    rng = np.random.default_rng([int(snr_db * 10), index, list(TARGETS).index(target)])
    data = channel.sector(rng, taps, snr_db, shift, SECTOR, (RELIABILITY_NATS,))
    bits = data["bits"]
    samples = data["samples"]
    apriori = data["apriori"][0]
    sigma = data["sigma"]

    probes = [detector.Probe(), detector.Probe()]
    fixed = []
    for number, values in enumerate([np.zeros(SECTOR, dtype=np.int32), apriori]):
        forward = None if number == 0 else fixed[0].bnd_fwd_out
        fixed.append(detector.sector_pass(samples, values, taps, shift, number == 0, forward, probe=probes[number]))

    analog = data["analog"].reshape(ENGINES, SEGMENT)
    nats = data["apriori_nats"][0].reshape(ENGINES, SEGMENT)
    float_windowed = [maxlog_float.windowed(analog, np.zeros_like(analog), taps, sigma),
                      maxlog_float.windowed(analog, nats, taps, sigma)]
    float_full = maxlog_float.full_block(analog, np.zeros_like(analog), taps, sigma)

    # Transmitted path's distance and cost
    branch = correct_branches(bits, data["history"])
    levels = detector.level_table(taps)
    distance = np.abs(samples - levels[branch])
    channel_cost = (np.minimum(distance, detector.DISTANCE_MAX) ** 2) >> shift
    prior_cost = np.where(bits == 1, np.maximum(-apriori, 0), np.maximum(apriori, 0))

    # Branch metrics that the distance limit changes
    unlimited = np.abs(samples[:, None] - levels)
    changed = int(np.sum(np.minimum((unlimited ** 2) >> shift, detector.GAMMA_MAX)
                         != np.minimum((np.minimum(unlimited, detector.DISTANCE_MAX) ** 2) >> shift,
                                       detector.GAMMA_MAX)))

    return {
        "key": (target, snr_db, shift),
        "bits": len(bits),
        "clipped": int(np.sum((data["analog"] > 31.5) | (data["analog"] < -32.5))),
        "fixed": [errors(result.llr, bits) for result in fixed],
        "float": [errors(llr, bits) for llr in float_windowed],
        "float_full": errors(float_full, bits),
        "spread": [result.spread for result in fixed],
        "histograms": [probe.histograms for probe in probes],
        "true_distance_max": int(distance.max()),
        "true_cost": [np.bincount(channel_cost), np.bincount(channel_cost + prior_cost)],
        "limit_changed": changed,
        "extrinsic": [result.extrinsic.ravel() for result in fixed],
        "bit_values": bits,
    }


def sweep_task(arguments):
    target, shift, index = arguments
    result = error_task((target, SWEEP_SNR_DB, 100 + index, shift))
    extrinsic = result["extrinsic"]
    return {
        "key": (target, shift),
        "bits": result["bits"],
        "errors": result["fixed"],
        "values": extrinsic,
        "bit_values": result["bit_values"],
        "spread": max(result["spread"]),
        "limit_changed": result["limit_changed"],
    }


def combine_sweep(group):
    """Pool the sectors of one sweep point."""
    bits = np.concatenate([r["bit_values"] for r in group])
    row = {"key": group[0]["key"], "bits": len(bits), "spread": max(r["spread"] for r in group),
           "limit_changed": sum(r["limit_changed"] for r in group) / (32.0 * len(bits)),
           "errors": [sum(r["errors"][number] for r in group) for number in range(2)],
           "mi": [], "saturated": []}
    for number in range(2):
        values = np.concatenate([r["values"][number] for r in group])
        row["mi"].append(mutual_information(values, bits))
        row["saturated"].append(float(np.mean((values == detector.EXT_MIN) | (values == detector.EXT_MAX))))
    return row


def histogram(histograms, name):
    """(values, counts) of a probe histogram."""
    counts = histograms[name]
    used = np.nonzero(counts)[0]
    return used - 4096, counts[used]


def merge(histogram_sets):
    merged = {}
    for histograms in histogram_sets:
        for name, counts in histograms.items():
            merged[name] = merged.get(name, 0) + counts
    return merged


def overflow(values, counts, low, high):
    """Tail mass of the empirical PDF outside [low, high], and the sample count.

    This is the overflow probability of the thesis on stochastic dynamic-range evaluation (chapter 3, Stochastic
    Approach for Dynamic Range Estimation), with the PDF taken from the model's histograms.
    """
    total = counts.sum()
    outside = counts[(values < low) | (values > high)].sum()
    return outside, total


def probability_text(outside, total):
    if outside == 0:
        return "< %.1e" % (3.0 / total)
    return "%.2e" % (outside / total)


def coverage(values, counts, probability):
    """Smallest symmetric magnitude whose two-sided tail mass is at most the given probability."""
    magnitude = np.abs(values)
    order = np.argsort(-magnitude)
    tail = np.cumsum(counts[order]) / counts.sum()
    above = magnitude[order][tail > probability]
    return int(above.max()) if len(above) else 0


def main():
    parser = argparse.ArgumentParser(description="Overflow probabilities and error rates of the fixed-point detector.")
    parser.add_argument("--sectors", type=int, default=4, help="sectors per target and SNR")
    parser.add_argument("--sweep-sectors", type=int, default=2, help="sectors per point of the shift sweep")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    start = time.time()

    jobs = [(target, snr, index, DEFAULT_SHIFT) for target in TARGETS for snr in SNRS_DB
            for index in range(options.sectors)]
    sweeps = [(target, shift, index) for target in TARGETS for shift in range(8)
              for index in range(options.sweep_sectors)]
    print("running %d error-rate sectors and %d shift-sweep sectors on %d processes"
          % (len(jobs), len(sweeps), options.threads), flush=True)

    results = []
    sweep_results = []
    with multiprocessing.Pool(options.threads) as pool:
        for result in pool.imap(error_task, jobs):
            results.append(result)
            target, snr, shift = result["key"]
            print("  %-7s %4.1f dB: pass 0 errors fixed %d float %d, pass 1 fixed %d float %d  (%.0f s)"
                  % (target, snr, result["fixed"][0], result["float"][0], result["fixed"][1], result["float"][1],
                     time.time() - start), flush=True)
        points = []
        for result in pool.imap(sweep_task, sweeps):
            points.append(result)
            if len(points) == options.sweep_sectors:
                sweep_results.append(combine_sweep(points))
                points = []
                target, shift = result["key"]
                print("  sweep %-7s shift %d: pass 0 extrinsic information %.4f  (%.0f s)"
                      % (target, shift, sweep_results[-1]["mi"][0], time.time() - start), flush=True)

    # Error rates against the float model
    print("\nError rates, shift %d, a priori of pass 1 at %.1f nats" % (DEFAULT_SHIFT, RELIABILITY_NATS))
    print("%-8s %-20s %6s %8s %11s %11s %11s %11s %11s" % ("target", "taps", "SNR", "clipped", "fixed p0",
                                                            "float p0", "full p0", "fixed p1", "float p1"))
    for target in TARGETS:
        for snr in SNRS_DB:
            group = [r for r in results if r["key"] == (target, snr, DEFAULT_SHIFT)]
            bits = sum(r["bits"] for r in group)
            rate = lambda field, number: sum(r[field][number] for r in group) / bits
            full = sum(r["float_full"] for r in group) / bits
            clipped = sum(r["clipped"] for r in group) / bits
            print("%-8s %-20s %6.1f %8.3f %11.2e %11.2e %11.2e %11.2e %11.2e"
                  % (target, TARGETS[target], snr, clipped, rate("fixed", 0), rate("float", 0), full,
                     rate("fixed", 1), rate("float", 1)))

    # Overflow probabilities on the chosen target
    group = [r for r in results if r["key"][0] == CHOSEN_TARGET]
    first = merge(r["histograms"][0] for r in group)
    later = merge(r["histograms"][1] for r in group)
    both = merge([first, later])
    print("\nOverflow probabilities, target %s %s, shift %d, SNR %s dB, passes 0 and 1"
          % (CHOSEN_TARGET, TARGETS[CHOSEN_TARGET], DEFAULT_SHIFT, ", ".join("%g" % s for s in SNRS_DB)))
    print("%-34s %-12s %12s %12s %14s %12s" % ("quantity", "limit", "observed", "samples", "P(overflow)",
                                                 "|x| at 1e-6"))
    rows = [
        ("channel distance |d|, all branches", "31", "distance", both, 0, detector.DISTANCE_MAX),
        ("branch cost q + ap, all branches", "102", "cost", both, 0, detector.GAMMA_MAX),
        ("ACS candidate difference", "511", "spread", both, 0, 511),
        ("LLR sum S_j", "12 bits", "sum", both, detector.LLR_MIN, detector.LLR_MAX),
        ("LLR sum S_j against 11 bits", "11 bits", "sum", both, -1024, 1023),
        ("LLR", "12 bits", "llr", both, detector.LLR_MIN, detector.LLR_MAX),
        ("LLR against 11 bits", "11 bits", "llr", both, -1024, 1023),
        ("extrinsic LLR - La, pass 0", "6 bits", "extrinsic", first, detector.EXT_MIN, detector.EXT_MAX),
        ("extrinsic LLR - La, pass 1", "6 bits", "extrinsic", later, detector.EXT_MIN, detector.EXT_MAX),
    ]
    for label, limit, name, histograms, low, high in rows:
        values, counts = histogram(histograms, name)
        outside, total = overflow(values, counts, low, high)
        print("%-34s %-12s %5d..%-6d %12d %14s %12d" % (label, limit, values.min(), values.max(), total,
                                                        probability_text(outside, total),
                                                        coverage(values, counts, 1e-6)))

    # Transmitted path only
    bits = sum(r["bits"] for r in group)
    true_max = max(r["true_distance_max"] for r in group)
    cost_first = sum(np.pad(r["true_cost"][0], (0, 2000))[:2000] for r in group)
    cost_later = sum(np.pad(r["true_cost"][1], (0, 2000))[:2000] for r in group)
    changed = sum(r["limit_changed"] for r in group)
    print("transmitted path: largest |d| %d, cost above 102 in pass 0 %s, in pass 1 %s"
          % (true_max, probability_text(cost_first[103:].sum(), bits), probability_text(cost_later[103:].sum(), bits)))
    print("branch metrics changed by the distance limit at shift %d: %d of %d" % (DEFAULT_SHIFT, changed, 32 * bits))

    # Gaussian tail of the transmitted path's distance, beyond what the samples can show
    limit = 29
    while (limit * limit) >> DEFAULT_SHIFT <= detector.GAMMA_MAX:
        limit += 1
    for snr in SNRS_DB:
        sigma = channel.noise_sigma(TARGETS[CHOSEN_TARGET], snr)
        tail = math.erfc((limit - 0.5) / sigma / math.sqrt(2))
        print("  %4.1f dB: sigma %.2f, P(|d| >= %d) on the transmitted path %.1e" % (snr, sigma, limit, tail))

    # Shift sweep
    print("\nShift sweep at %.1f dB (a priori scaled to each shift)" % SWEEP_SNR_DB)
    print("%-8s %5s %10s %10s %10s %10s %10s %10s %8s %10s" % ("target", "shift", "sat p0", "sat p1", "MI p0",
                                                               "MI p1", "BER p0", "BER p1", "spread", "d limited"))
    for result in sweep_results:
        target, shift = result["key"]
        print("%-8s %5d %10.3f %10.3f %10.4f %10.4f %10.2e %10.2e %8d %10.2e"
              % (target, shift, result["saturated"][0], result["saturated"][1], result["mi"][0], result["mi"][1],
                 result["errors"][0] / result["bits"], result["errors"][1] / result["bits"], result["spread"],
                 result["limit_changed"]))
    for target in TARGETS:
        candidates = [r for r in sweep_results if r["key"][0] == target]
        best = max(candidates, key=lambda r: r["mi"][0] + r["mi"][1])
        print("best shift for %s by extrinsic information: %d" % (target, best["key"][1]))

    print("\nstudy finished in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
