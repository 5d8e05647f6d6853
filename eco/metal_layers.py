#!/usr/bin/env python3
"""Layers whose wiring a metal-only ECO changed"""

import argparse
import re
import sys
from collections import defaultdict

SECTION = r"^{name} (\d+) ;(.*?)^END {name}"
KEYWORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DefError(Exception):
    pass


def wiring(text, name):
    """Shapes of each net's wiring, by layer, as sets of text pieces"""
    found = re.search(SECTION.format(name=name), text, re.S | re.M)
    if not found:
        raise DefError(f"no {name} section")
    declared = int(found[1])
    nets = {}
    for entry in re.split(r";\s*\n", found[2]):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not head:
            raise DefError(f"unparsed {name} entry: {entry[:80]}")
        layers = defaultdict(set)
        for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", head[2])[1:]:
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:])
            body = re.split(r"\s\+\s", " " + body)[0].strip()
            layers[layer].add(body)
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", body):
                if via not in KEYWORDS:
                    layers[f"via {via}"].add(body)
        nets[head[1]] = layers
    if len(nets) != declared:
        raise DefError(f"{name} declares {declared} entries, {len(nets)} read")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of two DEFs of one level, layer by layer.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    try:
        start_text = open(args.start).read()
        final_text = open(args.final).read()
        changed_layers = defaultdict(set)
        changed_nets = set()
        for section in ("NETS", "SPECIALNETS"):
            start = wiring(start_text, section)
            final = wiring(final_text, section)
            print(f"layers: {section}: {len(start)} nets in the start, {len(final)} in the final layout", flush=True)
            for net in sorted(set(start) | set(final)):
                before = start.get(net, {})
                after = final.get(net, {})
                for layer in set(before) | set(after):
                    if before.get(layer, set()) != after.get(layer, set()):
                        changed_layers[layer].add(net)
                        changed_nets.add(net)
    except (OSError, DefError) as error:
        print(f"FAIL layers: {error}")
        return 1

    for layer in sorted(changed_layers):
        nets = sorted(changed_layers[layer])
        shown = ", ".join(nets[:6]) + (f" and {len(nets) - 6} more" if len(nets) > 6 else "")
        print(f"layers: {layer}: {len(nets)} nets changed ({shown})")
    print(f"layers: {len(changed_nets)} nets changed on {len([l for l in changed_layers if not l.startswith('via')])} "
          f"routing layers: {' '.join(sorted(l for l in changed_layers if not l.startswith('via'))) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
