#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import json
import os
import random
import re
import sys

import gate_sim
import netlist

SCAN_FLOP = re.compile(r"^SDF")
# Spare flops stay off the chains, with every input tied, until an ECO takes one into use.
SPARE = re.compile(r"^spare_g\d+_")
PASS_CELL = re.compile(r"^(BUF|HB\d|CKINV|INV|DLL|DHL)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
PASS_INPUT = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A", "DLL": "D", "DHL": "D"}
MARGIN_CYCLES = 200


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.fault = None


def pass_input(cell):
    for prefix, pin in PASS_INPUT.items():
        if cell.startswith(prefix):
            return pin
    raise netlist.NetlistError(f"no input known for {cell}")


def scan_sinks(connectivity, net, block_names):
    """Scan inputs, block scan inputs and scan outputs that a net reaches through buffers, inverters and lockup latches."""
    found, waiting, seen = [], [(net, 0)], set()
    while waiting:
        net, inversions = waiting.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            if instance == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("end", instance, pin, inversions))
                continue
            cell = connectivity.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif cell in block_names and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inversions))
            elif PASS_CELL.match(cell) and pin == pass_input(cell):
                step = inversions + bool(INVERTING_CELL.match(cell))
                for name, value in connectivity.pin_nets[instance].items():
                    if connectivity.driver.get(value) == (instance, name):
                        waiting.append((value, step))
    return found


def trace_chains(connectivity, count, block_chains):
    """Follow every chain from its scan_in bit to its scan_out bit."""
    chains = []
    seen = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = connectivity.find(f"scan_in[{index}]")
        for _ in range(len(connectivity.cells) + 2):
            hops = scan_sinks(connectivity, net, block_chains)
            if len(hops) != 1:
                chain.fault = f"{'forks' if hops else 'stops'} at net {net} after {chain.flops} flops"
                break
            kind, instance, pin, inversions = hops[0]
            chain.inversions += inversions
            if kind == "end":
                if pin != f"scan_out[{index}]":
                    chain.fault = f"ends at {pin}"
                break
            if (instance, pin) in seen:
                chain.fault = f"meets {instance}/{pin} of chain {seen[(instance, pin)]} again"
                break
            seen[(instance, pin)] = index
            if kind == "flop":
                chain.flops += 1
                chain.inversions += 1
                net = connectivity.net_of(instance, "QN")
            else:
                inner = block_chains[connectivity.cells[instance]][int(pin[8:-1])]
                if inner.fault:
                    chain.fault = f"passes {instance}, whose chain {inner.index} {inner.fault}"
                    break
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                net = connectivity.net_of(instance, pin.replace("scan_in", "scan_out"))
    return chains, seen


def expected_flops(module, block_chains):
    """Scan flops of the level itself, scan flops inside its blocks, and the blocks' chains."""
    own = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell) and not SPARE.match(instance.name))
    inside = sum(chain.flops for instance in module.instances if instance.cell in block_chains
                 for chain in block_chains[instance.cell])
    inner_chains = sum(len(block_chains[instance.cell]) for instance in module.instances if instance.cell in block_chains)
    return own, inside, inner_chains


