#!/usr/bin/env python3
"""SPEF with nets left out"""

import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a SPEF file without every n-th net, as an extraction cut short would leave it.")
parser.add_argument("--spef", required=True)
parser.add_argument("--every", type=int, default=50, help="leave out one net in this many")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Copy the file net by net
nets = 0
dropped = 0
skipping = False
with open(args.spef, errors="replace") as source, open(args.out, "w") as copy:
    for line in source:
        if line.startswith("*D_NET "):
            nets += 1
            skipping = nets % args.every == 0
            dropped += skipping
        if not skipping:
            copy.write(line)
        elif line.startswith("*END"):
            skipping = False

if not dropped:
    sys.exit(f"drop_nets: {args.spef} has {nets} nets, too few to leave any out")
print(f"drop_nets: {dropped} of {nets} nets left out of {args.out}")
