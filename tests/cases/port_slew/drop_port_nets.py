#!/usr/bin/env python3
"""SPEF without the nets of the output ports"""

import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a SPEF file without every net that connects an output port.")
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Copy the file net by net, holding each net back until its connections are known
nets = 0
dropped = 0
held = None
drop = False
with open(args.spef, errors="replace") as source, open(args.out, "w") as copy:
    for line in source:
        if line.startswith("*D_NET "):
            nets += 1
            held = []
            drop = False
        if held is None:
            copy.write(line)
            continue
        held.append(line)
        words = line.split()
        if words[:1] == ["*P"] and len(words) >= 3 and words[2] == "O":
            drop = True
        if line.startswith("*END"):
            if drop:
                dropped += 1
            else:
                copy.writelines(held)
            held = None
    if held is not None:
        sys.exit(f"drop_port_nets: {args.spef} ends inside a net")

if not dropped:
    sys.exit(f"drop_port_nets: none of the {nets} nets of {args.spef} connects an output port")
print(f"drop_port_nets: {dropped} of {nets} nets left out of {args.out}")
