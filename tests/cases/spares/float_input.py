#!/usr/bin/env python3
"""Copy of a routed DEF with one spare input taken off its tie net"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a DEF in which the first spare input on a spare tie net is unconnected.")
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.source).read()
nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
if not nets:
    sys.exit(f"float_input: {args.source} has no NETS section")

# Drop the first spare pin from the first tie net
tie = re.search(r"^\s*- (spare_g\d+_lo)\b(.*?);", nets[0], re.S | re.M)
if not tie:
    sys.exit(f"float_input: {args.source} has no spare tie net")
pin = re.search(r"\(\s*(spare_g\d+_(?!tie\b)[a-z0-9]+)\s+(\S+)\s*\)", tie[2])
if not pin:
    sys.exit(f"float_input: net {tie[1]} reaches no spare input")
entry = tie[0].replace(pin[0], "", 1)
start = nets.start() + tie.start()
text = text[:start] + entry + text[start + len(tie[0]):]
open(args.out, "w").write(text)
print(f"float_input: {pin[1]}/{pin[2]} taken off {tie[1]} in {args.out}")
