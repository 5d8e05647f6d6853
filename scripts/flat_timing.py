#!/usr/bin/env python3
"""Flat timing across both levels"""

import argparse
import os
import re
import shlex
import subprocess
import sys

from gate_sim import Report

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
INSTANCE = re.compile(r"\s+([A-Za-z_]\w*)\s+\\?(\S+)\s*\(")


class FigureError(Exception):
    pass


def by_corner(entries, what):
    found = {}
    for entry in entries:
        corner, _, value = entry.partition("=")
        if not value:
            raise FigureError(f"{what} {entry} is not CORNER=VALUE")
        found[corner] = value
    return found


def need_file(path, what):
    if not os.path.isfile(path):
        raise FigureError(f"{what} {path} does not exist")
    return os.path.abspath(path)


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def spef_cells(path):
    """Design name of a SPEF file and the cell of every instance its nets connect."""
    design = None
    names = {}
    cells = {}
    mapping = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                mapping = True
            elif line.startswith(("*PORTS", "*D_NET")):
                mapping = False
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*I ") and " *D " in line:
                words = line.split()
                instance = words[1].rpartition(":")[0]
                if instance.startswith("*"):
                    instance = names.get(instance, instance)
                cells.setdefault(instance, words[words.index("*D") + 1])
            elif mapping and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = re.sub(r"\\(.)", r"\1", name)
    return design, cells


def netlist_cells(path, module):
    """Cell of every instance in one module of a flat netlist."""
    cells = {}
    inside = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
            elif inside and (match := INSTANCE.match(line)):
                cells[match[2]] = match[1]
    if not cells:
        raise FigureError(f"{path} holds no instances of module {module}")
    return cells


def spef_mismatch(spef, netlist, level):
    """Why the SPEF file does not belong to this level's netlist, or None."""
    design, wired = spef_cells(spef)
    if design != level:
        return f"{spef} is for design {design or 'unnamed'}, not {level}"
    placed = netlist_cells(netlist, level)
    unknown = sorted(name for name in wired if name not in placed)
    changed = sorted(name for name, cell in wired.items() if name in placed and placed[name] != cell)
    if unknown or changed:
        first = unknown[:1] + [f"{name} ({wired[name]}, now {placed[name]})" for name in changed[:1]]
        return (f"{spef} names {len(unknown)} instances that {netlist} lacks and {len(changed)} of another cell, "
                f"such as {' and '.join(first)}")
    return None


