#!/usr/bin/env python3
"""Broken scan chain"""

import argparse
import re

parser = argparse.ArgumentParser(description="Copy a stitched netlist with the scan input of its middle scan flop tied low.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Find the scan flops
text = open(args.netlist).read()
statements = text.split(";")
flops = [index for index, statement in enumerate(statements) if re.match(r"\s*SDF\w+\s", statement)]
if not flops:
    raise SystemExit(f"break_chain: no scan flop in {args.netlist}")

# Cut the chain at the middle one
middle = flops[len(flops) * 5 // 8]
broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", statements[middle])
if count != 1:
    raise SystemExit("break_chain: the middle scan flop has no SI connection")
statements[middle] = broken
with open(args.out, "w") as stream:
    stream.write(";".join(statements))
name = re.match(r"\s*\S+\s+(\S+)", broken)[1]
print(f"break_chain: {name} now shifts in a constant 0; wrote {args.out}")
