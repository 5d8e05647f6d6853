#!/usr/bin/env python3
# Room for the replacements

import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (Decimal(words[1]), Decimal(words[3]))
            elif name and words == ["END", name]:
                name = None
    return sizes


def read_table(path):
    added = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        banned, kind, cells = line.split("\t")
        added[banned] = [cells] if kind == "swap" else [entry.split(":")[1] for entry in cells.split(";")]
    if not added:
        sys.exit(f"room: no row in {path}")
    return added


def area(sizes, master):
    if master not in sizes:
        sys.exit(f"room: {master} has no LEF size")
    width, height = sizes[master]
    return width * height


def main():
    parser = argparse.ArgumentParser(description="Area the replacement table adds to a placed design, and the "
                                                 "filler area near the banned instances.")
    parser.add_argument("defs", nargs="+", type=Path)
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path, help="updated platform folder, for the cell LEFs")
    parser.add_argument("--window", type=Decimal, default=Decimal(5), help="bin edge in um")
    args = parser.parse_args()

    table = read_table(args.table)
    sizes = read_sizes(sorted((args.kit / "lef").glob("asap7sc7p5t_*.lef")))
    added = {banned: sum(area(sizes, master) for master in masters) - area(sizes, banned)
             for banned, masters in table.items()}

    for path in args.defs:
        text = path.read_text()
        design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not design or not units or not section:
            sys.exit(f"room: {path} lacks DESIGN, UNITS or COMPONENTS")
        scale = Decimal(units.group(1))
        components = COMPONENT.findall(section.group(2))
        if len(components) != int(section.group(1)):
            sys.exit(f"room: {path}: {len(components)} placed components read of {section.group(1)}")
        print(f"room: {design.group(1)}: {len(components)} components", flush=True)

        # Demand and supply per bin
        counts = Counter()
        demand = defaultdict(Decimal)
        supply = defaultdict(Decimal)
        fillers = Decimal(0)
        decaps = Decimal(0)
        for _, master, x, y, _ in components:
            kind = "filler" if master.startswith("FILLER") else "decap" if master.startswith("DECAP") else None
            if master not in table and not kind:
                continue
            width, height = sizes.get(master, (None, None))
            if width is None:
                sys.exit(f"room: {master} has no LEF size")
            key = (int((Decimal(x) / scale + width / 2) // args.window),
                   int((Decimal(y) / scale + height / 2) // args.window))
            if master in table:
                counts[master] += 1
                demand[key] += added[master]
            else:
                supply[key] += width * height
                fillers += width * height if kind == "filler" else 0
                decaps += width * height if kind == "decap" else 0

        print(f"{'banned cell':30} {'count':>6} {'each um2':>9} {'added um2':>10}")
        for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"{master:30} {count:6d} {added[master]:+9.5f} {count * added[master]:+10.3f}")
        total = sum(demand.values())
        near = {(x + dx, y + dy) for x, y in demand for dx in (-1, 0, 1) for dy in (-1, 0, 1)}
        short_own = sum(1 for key, need in demand.items() if need > supply[key])
        short_near = 0
        worst = Decimal(0)
        for x, y in demand:
            need = sum(demand.get((x + dx, y + dy), 0) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
            room = sum(supply.get((x + dx, y + dy), 0) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
            short_near += need > room
            if room:
                worst = max(worst, need / room)
        print(f"room: {design.group(1)}: {sum(counts.values())} banned instances add {total:.3f} um2")
        print(f"room: {design.group(1)}: filler {fillers:.3f} um2 and decap {decaps:.3f} um2 in the whole design, "
              f"{sum(supply.get(key, 0) for key in near):.3f} um2 of both within one {args.window} um bin "
              f"of a banned instance")
        print(f"room: {design.group(1)}: {len(demand)} bins of {args.window} um hold banned instances, "
              f"{short_own} need more than their own filler and decap, {short_near} more than their 3x3 "
              f"neighbourhood, highest neighbourhood use {100 * worst:.1f}%")


if __name__ == "__main__":
    main()
