#!/usr/bin/env python3
# Replacement table check cases

import argparse
import gzip
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "eco" / "kit_update" / "check_replacements.py"
NETLIST = HERE / "netlist.v"
BROKEN_LIBERTY = "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
BROKEN_CELL = "AO32x1_ASAP7_75t_R"

# Beginnings of the faults that each case must report, and no others
EXPECTED = {
    "wrong_wiring": ["AO32x1_ASAP7_75t_R: output Y differs"],
    "missing_row": ["AO22x1_ASAP7_75t_R is used in", "AO22x1_ASAP7_75t_R is banned and has no row"],
    "dont_use_cell": ["AOI22x1_ASAP7_75t_R: AOI21xp5_ASAP7_75t_R matches a don't-use pattern"],
    "clock_inverter_missing": ["SDFLx1_ASAP7_75t_SL: stored bit 0 clocked_on differs"],
    "unparsed_function": ["AO32x1_ASAP7_75t_R: unbalanced ( in"],
    "missing_netlist": ["missing file"],
}


def run_check(table, kit, banned, dont_use, netlists, threads):
    command = [sys.executable, str(CHECK), "--table", str(table), "--kit", str(kit), "--banned", str(banned),
               "--dont-use", dont_use, "--threads", str(threads)] + [str(path) for path in netlists]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    found = [line[len("FAULT "):] for line in lines if line.startswith("FAULT ")]
    tail = lines[-1:] + result.stderr.splitlines()[-3:]
    return result.returncode, found, tail


def broken_kit(kit, work):
    """Copy of the kit's SS views in which one Liberty function lacks its closing parenthesis."""
    copy = work / "asap7"
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "lib" / "NLDM").mkdir(parents=True)
    (copy / "lef").symlink_to((kit / "lef").resolve())
    for path in sorted((kit / "lib" / "NLDM").glob("*_SS_*")):
        target = copy / "lib" / "NLDM" / path.name
        if path.name != BROKEN_LIBERTY:
            target.symlink_to(path.resolve())
            continue
        with gzip.open(path, "rt", encoding="latin-1") as handle:
            text = handle.read()
        head = re.search(rf"\bcell\s*\(\s*{BROKEN_CELL}\s*\)", text)
        function = re.compile(r'((?<!\w)function\s*:\s*"[^"]*)\)"').search(text, head.end()) if head else None
        if not function:
            raise RuntimeError(f"no function of {BROKEN_CELL} in {path}")
        text = text[:function.start()] + function.group(1) + '"' + text[function.end():]
        with gzip.open(target, "wt", encoding="latin-1", compresslevel=1) as handle:
            handle.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description="Run the replacement table check on the table and on faulty inputs.")
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--banned", required=True, type=Path)
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Check the committed table
    print(f"case good: {args.table} must pass", flush=True)
    status, found, tail = run_check(args.table, args.kit, args.banned, args.dont_use, [NETLIST], args.threads)
    if status == 0 and not found and tail and re.fullmatch(r"replacements: \d+ cells checked, all equal", tail[0]):
        print(f"case good: passed, {tail[0]}")
        passed += 1
    else:
        print(f"case good: FAILED, exit {status}")
        print("\n".join(f"    {line}" for line in found + tail))
        failed += 1

    # Check each faulty input
    for case, expected in EXPECTED.items():
        print(f"case {case}: must fail", flush=True)
        table, kit, netlists = args.table, args.kit, [NETLIST]
        if (HERE / f"{case}.tsv").is_file():
            table = HERE / f"{case}.tsv"
        elif case == "unparsed_function":
            try:
                kit = broken_kit(args.kit, args.work / case)
            except (OSError, RuntimeError) as error:
                print(f"case {case}: FAILED, the broken kit was not made: {error}")
                failed += 1
                continue
        elif case == "missing_netlist":
            netlists = [NETLIST, args.work / "absent.v"]
        status, found, tail = run_check(table, kit, args.banned, args.dont_use, netlists, args.threads)
        unexpected = [text for text in found if not any(text.startswith(start) for start in expected)]
        missed = [start for start in expected if not any(text.startswith(start) for text in found)]
        if status == 1 and not unexpected and not missed:
            print(f"case {case}: passed, the check failed as it should")
            passed += 1
        else:
            print(f"case {case}: FAILED, exit {status}, unexpected {unexpected}, missed {missed}")
            failed += 1
        print("\n".join(f"    {line}" for line in [f"FAULT {text}" for text in found] + tail))

    print(f"cases: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
