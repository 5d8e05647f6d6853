#!/usr/bin/env python3
"""IR drop of both levels together"""

import argparse
import json
import os
import re
import sys

from gate_sim import Report

DROP = re.compile(r"^\s*([0-9.eE+-]+) %")


class ReportError(Exception):
    pass


def drops_of(path, name):
    """Drop of each supply net, in percent of the supply, from one level's sign-off report."""
    if not os.path.isfile(path):
        raise ReportError(f"no report {path}")
    try:
        data = json.load(open(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")
    if data.get("name") != name:
        raise ReportError(f"{path} is the report of {data.get('name')!r}, not of {name}")
    check = data.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ReportError(f"{path} has no ir check; run it with the layout checks")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: item {item['name']} gives no drop: {item.get('text', '')!r}")
        drops[item["name"][5:]] = float(match[1])
    if not drops:
        raise ReportError(f"{path}: the ir check measured no supply net ({check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add the engine's own static drop to the top's on each rail and hold the sum to its limit.")
    parser.add_argument("--engine-report", required=True)
    parser.add_argument("--engine", default="det_engine")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top", default="trellis_det")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    report = Report()
    try:
        print(f"summed_ir: {args.engine} from {args.engine_report}, {args.top} from {args.top_report}", flush=True)
        engine = drops_of(args.engine_report, args.engine)
        top = drops_of(args.top_report, args.top)
        if engine.keys() != top.keys():
            raise ReportError(f"the levels measured different rails: {sorted(engine)} and {sorted(top)}")

        # Sum each rail
        for rail in sorted(engine):
            total = engine[rail] + top[rail]
            report.item(f"sum/{rail}", total <= args.max_percent,
                        f"{engine[rail]:.3f}% in {args.engine} and {top[rail]:.3f}% in {args.top}, {total:.3f}% in all "
                        f"(at most {args.max_percent:g}%)")
    except (ReportError, OSError) as error:
        report.item("run", False, f"cannot judge the input: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
