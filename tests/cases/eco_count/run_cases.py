#!/usr/bin/env python3
# ECO change count cases

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
COUNT = HERE.parents[2] / "eco" / "count_changes.py"
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "DFFHQx4*", "SDFL*", "ICG*"]


def expected(case):
    path = case / "expect"
    if not path.is_file():
        raise SystemExit(f"run_cases: {path} is missing")
    items = {line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}
    if not items:
        raise SystemExit(f"run_cases: {path} names no item")
    return set() if items == {"none"} else items


def main():
    parser = argparse.ArgumentParser(description="Run the ECO change count on each case and compare its verdict.")
    parser.add_argument("--work", required=True, type=Path, help="folder for the figures of each case")
    parser.add_argument("--limit-pct", type=float, default=4)
    args = parser.parse_args()

    cases = sorted(folder for folder in HERE.iterdir() if folder.is_dir() and folder.name[0] not in "._")
    if not cases:
        raise SystemExit(f"run_cases: no case under {HERE}")
    passed = failed = 0
    for case in cases:
        wanted = expected(case)

        # Run the count on the case
        print(f"case {case.name}: expects {', '.join(sorted(wanted)) or 'a clean pass'}", flush=True)
        result = subprocess.run([sys.executable, str(COUNT), "--start", str(HERE / "start.def"),
                                 "--final", str(case / "final.def"), "--banned", str(HERE / "banned_cells.txt"),
                                 "--limit-pct", str(args.limit_pct), "--level", case.name, "--dont-use", *DONT_USE,
                                 "--json", str(args.work / f"{case.name}.json")],
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        items = {match[1] for line in lines if (match := re.match(r"FAIL (\S+):", line))}
        counted = bool(lines) and re.fullmatch(r"\d+ passed, \d+ failed", lines[-1])

        # Compare with the expected verdict
        problems = []
        if not counted:
            problems.append("no count line at the end")
        if (result.returncode == 0) != (not wanted):
            problems.append(f"exit {result.returncode}")
        if items != wanted:
            problems.append(f"failed {', '.join(sorted(items)) or 'nothing'}")
        if problems:
            print(f"case {case.name}: WRONG, {'; '.join(problems)}")
            print("\n".join(f"    {line}" for line in lines[-12:] + result.stderr.splitlines()[-5:]))
            failed += 1
        else:
            shown = [line for line in lines if line.startswith("FAIL")] or lines[-1:]
            print("\n".join(f"    {line}" for line in shown))
            print(f"case {case.name}: as expected")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
