#!/usr/bin/env python3
"""Floorplan check cases"""

import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
cases = root / "tests" / "cases" / "floorplan"
passed = failed = 0

for design in sorted(cases.glob("*.def")):
    # Run the check on one case
    expected = set((design.with_suffix(".expect")).read_text().split())
    if design.name.startswith("top_"):
        level = ["--level", "trellis_det", "--config", str(cases / "top.mk"), "--lef", str(cases / "det_engine_abstract.lef")]
    else:
        level = ["--level", "det_engine", "--config", str(cases / "engine.mk")]
    run = subprocess.run([sys.executable, str(root / "scripts" / "check_floorplan.py"), "--def", str(design), *level],
                         capture_output=True, text=True)
    failures = set(re.findall(r"^FAIL (\S+):", run.stdout, re.M))
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""

    # Compare with the failures it must show
    right = failures == expected and (run.returncode != 0) == bool(expected) and re.fullmatch(r"\d+ passed, \d+ failed", last)
    if right:
        passed += 1
    else:
        failed += 1
    wanted = ", ".join(sorted(expected)) or "none"
    found = ", ".join(sorted(failures)) or "none"
    print(f"{'PASS' if right else 'FAIL'} {design.stem}: failures {found}, expected {wanted}, exit {run.returncode}", flush=True)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