def read_figures(path):
    """Slack, boundary and clock lines of one corner's figure file; every section must be there."""
    if not os.path.isfile(path):
        raise FigureError(f"the session wrote no {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise FigureError(f"{path} is cut short")
    figures = {"slack": {}, "boundary": {}, "clock": {}, "clocks": None, "annotation": None}
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "clocks" and len(words) == 2:
            figures["clocks"] = words[1]
        elif words[0] in ("setup", "hold") and len(words) == 3:
            figures["slack"][words[0]] = (float(words[1]), float(words[2]))
        elif words[0] == "boundary" and len(words) == 4 and words[3] == "none":
            figures["boundary"][(words[1], words[2])] = None
        elif words[0] == "boundary" and len(words) == 6:
            figures["boundary"][(words[1], words[2])] = (float(words[3]), words[4], words[5])
        elif words[0] == "annotation" and len(words) == 4:
            figures["annotation"] = (int(words[1]), int(words[2]), words[3])
        elif words[0] == "clock" and len(words) >= 4:
            figures["clock"][words[1]] = words[2:]
        else:
            raise FigureError(f"{path}: line cannot be read: {line}")
    missing = [side for side in ("setup", "hold") if side not in figures["slack"]]
    missing += [f"boundary {side} {direction}" for side in ("setup", "hold") for direction in ("into", "out_of")
                if (side, direction) not in figures["boundary"]]
    if not figures["clock"]:
        missing.append("clock")
    if figures["clocks"] not in ("ideal", "propagated"):
        missing.append("clocks")
    if figures["annotation"] is None:
        missing.append("annotation")
    if missing:
        raise FigureError(f"{path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Time the top flat with every engine copy, at each corner, in the mode of the constraints given.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block", required=True, help="NAME=NETLIST of the hardened block")
    parser.add_argument("--corner", action="append", required=True, help="corner to time; may repeat")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILES, the cell and macro views of a corner")
    parser.add_argument("--sdc", action="append", required=True, help="the top's constraints; later files may add to them")
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=SPEF of the top; without it the check fails")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=SPEF of the block, read for every copy; without it the check fails")
    parser.add_argument("--ideal-clocks", action="store_true", help="time before the clock tree; the check then fails")
    parser.add_argument("--timer", required=True, help="timer command; {script} is filled in")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hold-target-ps", type=float, default=0.0, help="least hold slack that passes; default 0")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        print(f"flat_timing: {args.top} from {args.top_netlist}", flush=True)
        os.makedirs(args.work, exist_ok=True)
        block, _, block_netlist = args.block.partition("=")
        netlists = [need_file(block_netlist, "block netlist"), need_file(args.top_netlist, "top netlist")]
        sdc = [need_file(path, "constraints") for path in args.sdc]
        liberty = by_corner(args.liberty, "--liberty")
        unread = []
        top_spef = by_corner(args.top_spef, "--top-spef")
        block_spef = by_corner(args.block_spef, "--block-spef")

        # Parasitics of each level against its netlist
        foreign = 0
        for level, netlist, given in ((block, netlists[0], block_spef), (args.top, netlists[1], top_spef)):
            for corner in args.corner:
                if corner not in given:
                    continue
                print(f"comparing {given[corner]} with {netlist}", flush=True)
                problem = spef_mismatch(need_file(given[corner], "parasitics"), netlist, level)
                report.item(f"spef/{level}/{corner}", problem is None, problem or "every instance it names has its cell in the netlist")
                foreign += problem is not None
        if foreign:
            raise FigureError("parasitics that do not belong to the netlists are not timed")

        for corner in args.corner:
            if corner not in liberty:
                raise FigureError(f"no views for corner {corner}")
            libraries = [need_file(path, "view") for path in liberty[corner].split()]
            spef = tuple(need_file(given[corner], "parasitics") if corner in given else "" for given in (top_spef, block_spef))
            unread += [f"{level} at {corner}" for level, path in zip((args.top, block), spef) if not path]

            # Run one session for the corner
            settings = os.path.join(args.work, f"settings_{corner}.tcl")
            with open(settings, "w") as stream:
                stream.write(f"set flat(corner) {corner}\n")
                stream.write(f"set flat(out) {{{os.path.abspath(args.work)}}}\n")
                stream.write(f"set flat(threads) {args.threads}\n")
                stream.write(f"set flat(ideal) {int(args.ideal_clocks)}\n")
                stream.write(f"set flat(top) {args.top}\n")
                stream.write(f"set flat(block) {block}\n")
                stream.write(f"set flat(liberty) {tcl_list(libraries)}\n")
                stream.write(f"set flat(netlists) {tcl_list(netlists)}\n")
                stream.write(f"set flat(sdc) {tcl_list(sdc)}\n")
                stream.write(f"set flat(top_spef) {{{spef[0]}}}\n")
                stream.write(f"set flat(block_spef) {{{spef[1]}}}\n")
            figure_file = os.path.join(args.work, f"figures_{corner}.txt")
            if os.path.exists(figure_file):
                os.remove(figure_file)
            log_path = os.path.join(args.work, f"flat_{corner}.log")
            command = [word.format(script=SCRIPT) for word in shlex.split(args.timer)]
            print(f"timing corner {corner}", flush=True)
            with open(log_path, "w") as log:
                status = subprocess.run(command, env=dict(os.environ, FLAT_SETTINGS=os.path.abspath(settings)),
                                        stdout=log, stderr=subprocess.STDOUT).returncode
            text = open(log_path, errors="replace").read()
            for line in text.splitlines():
                if line.startswith("flat: "):
                    print(line, flush=True)
            if status != 0 or re.search(r"^Error", text, re.M):
                raise FigureError(f"the timer stopped with status {status}; see {log_path}")

            # Judge the corner
            figures = read_figures(figure_file)
            if all(spef):
                bare, partial, first = figures["annotation"]
                report.item(f"annotation/{corner}", not bare and not partial,
                            f"{bare} drivers of loaded nets have no parasitics and {partial} have them in part, such as {first}"
                            if bare or partial else "every loaded net has parasitics")
            for side in ("setup", "hold"):
                worst, total = figures["slack"][side]
                target = args.hold_target_ps if side == "hold" else 0.0
                report.item(f"{side}/{corner}", worst >= target,
                            f"worst {worst:.1f} ps against {target:g} ps, total negative {total:.1f} ps")
            for (side, direction), found in sorted(figures["boundary"].items()):
                name = f"boundary/{side}/{direction.replace('_', ' ')}/{corner}".replace(" ", "_")
                if found is None:
                    report.item(name, False, "no timed path crosses the boundary this way")
                else:
                    slack, start, end = found
                    report.item(name, slack >= 0, f"{slack:.1f} ps from {start} to {end}")
        report.item("clocks", not args.ideal_clocks, "propagated through the tree" if not args.ideal_clocks
                    else "ideal, so the figures above leave out the clock tree")
        report.item("parasitics", not unread, "both levels read with their extracted parasitics" if not unread
                    else f"none read for {', '.join(unread)}, so the figures above are estimates without those wires")
    except (FigureError, OSError, ValueError) as error:
        report.item("run", False, f"cannot judge the input: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
