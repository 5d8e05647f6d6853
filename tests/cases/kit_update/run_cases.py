#!/usr/bin/env python3
# Kit update check cases

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "eco" / "kit_update" / "check_kit_update.py"

# Items that each faulty copy must fail, and no others
EXPECTED = {
    "m4_unscaled": {"rcx M4 scaled"},
    "banned_unmarked": {"liberty asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"},
    "resistance_scaled": {"setRC set_layer_rc M3"},
    "other_cell_marked": {"liberty asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz"},
}


def run_check(kit, copy, banned, threads):
    result = subprocess.run([sys.executable, str(CHECK), "--kit", str(kit), "--copy", str(copy),
                             "--banned", str(banned), "--threads", str(threads)],
                            capture_output=True, text=True)
    failed = {match.group(1) for match in re.finditer(r"^FAIL ([^:]+)", result.stdout, re.M)}
    lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    lines += result.stdout.splitlines()[-1:] + result.stderr.splitlines()[-3:]
    return result.returncode, failed, lines


def main():
    parser = argparse.ArgumentParser(description="Run the kit update check on the good copy and on faulty ones.")
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--good", required=True, type=Path)
    parser.add_argument("--banned", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    passed = failed = 0

    # Check the good copy
    print("case good: the updated copy must pass", flush=True)
    status, items, lines = run_check(args.kit, args.good, args.banned, args.threads)
    if status == 0 and not items:
        print("case good: passed")
        passed += 1
    else:
        print(f"case good: FAILED, exit {status}")
        print("\n".join(f"    {line}" for line in lines))
        failed += 1

    # Check each faulty copy
    for case, expected in EXPECTED.items():
        copy = args.work / case / "asap7"
        made = subprocess.run([sys.executable, str(HERE / "make_bad_copy.py"), "--kit", str(args.kit),
                               "--good", str(args.good), "--out", str(copy), "--case", case],
                              capture_output=True, text=True)
        if made.returncode != 0:
            print(f"case {case}: FAILED, the faulty copy was not made")
            print("\n".join(f"    {line}" for line in (made.stdout + made.stderr).splitlines()[-5:]))
            failed += 1
            continue
        status, items, lines = run_check(args.kit, copy, args.banned, args.threads)
        if status == 1 and items == expected:
            print(f"case {case}: passed, the check failed on {', '.join(sorted(items))}")
            passed += 1
        else:
            print(f"case {case}: FAILED, exit {status}, failing items {sorted(items)}, wanted {sorted(expected)}")
            failed += 1
        print("\n".join(f"    {line}" for line in lines))

    print(f"cases: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
