#!/usr/bin/env python3
"""Unknown control outputs after reset"""

import argparse
import fnmatch
import os
import re
import sys

import gate_sim
import netlist


def parse_pairs(entries, what):
    pairs = {}
    for entry in entries:
        name, _, value = entry.partition("=")
        if not value:
            raise ValueError(f"{what} {entry} is not NAME=VALUE")
        pairs[name] = value
    return pairs


def write_bench(path, module, clocks, resets, outputs, ties, cycles):
    """A testbench that holds each reset for its minimum length, releases it and watches the outputs with idle inputs."""
    main_clock = next(iter(clocks))
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    lines += gate_sim.declare_ports(module, list(clocks), ties)
    lines += [f"  int unknown_{index};" for index in range(len(outputs))]
    lines += [f"  int samples_{index};" for index in range(len(outputs))]
    lines += [f"  int first_{index} = -1;" for index in range(len(outputs))]
    lines += ["  int cycle;", "  bit watching;", "", "  initial $timeformat(-9, 3, \" ns\", 0);", "", "  // Clocks"]
    for clock, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {clock} = ~{clock};")

    # Resets: asserted from the start, released after their minimum length
    lines += ["", "  // Resets"]
    for reset, (count, clock) in resets.items():
        lines += [
            "  initial begin",
            f"    {reset} = 1'b0;",
            f"    repeat ({count}) @(posedge {clock});",
            f"    @(negedge {clock});",
            f"    {reset} = 1'b1;",
            f'    $display("reset {reset} released at %0t after {count} cycles of {clock}", $time);',
            "  end",
        ]

    # Watch every control output on each falling edge
    lines += ["", "  // Watch the control outputs"]
    for clock in clocks:
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (watching) begin")
        for index, output in enumerate(outputs):
            lines += [
                f"      samples_{index}++;",
                f"      if ($isunknown({output})) begin",
                f"        unknown_{index}++;",
                f"        if (first_{index} < 0)",
                f"          first_{index} = cycle;",
                "      end",
            ]
        lines += ["    end", "  end"]

    released = " && ".join(f"{reset} === 1'b1" for reset in resets)
    lines += [
        "",
        "  // Run with idle inputs after the last release",
        "  initial begin",
        f"    wait ({released});",
        "    watching = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(posedge {main_clock});",
        "      if (cycle % 50 == 49)",
        '        $display("progress %0d cycles", cycle + 1);',
        "    end",
        "    watching = 1'b0;",
    ]
    for index, output in enumerate(outputs):
        lines.append(f'    $display("output {output} samples %0d unknown %0d first %0d", samples_{index}, unknown_{index}, first_{index});')
    lines += ['    $display("xcheck done");', "    $finish;", "  end", ""]
    lines += gate_sim.instantiate(module)
    lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Simulate a netlist from unknown state through its resets and look for unknown control outputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block inside; may repeat")
    parser.add_argument("--clock", action="append", required=True, help="NAME=PERIOD_NS; the first sets the cycle count")
    parser.add_argument("--reset", action="append", required=True, help="NAME=CYCLES:CLOCK, an active-low reset and its minimum length")
    parser.add_argument("--output", action="append", required=True, help="pattern of control outputs; each must match one")
    parser.add_argument("--tie", action="append", default=[], help="NAME=VALUE for an input that idles at another value than 0")
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro; may repeat")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command; {files} and {top} are filled in")
    args = parser.parse_args()

    report = gate_sim.Report()
    try:
        print(f"xcheck: {args.top} from {args.netlist}", flush=True)
        os.makedirs(args.work, exist_ok=True)
        module = netlist.read_netlist(args.netlist).get(args.top)
        if module is None:
            raise netlist.NetlistError(f"{args.netlist} has no module {args.top}")
        block_files = []
        for entry in args.block:
            name, _, path = entry.partition("=")
            if not path or name not in netlist.read_netlist(path):
                raise netlist.NetlistError(f"--block {entry} does not name a module in a netlist")
            block_files.append(path)

        clocks = {name: float(value) for name, value in parse_pairs(args.clock, "--clock").items()}
        resets = {}
        for name, value in parse_pairs(args.reset, "--reset").items():
            count, _, clock = value.partition(":")
            if clock not in clocks:
                raise ValueError(f"reset {name} counts cycles of {clock!r}, which is not a given clock")
            resets[name] = (int(count), clock)
        for port in list(clocks) + list(resets):
            if module.directions.get(port) != "input":
                raise netlist.NetlistError(f"{args.top} has no input {port}")
        ties = parse_pairs(args.tie, "--tie")

        # Pick the control outputs
        outputs = [port for port in module.ports if module.directions[port] == "output"]
        chosen = []
        for pattern in args.output:
            matches = [port for port in outputs if fnmatch.fnmatchcase(port, pattern)]
            if not matches:
                raise ValueError(f"no output of {args.top} matches {pattern}")
            chosen += [port for port in matches if port not in chosen]
        print(f"watching {len(chosen)} outputs: {', '.join(chosen)}", flush=True)

        bench = os.path.join(args.work, "xcheck_tb.sv")
        write_bench(bench, module, clocks, resets, chosen, ties, args.cycles)
        log = gate_sim.simulate(args, [args.netlist] + block_files, bench, "xcheck_tb")
        for line in re.findall(r"^reset .*$", log, re.M):
            print(line, flush=True)
        if "xcheck done" not in log:
            raise gate_sim.SimulationError("the simulation stopped before the last cycle")

        # Judge each output
        found = {match[1]: (int(match[2]), int(match[3]), int(match[4]))
                 for match in re.finditer(r"^output (\S+) samples (\d+) unknown (\d+) first (-?\d+)\s*$", log, re.M)}
        for port in chosen:
            if port not in found:
                report.item(f"output/{port}", False, "the log has no line for it")
                continue
            samples, unknown, first = found[port]
            if samples == 0:
                report.item(f"output/{port}", False, "never sampled")
            elif unknown:
                report.item(f"output/{port}", False, f"unknown in {unknown} of {samples} samples, first in cycle {first} after the release")
            else:
                report.item(f"output/{port}", True, f"known in all {samples} samples over {args.cycles} cycles")
    except (netlist.NetlistError, gate_sim.SimulationError, OSError, ValueError) as error:
        report.item("run", False, f"cannot judge the input: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
