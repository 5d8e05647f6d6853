#!/usr/bin/env python3
"""Count the hold buffers of a routed DEF, by what each one drives"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The timing repair names the buffers that it adds for hold hold1, hold2 and so on.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
CLASSES = ["scan input (SI)", "D input", "another hold buffer", "SRAM input", "block input", "port", "other"]


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()

    # Components: name and master
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise DefError("no COMPONENTS section")
    declared = int(found[1])
    masters = {}
    for entry in found[2].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"unparsed component entry: {' '.join(words)[:80]}")
        masters[unescape(words[1])] = words[2]
    if len(masters) != declared:
        raise DefError(f"COMPONENTS declares {declared} entries, {len(masters)} read")

    # Nets: the connections of each, up to its first option
    found = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not found:
        raise DefError("no NETS section")
    declared = int(found[1])
    nets = {}
    for entry in re.split(r";\s*\n", found[2]):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not head:
            raise DefError(f"unparsed net entry: {entry[:80]}")
        connections = head[2].split("+", 1)[0]
        nets[unescape(head[1])] = [(unescape(inst), pin) for inst, pin in
                                   re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    if len(nets) != declared:
        raise DefError(f"NETS declares {declared} entries, {len(nets)} read")
    return masters, nets


def classify(masters, nets):
    holds = {name for name in masters if HOLD_NAME.match(name)}
    for name in sorted(holds):
        if not BUFFER_MASTER.match(masters[name]):
            raise DefError(f"{name} is a {masters[name]}, not a buffer")
    counts = Counter()
    driven = set()
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst in holds and pin == "Y"]
        if not drivers:
            continue
        if len(drivers) > 1:
            raise DefError(f"net {net} has {len(drivers)} hold buffer drivers")
        sinks = [(inst, pin) for inst, pin in pins if (inst, pin) != (drivers[0], "Y")]
        if any(inst in holds for inst, _ in sinks):
            kind = "another hold buffer"
        elif any(pin == "SI" and masters.get(inst, "").startswith("SDFH") for inst, pin in sinks):
            kind = "scan input (SI)"
        elif any(pin == "D" and masters.get(inst, "").startswith(("DFF", "SDF")) for inst, pin in sinks):
            kind = "D input"
        elif any(masters.get(inst, "").startswith("fakeram") for inst, _ in sinks):
            kind = "SRAM input"
        elif any(inst != "PIN" and "_ASAP7_75t_" not in masters.get(inst, "_ASAP7_75t_") for inst, _ in sinks):
            kind = "block input"
        elif any(inst == "PIN" for inst, _ in sinks):
            kind = "port"
        else:
            kind = "other"
        counts[kind] += 1
        driven.add(drivers[0])
    unconnected = holds - driven
    if unconnected:
        raise DefError(f"{len(unconnected)} hold buffers drive no net, first {sorted(unconnected)[0]}")
    return len(holds), counts


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed DEF by what they drive")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--level", required=True, help="name printed with the count")
    parser.add_argument("--max", type=int, help="most hold buffers allowed; more fails")
    args = parser.parse_args()
    try:
        masters, nets = read_def(args.def_file)
        total, counts = classify(masters, nets)
    except (OSError, DefError) as error:
        print(f"hold buffers: {args.level}: FAIL, {error}")
        sys.exit(1)
    cells = sum(1 for master in masters.values() if not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    print(f"hold buffers: {args.level}: {total} of {cells} instances without fill and taps ({args.def_file})")
    for kind in CLASSES:
        print(f"hold buffers: {args.level}:   driving {kind:20s} {counts[kind]:6d}")
    if args.max is not None and total > args.max:
        print(f"hold buffers: {args.level}: FAIL, {total} over the target of {args.max}")
        sys.exit(1)
    if args.max is not None:
        print(f"hold buffers: {args.level}: pass, within the target of {args.max}")


if __name__ == "__main__":
    main()
