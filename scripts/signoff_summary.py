#!/usr/bin/env python3
"""Whole sign-off summary"""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True, type=pathlib.Path, help="folder of the steps' verdict files")
parser.add_argument("--reports", required=True, type=pathlib.Path, help="folder of the sign-off runs")
parser.add_argument("--levels", nargs="+", required=True, help="sign-off runs that must have passed")
args = parser.parse_args()

rows = []
good = True

# Read each step's verdict
steps = sorted(args.summary.glob("*.txt")) if args.summary.is_dir() else []
if not steps:
    rows.append(("steps", "FAIL", f"no step verdicts in {args.summary}"))
    good = False
for path in steps:
    words = path.read_text().split()
    if len(words) != 2 or words[0] != path.stem or words[1] not in ("pass", "FAIL"):
        rows.append((path.stem, "FAIL", f"unreadable verdict file {path}"))
        good = False
        continue
    rows.append((path.stem, words[1].upper(), "step"))
    good &= words[1] == "pass"

# Read each sign-off run's verdict
for level in args.levels:
    report = args.reports / level / "report.json"
    try:
        verdict = json.loads(report.read_text())["verdict"]
    except (OSError, ValueError, KeyError) as error:
        rows.append((level, "FAIL", f"no verdict in {report}: {error}"))
        good = False
        continue
    rows.append((level, "PASS" if verdict == "PASS" else "FAIL", f"SIGNOFF {verdict}"))
    good &= verdict == "PASS"

# Print the summary
width = max(len(name) for name, _, _ in rows)
print("summary:")
for name, verdict, text in rows:
    print(f"  {name:<{width}}  {verdict:<4}  {text}")
passed = sum(verdict == "PASS" for _, verdict, _ in rows)
print(f"summary: {passed} passed, {len(rows) - passed} failed")
sys.exit(0 if good else 1)
