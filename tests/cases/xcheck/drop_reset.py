#!/usr/bin/env python3
"""Control flop without reset"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import netlist  # noqa: E402

PASS_CELL = re.compile(r"^(BUF|HB\d|INV)")

parser = argparse.ArgumentParser(description="Copy a netlist with the flop behind one output made to hold its value, so no reset reaches it.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--port", required=True, help="output whose flop loses its reset")
parser.add_argument("--cells", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--block", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Find the flop behind the port
cell_pins = netlist.read_cell_pins(args.cells, args.model)
blocks = {}
for path in args.block:
    blocks.update(netlist.read_netlist(path))
module = netlist.read_netlist(args.netlist)[args.top]
connectivity = netlist.Connectivity(module, cell_pins, blocks)
net = connectivity.find(args.port)
flop = None
for _ in range(16):
    driver = connectivity.driver.get(net)
    if driver is None or driver[0] == "PORT":
        break
    cell = connectivity.cells[driver[0]]
    if cell.startswith(("SDF", "DFF")):
        flop = driver[0]
        break
    if not PASS_CELL.match(cell):
        break
    net = connectivity.net_of(driver[0], "A")
if flop is None:
    raise SystemExit(f"drop_reset: no flop drives {args.port} through buffers")
output = connectivity.net_of(flop, "QN")

# Feed the flop its own value
text = open(args.netlist).read()
statements = text.split(";")
for index, statement in enumerate(statements):
    match = re.match(r"\s*\S+\s+(\\\S+|\S+)\s*\(", statement)
    if match and netlist.name_of(match[1]) == flop:
        statement, count = re.subn(r"\.D\([^)]*\)", ".D(hold_without_reset)", statement)
        if count != 1:
            raise SystemExit(f"drop_reset: {flop} has no D connection")
        statements[index] = statement
        break
text = ";".join(statements)
name = output if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", output) else f"\\{output} "
loop = f" wire hold_without_reset;\n INVx1_ASAP7_75t_R hold_without_reset_inverter (.A({name}), .Y(hold_without_reset));\nendmodule"
position = text.rfind("endmodule")
text = text[:position] + loop + text[position + len("endmodule"):]
with open(args.out, "w") as stream:
    stream.write(text)
print(f"drop_reset: {flop} behind {args.port} now holds its value; wrote {args.out}")
