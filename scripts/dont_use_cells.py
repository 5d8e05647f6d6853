#!/usr/bin/env python3
"""Cells of the don't-use list in a routed level"""

import argparse
import collections
import fnmatch
import os
import re
import sys

import netlist
from gate_sim import Report

# Leave out fill, decaps and taps. The fill step places FILLERxp5, which the list's F*xp* pattern matches, but the
# list is meant for the cells that synthesis and repair may pick.
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def def_cells(path):
    """Master of every component of a DEF."""
    declared = None
    entries = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: cannot read the COMPONENTS header")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            entries.append(line)
        else:
            if declared is None:
                raise InputError(f"{path} has no COMPONENTS section")
            raise InputError(f"{path}: COMPONENTS has no END COMPONENTS")
    cells = []
    for entry in "".join(entries).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component entry: {' '.join(words)[:80]}")
        cells.append(words[2])
    if len(cells) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} entries, {len(cells)} read")
    return cells


def netlist_cells(path):
    """Cell of every instance in every module of a netlist."""
    modules = netlist.read_netlist(path)
    return [instance.cell for module in modules.values() for instance in module.instances]


def main():
    parser = argparse.ArgumentParser(description="Count the instances whose cell is on the layout's don't-use list.")
    parser.add_argument("--level", required=True, help="name printed with each item")
    parser.add_argument("--dont-use", nargs="*", default=[], help="glob patterns of the list")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="routed DEF; may repeat")
    parser.add_argument("--netlist", action="append", default=[], help="routed netlist; may repeat")
    args = parser.parse_args()

    report = Report()
    patterns = [pattern for pattern in args.dont_use if pattern.strip()]
    if not patterns:
        report.item("patterns", False, "no don't-use pattern given, so nothing could be found")
    inputs = [("def", path) for path in args.defs] + [("netlist", path) for path in args.netlist]
    if not inputs:
        report.item("run", False, "no DEF or netlist given")
    kinds = collections.Counter(kind for kind, _ in inputs)
    seen = collections.Counter()

    for kind, path in inputs:
        seen[kind] += 1
        name = f"{args.level}/{kind}" + (f"{seen[kind]}" if kinds[kind] > 1 else "")
        print(f"dont_use: {args.level}: reading {path}", flush=True)
        try:
            if not os.path.isfile(path):
                raise InputError(f"{path} does not exist")
            cells = def_cells(path) if kind == "def" else netlist_cells(path)
        except (InputError, OSError, netlist.NetlistError) as error:
            report.item(name, False, f"cannot count: {error}")
            continue

        # Count the listed cells among the placed logic
        logic = [cell for cell in cells if not PHYSICAL_CELL.match(cell)]
        if not logic:
            report.item(name, False, f"{path} holds no instance besides fill and taps")
            continue
        listed = collections.Counter(cell for cell in logic
                                     if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns))
        total = sum(listed.values())
        detail = f"{total} of {len(logic)} instances on the list in {path}"
        if listed:
            most = ", ".join(f"{cell} {count}" for cell, count in listed.most_common(5))
            detail += f", {len(listed)} cell type{'s' if len(listed) > 1 else ''}, most {most}"
        report.item(name, total == 0, detail)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
