#!/usr/bin/env python3
"""Cases of the don't-use count"""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parents[2] / "scripts"

parser = argparse.ArgumentParser(description="Run the don't-use count on each case through the expected-failure wrapper.")
parser.add_argument("--dont-use", nargs="+", required=True, help="the layout's don't-use patterns")
args = parser.parse_args()

cases = sorted(folder for folder in HERE.iterdir() if folder.is_dir() and folder.name[0] not in "._")
if not cases:
    sys.exit(f"run_cases: no case under {HERE}")

# Run each case and keep its verdict
passed = failed = 0
for case in cases:
    command = [sys.executable, str(SCRIPTS / "expect_failures.py"), "--name", f"dont_use/{case.name}",
               "--expect", str(case / "expect"), "--",
               sys.executable, str(SCRIPTS / "dont_use_cells.py"), "--level", case.name,
               "--dont-use", *args.dont_use, "--def", str(case / "layout.def")]
    right = subprocess.run(command).returncode == 0
    passed += right
    failed += not right
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
