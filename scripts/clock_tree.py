#!/usr/bin/env python3
"""Clock insertion, skew and SLVT share"""

import argparse
import collections
import os
import re
import sys

import netlist
from gate_sim import Report

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class FigureError(Exception):
    pass


def read_clocks(path):
    """Sink arrivals of each clock from the flat timing session's figure file."""
    if not os.path.isfile(path):
        raise FigureError(f"no figure file {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end" or not lines[0].startswith("corner "):
        raise FigureError(f"{path} is cut short or has no corner line")
    corner, propagated, clocks = lines[0].split()[1], None, {}
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "clocks":
            propagated = words[1] == "propagated"
        elif words[0] == "clock":
            if len(words) == 4 and words[3] == "0":
                clocks[words[1]] = None
                continue
            if len(words) != 12 or words[2] != "sinks" or words[4] != "macros" or words[6] != "earliest" or words[9] != "latest":
                raise FigureError(f"{path}: clock line cannot be read: {line}")
            clocks[words[1]] = {"sinks": int(words[3]), "macros": int(words[5]), "earliest": (float(words[7]), words[8]),
                                "latest": (float(words[10]), words[11])}
    if propagated is None:
        raise FigureError(f"{path} does not say whether the clocks were propagated")
    return corner, propagated, clocks


def count_flavours(path, top, block):
    """Cells of each threshold flavour in a netlist, and the instances of the block it holds."""
    module = netlist.read_netlist(path).get(top)
    if module is None:
        raise FigureError(f"{path} has no module {top}")
    counts = collections.Counter()
    copies = 0
    for instance in module.instances:
        if instance.cell == block:
            copies += 1
            continue
        if PHYSICAL_CELL.match(instance.cell):
            continue
        match = netlist.VT_SUFFIX.search(instance.cell)
        if match:
            counts[match[1]] += 1
    if not counts:
        raise FigureError(f"{path} holds no kit cell")
    return counts, copies


def share(counts):
    return 100.0 * counts["SL"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description="Hold the flat clock tree to its insertion and skew limits, and each level to the SLVT share.")
    parser.add_argument("--figures", required=True, help="figure file of the flat timing session at the slow corner")
    parser.add_argument("--corner", required=True, help="corner that the figures must come from")
    parser.add_argument("--clock", action="append", required=True, help="clock to judge; may repeat")
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block", required=True, help="NAME=NETLIST of the hardened block")
    parser.add_argument("--max-slvt-percent", type=float, required=True)
    args = parser.parse_args()

    report = Report()
    try:
        print(f"clock_tree: {args.figures}", flush=True)
        corner, propagated, clocks = read_clocks(args.figures)
        report.item("corner", corner == args.corner and propagated,
                    f"{corner} with {'propagated' if propagated else 'ideal'} clocks (wanted {args.corner}, propagated)")

        # Insertion and skew of each clock, over every flop and macro of both levels
        for clock in args.clock:
            if clock not in clocks:
                raise FigureError(f"{args.figures} has no clock {clock}")
            found = clocks[clock]
            if found is None:
                report.item(f"insertion/{clock}", False, "reaches no flop or macro")
                continue
            latest, late_pin = found["latest"]
            earliest, early_pin = found["earliest"]
            where = f"{found['sinks']} sinks, {found['macros']} of them macros"
            report.item(f"insertion/{clock}", latest <= args.max_insertion_ps,
                        f"{latest:.1f} ps at {late_pin} (at most {args.max_insertion_ps:g}), {where}")
            report.item(f"skew/{clock}", latest - earliest <= args.max_skew_ps,
                        f"{latest - earliest:.1f} ps, earliest {earliest:.1f} ps at {early_pin} (at most {args.max_skew_ps:g})")

        # SLVT share of each level and of the whole
        block, _, block_netlist = args.block.partition("=")
        block_counts, _ = count_flavours(block_netlist, block, None)
        top_counts, copies = count_flavours(args.top_netlist, args.top, block)
        if copies == 0:
            raise FigureError(f"{args.top_netlist} holds no instance of {block}")
        whole = collections.Counter(top_counts)
        for flavour, count in block_counts.items():
            whole[flavour] += copies * count
        for name, counts in ((block, block_counts), (args.top, top_counts), ("overall", whole)):
            report.item(f"slvt/{name}", share(counts) <= args.max_slvt_percent,
                        f"{share(counts):.1f}% of {sum(counts.values())} cells (at most {args.max_slvt_percent:g}%)")
    except (FigureError, netlist.NetlistError, OSError, ValueError) as error:
        report.item("run", False, f"cannot judge the input: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
