#!/usr/bin/env python3
"""Pin order cases"""

import argparse
import filecmp
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parents[2] / "scripts" / "pin_order.py"

# Each case: DEF, LEF, and the message that a failing case must print (None for a clean pass)
CASES = {
    "good": ("good.def", "block.lef", None),
    "off_edge": ("off_edge.def", "block.lef", "pin dout[0] lies on no edge"),
    "truncated": ("truncated.def", "block.lef", "no complete PINS section"),
    "missing_lef": ("good.def", "missing.lef", "No such file or directory"),
}


def main():
    parser = argparse.ArgumentParser(description="Run the pin order script on a good level and on bad ones.")
    parser.add_argument("--work", type=Path, help="folder for the written files (a temporary one by default)")
    args = parser.parse_args()
    work = args.work or Path(tempfile.mkdtemp(prefix="pin_order_"))
    work.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for name, (design, lef, message) in CASES.items():
        # Run the script on the case
        out = work / f"{name}.pins"
        out.write_text("stale\n")
        run = subprocess.run([sys.executable, str(SCRIPT), "--def", str(HERE / design), "--lef", str(HERE / lef),
                              "--out", str(out)], capture_output=True, text=True)
        output = run.stdout + run.stderr

        # Compare with what the case must show
        if message is None:
            right = run.returncode == 0 and filecmp.cmp(out, HERE / "good.pins", shallow=False)
            wanted = "exit 0 and the table of good.pins"
        else:
            right = run.returncode == 1 and message in output and not out.exists()
            wanted = f"exit 1, '{message}' and no file"
        found = f"exit {run.returncode}, file {'written' if out.exists() else 'absent'}"
        print(f"{'PASS' if right else 'FAIL'} {name}: {found}; expected {wanted}", flush=True)
        if not right:
            print("  " + "\n  ".join(output.strip().splitlines()[-6:]), flush=True)
        passed += right
        failed += not right

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
