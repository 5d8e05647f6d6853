#!/usr/bin/env python3
# Banned instance count

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "primitive"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)(?:\s*\[[^\]]*\])?\s*\(", re.S)


def read_banned(path):
    rules = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            words = line.split()
            rules[words[0]] = words[1] if len(words) > 1 else ""
    return rules


def read_modules(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        cells = Counter()
        body = match.group(2)
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in KEYWORDS:
                cells[instance.group(1)] += 1
        modules[match.group(1)] = cells
    return modules


def flatten(modules, top, memo=None):
    memo = {} if memo is None else memo
    if top in memo:
        return memo[top]
    total = Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for leaf, leaf_count in flatten(modules, cell, memo).items():
                total[leaf] += count * leaf_count
        else:
            total[cell] += count
    memo[top] = total
    return total


def main():
    parser = argparse.ArgumentParser(description="Count instances of banned cells in a gate-level netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--banned", required=True, type=Path)
    parser.add_argument("--top", help="top module; by default the one that no other module instantiates")
    args = parser.parse_args()

    rules = read_banned(args.banned)
    if not rules:
        sys.exit("count: the banned list is empty")
    modules = read_modules(args.netlist)
    if not modules:
        sys.exit(f"count: no module in {args.netlist}")
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    top = args.top or (tops[0] if len(tops) == 1 else None)
    if top not in modules:
        sys.exit(f"count: name the top with --top (candidates: {' '.join(tops)})")
    print(f"count: {args.netlist.name}, top {top}, {len(modules)} modules, {len(rules)} banned cells", flush=True)

    # Count leaf cells through the hierarchy
    cells = flatten(modules, top)
    total = sum(cells.values())
    banned = {cell: count for cell, count in cells.items() if cell in rules}
    by_rule = Counter()
    for cell, count in banned.items():
        for rule in rules[cell].split(","):
            by_rule[re.sub(r"_[\d.]+$", "", rule)] += count

    print(f"{'cell':34} {'instances':>9}  rule")
    for cell, count in sorted(banned.items(), key=lambda item: (-item[1], item[0])):
        print(f"{cell:34} {count:9d}  {rules[cell]}")
    share = 100.0 * sum(banned.values()) / total if total else 0.0
    print(f"count: {sum(banned.values())} banned instances of {total} ({share:.2f}%) in {len(banned)} cell types")
    for rule, count in sorted(by_rule.items()):
        print(f"count: rule {rule}: {count} instances")


if __name__ == "__main__":
    main()
