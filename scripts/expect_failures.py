#!/usr/bin/env python3
"""Run a check on a bad input and confirm that it fails"""

import argparse
import fnmatch
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Run a check and compare its failed items with the ones a case must show.")
parser.add_argument("--expect", required=True, help="file listing the items that must fail, one pattern a line; 'none' for a clean pass")
parser.add_argument("--name", required=True)
parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the check's command line")
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    raise SystemExit("expect_failures: no command given")

# Read what the case must show
wanted = [line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")]
clean = wanted == ["none"]

# Run the check
print(f"case {args.name}: {' '.join(command[:2])}", flush=True)
process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
output = []
for line in process.stdout:
    output.append(line.rstrip("\n"))
    print(f"  {output[-1]}", flush=True)
status = process.wait()
failed = [match[1] for line in output if (match := re.match(r"FAIL (\S+):", line))]
lines = [line for line in output if line.strip()]
last = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1]) if lines else None

# Compare
problems = []
if not last:
    problems.append("the check did not end with its count line")
if clean:
    if status != 0 or failed:
        problems.append(f"it failed (exit {status}: {', '.join(failed) or 'no item'})")
else:
    if status == 0:
        problems.append("it passed")
    missing = [pattern for pattern in wanted if not any(fnmatch.fnmatchcase(item, pattern) for item in failed)]
    if missing:
        problems.append(f"these did not fail: {', '.join(missing)}")
if problems:
    print(f"FAIL {args.name}: {'; '.join(problems)}", flush=True)
    sys.exit(1)
print(f"PASS {args.name}: {'passes cleanly' if clean else 'fails on ' + ', '.join(sorted(set(failed)))}", flush=True)