def write_bench(path, module, clocks, cycles, seed):
    """A testbench that shifts random bits into every chain with scan_en high and prints what leaves."""
    width = len(module.bits_of("scan_in"))
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(os.path.join(os.path.dirname(path), "pattern.mem"), "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines += gate_sim.declare_ports(module, clocks)
    lines += [
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "",
        "  // Clocks at the shift period, in phase",
    ]
    lines += [f"  always #5 {clock} = ~{clock};" for clock in clocks]
    lines += [
        "",
        "  // Shift, sampling each output before the next rising edge",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        "    scan_en = 1'b1;",
        "    #2;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        '      $display("shift %0d %b", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "      if (cycle % 1000 == 999)",
        '        $display("progress %0d cycles", cycle + 1);',
        "      #10;",
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
    ]
    lines += gate_sim.instantiate(module)
    lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return patterns


def judge_outputs(log, patterns, cycles):
    """Length and inversion of each chain as seen at its scan output."""
    seen = [[] for _ in patterns]
    for match in re.finditer(r"^shift (\d+) ([01xXzZ]+)\s*$", log, re.M):
        bits = match[2].lower()
        if len(bits) != len(patterns):
            raise gate_sim.SimulationError(f"a line of the log holds {len(bits)} scan outputs, not {len(patterns)}")
        for chain in range(len(patterns)):
            seen[chain].append(bits[len(bits) - 1 - chain])
    if "shift done" not in log or any(len(values) != cycles for values in seen):
        raise gate_sim.SimulationError(f"the simulation stopped before {cycles} shift cycles")
    results = []
    for chain, values in enumerate(seen):
        length = next((cycle for cycle, value in enumerate(values) if value in "01"), None)
        if length is None:
            results.append((None, None, "never a known value at the output"))
            continue
        inverted = int(values[length]) ^ patterns[chain][0]
        wrong = [cycle for cycle in range(length, cycles) if values[cycle] != str(patterns[chain][cycle - length] ^ inverted)]
        text = f"{len(wrong)} of {cycles - length} bits differ, first at cycle {wrong[0]}" if wrong else ""
        results.append((length, inverted, text))
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a netlist and compare what leaves.")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block inside; may repeat")
    parser.add_argument("--chains", type=int, required=True, help="chains of the level")
    parser.add_argument("--block-chains", type=int, default=4, help="chains of each block")
    parser.add_argument("--clock", action="append", required=True, help="clock port; all run at the shift period")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro; may repeat")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--simulator", required=True, help="simulator command; {files} and {top} are filled in")
    parser.add_argument("--chain-file", help="the flow's record of each chain's length and inversion, to compare with")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    report = gate_sim.Report()
    try:
        print(f"scan_shift: {args.top} from {args.netlist}", flush=True)
        os.makedirs(args.work, exist_ok=True)
        cell_pins = netlist.read_cell_pins(args.cells, args.model)
        modules = netlist.read_netlist(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"{args.netlist} has no module {args.top}")
        module = modules[args.top]

        # Trace the chains of each block, then of the level
        block_modules, block_chains, block_files = {}, {}, []
        for entry in args.block:
            name, _, path = entry.partition("=")
            if not path:
                raise netlist.NetlistError(f"--block {entry} is not NAME=NETLIST")
            block = netlist.read_netlist(path).get(name)
            if block is None:
                raise netlist.NetlistError(f"{path} has no module {name}")
            block_modules[name] = block
            block_files.append(path)
            chains, _ = trace_chains(netlist.Connectivity(block, cell_pins, {}), args.block_chains, {})
            block_chains[name] = chains
            lengths = ", ".join(str(chain.flops) if not chain.fault else "broken" for chain in chains)
            print(f"{name}: chains of {lengths} flops", flush=True)
        connectivity = netlist.Connectivity(module, cell_pins, block_modules)
        chains, seen = trace_chains(connectivity, args.chains, block_chains)
        for chain in chains:
            report.item(f"trace/{chain.index}", chain.fault is None,
                        f"{chain.flops} flops, {chain.inversions % 2 and 'inverting' or 'not inverting'}" if chain.fault is None else chain.fault)
        own, inside, inner_chains = expected_flops(module, block_chains)
        on_chains = sum(1 for _, pin in seen if pin == "SI")
        blocks_on_chains = sum(1 for _, pin in seen if pin.startswith("scan_in["))
        text = f"{on_chains} of {own} scan flops of {args.top} on a chain"
        if inner_chains:
            text += f", {blocks_on_chains} of {inner_chains} block chains with {inside} flops"
        report.item("trace/flops", on_chains == own and blocks_on_chains == inner_chains, text)

        # Read what the flow recorded
        recorded = None
        if args.chain_file:
            entries = json.load(open(args.chain_file)).get("chains", [])
            recorded = {int(entry["chain"]): (int(entry["flops"]), int(entry["inverting"])) for entry in entries}
            print(f"compared with {args.chain_file}: {len(recorded)} chains", flush=True)

        # Shift through every chain
        longest = max([chain.flops for chain in chains if chain.fault is None] + [(own + inside) // args.chains])
        cycles = longest + MARGIN_CYCLES
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        print(f"simulating {cycles} shift cycles", flush=True)
        patterns = write_bench(bench, module, args.clock, cycles, args.seed)
        log = gate_sim.simulate(args, [args.netlist] + block_files, bench, "scan_shift_tb")
        results = judge_outputs(log, patterns, cycles)
        for chain, (length, inverted, problem) in zip(chains, results):
            if length is None:
                report.item(f"shift/{chain.index}", False, problem)
                continue
            agrees = chain.fault is None and length == chain.flops and inverted == chain.inversions % 2
            text = f"{length} cycles, {'inverted' if inverted else 'not inverted'}"
            if problem:
                text += f", {problem}"
            elif chain.fault is None and not agrees:
                text += f", but the netlist gives {chain.flops} flops, {'inverting' if chain.inversions % 2 else 'not inverting'}"
            if recorded is not None:
                if recorded.get(chain.index) != (length, inverted):
                    agrees = False
                    flops, inverting = recorded.get(chain.index, (None, None))
                    text += f", but the flow recorded {flops} flops, inverting {inverting}"
                else:
                    text += ", as the flow recorded"
            report.item(f"shift/{chain.index}", agrees and not problem, text)
    except (netlist.NetlistError, gate_sim.SimulationError, OSError, ValueError, KeyError, TypeError) as error:
        report.item("run", False, f"cannot judge the input: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
