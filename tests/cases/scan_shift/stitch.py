#!/usr/bin/env python3
"""Test stitch of an unstitched netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import netlist  # noqa: E402

PASS_CELL = re.compile(r"^(BUF|HB\d|CKINV|INV)")


def clock_port(connectivity, net):
    """The clock port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PORT":
            return pin
        cell = connectivity.cells[instance]
        if cell.startswith("ICG"):
            net = connectivity.net_of(instance, "CLK")
        elif PASS_CELL.match(cell):
            net = connectivity.net_of(instance, "A")
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description="Stitch the scan flops of a netlist in file order, to make inputs for the scan shift check.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block; its chains must be stitched")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block-chains", type=int, default=4)
    parser.add_argument("--side-clock", default="reg_clk", help="clock whose flops make up the last chain at a top")
    args = parser.parse_args()

    print(f"stitch: reading {args.netlist}", flush=True)
    cell_pins = netlist.read_cell_pins(args.cells, args.model)
    blocks = {}
    for path in args.block:
        blocks.update(netlist.read_netlist(path))
    module = netlist.read_netlist(args.netlist)[args.top]
    connectivity = netlist.Connectivity(module, cell_pins, blocks)

    # Sort the scan flops into chains
    flops = [instance for instance in module.instances if instance.cell.startswith("SDF")]
    engines = sorted((instance for instance in module.instances if instance.cell in blocks), key=lambda instance: instance.name)
    chains = [[] for _ in range(args.chains)]
    if engines:
        side = [flop for flop in flops if clock_port(connectivity, connectivity.net_of(flop.name, "CLK")) == args.side_clock]
        main_flops = [flop for flop in flops if flop not in side]
        main_chains = args.chains - 1
        for index, flop in enumerate(main_flops):
            chains[index * main_chains // len(main_flops)].append(flop)
        chains[-1] = side
    else:
        for index, flop in enumerate(flops):
            chains[index * args.chains // len(flops)].append(flop)
    print(f"stitch: {len(flops)} scan flops and {len(engines)} blocks into {args.chains} chains", flush=True)

    # Work out every new connection
    new_si = {}
    new_block_scan_in = {}
    scan_out_source = {}
    for chain, members in enumerate(chains):
        net = f"scan_in[{chain}]"
        if engines and chain < len(engines):
            engine = engines[chain]
            inputs = [net]
            for index in range(args.block_chains - 1):
                inputs.append(connectivity.net_of(engine.name, f"scan_out[{index}]"))
            new_block_scan_in[engine.name] = list(reversed(inputs))
            net = connectivity.net_of(engine.name, f"scan_out[{args.block_chains - 1}]")
        for flop in members:
            new_si[flop.name] = net
            net = connectivity.net_of(flop.name, "QN")
            if net is None:
                raise SystemExit(f"stitch: {flop.name} has no QN net")
        scan_out_source[f"scan_out[{chain}]"] = net

    # Replace whatever drives each scan output, a tie before stitching or the old chain's end after it
    out_drivers = {}
    for port in scan_out_source:
        driver = connectivity.driver.get(connectivity.find(port))
        if driver is None or driver[0] == "PORT":
            raise SystemExit(f"stitch: {port} has no cell driving it")
        out_drivers[driver[0]] = port

    # Rewrite the statements
    text = open(args.netlist).read()
    statements = text.split(";")
    done = 0
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            continue
        name = netlist.name_of(match[2])
        if name in new_si:
            statement, count = re.subn(r"\.SI\([^)]*\)", lambda _: f".SI({escape(new_si[name])})", statement)
            done += count
        elif name in new_block_scan_in:
            bits = ", ".join(escape(bit) for bit in new_block_scan_in[name])
            statement, count = re.subn(r"\.scan_in\(\{[^}]*\}\)", lambda _: f".scan_in({{{bits}}})", statement)
            done += count
        elif name in out_drivers:
            port = out_drivers[name]
            statement = re.sub(r"\S+\s+(\\\S+|\S+)\s*\(.*", f"BUFx2_ASAP7_75t_R stitch_{port[9:-1]}_out (.A({escape(scan_out_source[port])}), .Y({port}))",
                               statement, flags=re.S)
            done += 1
        statements[index] = statement
    wanted = len(new_si) + len(new_block_scan_in) + len(scan_out_source)
    if done != wanted:
        raise SystemExit(f"stitch: made {done} of {wanted} connections")
    with open(args.out, "w") as stream:
        stream.write(";".join(statements))
    lengths = [len(members) for members in chains]
    print(f"stitch: wrote {args.out}, own flops per chain {lengths}", flush=True)


def escape(net):
    """A net name as Verilog needs it: a plain bit select stays, anything else is escaped."""
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return f"\\{net} "


if __name__ == "__main__":
    main()
