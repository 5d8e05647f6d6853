#!/usr/bin/env python3
"""Output port slews of a routed level"""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

import netlist
from gate_sim import Report

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_slew.tcl")


class FigureError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise FigureError(f"{what} {path} does not exist")
    return os.path.abspath(path)


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def spef_design(path):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50 or line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
    return None


def read_slews(path):
    """Rise and fall slew, driver, cell and parasitics flag of each port the session wrote."""
    if not os.path.isfile(path):
        raise FigureError(f"the session wrote no {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise FigureError(f"{path} is cut short")
    if lines[0] != "time 1ps":
        raise FigureError(f"{path} gives times in {lines[0].partition(' ')[2] or 'no unit'}, not in ps")
    ports = {}
    for line in lines[1:-1]:
        words = line.split()
        if len(words) != 7 or words[0] != "port" or words[6] not in ("0", "1"):
            raise FigureError(f"{path}: line cannot be read: {line}")
        slews = []
        for word in words[2:4]:
            value = None if word == "none" else float(word)
            slews.append(value if value is not None and math.isfinite(value) else None)
        ports[words[1]] = {"rise": slews[0], "fall": slews[1], "driver": words[4], "cell": words[5],
                           "annotated": words[6] == "1"}
    return ports


def main():
    parser = argparse.ArgumentParser(description="Hold the slew at every output port of a routed level to a target, "
                                     "timed on its extracted wires with the constraints' port load.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="cell and macro views of the corner, separated by spaces")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the level at the same corner")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of the level; may repeat")
    parser.add_argument("--max-slew-ps", type=float, required=True)
    parser.add_argument("--timer", required=True, help="timer command; {script} is filled in")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        print(f"port_slew: {args.top} from {args.netlist}", flush=True)
        os.makedirs(args.work, exist_ok=True)
        netlist_path = need_file(args.netlist, "netlist")
        spef = need_file(args.spef, "parasitics")
        sdc = [need_file(path, "constraints") for path in args.sdc]
        libraries = [need_file(path, "view") for path in args.liberty.split()]
        if not libraries:
            raise FigureError("no views given")
        design = spef_design(spef)
        if design != args.top:
            raise FigureError(f"{spef} is for design {design or 'unnamed'}, not {args.top}")

        # Output ports that the netlist declares
        module = netlist.read_netlist(netlist_path).get(args.top)
        if module is None:
            raise FigureError(f"{netlist_path} has no module {args.top}")
        expected = module.port_bits("output")
        if not expected:
            raise FigureError(f"module {args.top} of {netlist_path} has no output port")
        print(f"port_slew: {len(expected)} output ports in the netlist", flush=True)

        # Run the session
        settings = os.path.join(args.work, "settings.tcl")
        with open(settings, "w") as stream:
            stream.write(f"set slew(out) {{{os.path.abspath(args.work)}}}\n")
            stream.write(f"set slew(threads) {args.threads}\n")
            stream.write(f"set slew(top) {args.top}\n")
            stream.write(f"set slew(liberty) {tcl_list(libraries)}\n")
            stream.write(f"set slew(netlist) {{{netlist_path}}}\n")
            stream.write(f"set slew(spef) {{{spef}}}\n")
            stream.write(f"set slew(sdc) {tcl_list(sdc)}\n")
        figure_file = os.path.join(args.work, "slews.txt")
        if os.path.exists(figure_file):
            os.remove(figure_file)
        log_path = os.path.join(args.work, "port_slew.log")
        command = [word.format(script=SCRIPT) for word in shlex.split(args.timer)]
        print(f"timing {args.top} with {os.path.basename(spef)}", flush=True)
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=dict(os.environ, PORT_SLEW_SETTINGS=os.path.abspath(settings)),
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        text = open(log_path, errors="replace").read()
        for line in text.splitlines():
            if line.startswith("port_slew: "):
                print(line, flush=True)
        if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
            raise FigureError(f"the timer stopped with status {status}; see {log_path}")
        ports = read_slews(figure_file)

        # Judge each port
        for name in expected:
            found = ports.get(name)
            if found is None:
                report.item(f"slew/{name}", False, "the timer reported nothing for this port")
                continue
            driven = f"driven by {found['driver']} ({found['cell']})"
            if found["rise"] is None or found["fall"] is None:
                report.item(f"slew/{name}", False, f"no slew reported, {driven}")
                continue
            worst = max(found["rise"], found["fall"])
            report.item(f"slew/{name}", worst <= args.max_slew_ps,
                        f"{worst:.1f} ps (rise {found['rise']:.1f}, fall {found['fall']:.1f}) against "
                        f"{args.max_slew_ps:g} ps, {driven}")

        # Every port reported, and each port net with its parasitics
        unreported = [name for name in expected if name not in ports or None in (ports[name]["rise"], ports[name]["fall"])]
        unknown = sorted(name for name in ports if name not in expected)
        bare = [name for name in expected if name in ports and not ports[name]["annotated"]]
        problems = []
        if unreported:
            problems.append(f"{len(unreported)} ports without a slew, such as {unreported[0]}")
        if unknown:
            problems.append(f"{len(unknown)} ports that the netlist lacks, such as {unknown[0]}")
        if bare:
            problems.append(f"{len(bare)} port nets with no or partial parasitics, such as {bare[0]}")
        timed = [(max(ports[name]["rise"], ports[name]["fall"]), name) for name in expected if name not in unreported]
        worst = max(timed, default=(0.0, "none"))
        report.item("ports", not problems, "; ".join(problems) if problems else
                    f"all {len(expected)} output ports reported with their parasitics, worst {worst[0]:.1f} ps at {worst[1]}")
    except (FigureError, OSError, ValueError, netlist.NetlistError) as error:
        report.item("run", False, f"cannot judge the input: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
