#!/usr/bin/env python3
"""Cases of the spare cell check"""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CHECK = ROOT / "scripts" / "check_spares.py"
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_SRAM_1x_220121a.lef"]
MIX = ["INVx2_ASAP7_75t_R=2", "BUFx2_ASAP7_75t_R=1", "NAND2x1_ASAP7_75t_R=1", "NOR2x1_ASAP7_75t_R=1",
       "AOI21x1_ASAP7_75t_R=1", "OAI21x1_ASAP7_75t_R=1", "XOR2x1_ASAP7_75t_R=1", "XNOR2x1_ASAP7_75t_R=1",
       "SDFHx1_ASAP7_75t_R=1"]
EVERY_ITEM = {"spares/count", "spares/groups", "spares/share", "spares/reach", "spares/ties", "spares/outputs",
              "spares/placement"}

# Three groups in a 120 by 60 um core leave cells up to 40 um from a whole group, and 30 spares among some 600
# cells are near 5%, so the cases use a 45 um reach and a 6% ceiling in place of the levels' values.
LIMITS = ["--reach-um", "45", "--min-percent", "1", "--max-percent", "6"]


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise SystemExit("run_cases: FLOW_HOME is not set, so the kit LEFs cannot be found")
    paths = [Path(home) / "platforms" / "asap7" / "lef" / name for name in KIT_LEFS]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise SystemExit(f"run_cases: missing {', '.join(missing)}")
    return paths


def broken_copies(work):
    """Copies of the good DEF that the check cannot read."""
    good = (HERE / "good.def").read_text()
    copies = {
        "unknown_master": good.replace("NOR2x1_ASAP7_75t_R", "NOR2x7_ASAP7_75t_R", 1),
        "short_nets": re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match[1]) + 1} ;", good, flags=re.M),
        "unparsed_placement": good.replace("+ PLACED ( ", "+ PLACED ( x", 1),
    }
    paths = {}
    for name, text in copies.items():
        if text == good:
            raise SystemExit(f"run_cases: the {name} copy is the same as good.def")
        paths[name] = Path(work) / f"{name}.def"
        paths[name].write_text(text)
    return paths


def judged_lines(lines):
    return [line for line in lines if re.match(r"(PASS|FAIL) ", line)]


def main():
    lefs = kit_lefs()

    # Confirm that the case DEFs are as the generator writes them
    fresh = subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--check"], capture_output=True, text=True)
    verdict = "PASS" if fresh.returncode == 0 else "FAIL"
    print(f"{verdict} spares/generated: {fresh.stdout.strip() or fresh.stderr.strip()}", flush=True)
    passed, failed = (1, 0) if fresh.returncode == 0 else (0, 1)

    with tempfile.TemporaryDirectory() as work:
        broken = broken_copies(work)
        good = HERE / "good.def"

        # Each case: name, DEF, extra options, the items that must fail, and a case whose items it must repeat
        cases = [
            ("good", good, [], set(), None),
            ("good_pure_python", good, ["--pure-python"], set(), "good"),
            ("good_against_start", good, ["--start", str(good)], set(), None),
            ("no_spares", HERE / "no_spares.def", [], EVERY_ITEM, None),
            ("floating_input", HERE / "floating_input.def", [], {"spares/ties"}, None),
            ("loaded_output", HERE / "loaded_output.def", [], {"spares/outputs"}, None),
            ("loaded_output_used", HERE / "loaded_output.def", ["--used", "spare_g3_aoi21"], set(), None),
            ("used_unknown", good, ["--used", "spare_g9_buf"], {"spares/groups"}, None),
            ("missing_xor2", HERE / "missing_xor2.def", [], {"spares/groups", "spares/reach"}, None),
            ("out_of_reach", HERE / "out_of_reach.def", [], {"spares/reach"}, None),
            ("out_of_reach_pure_python", HERE / "out_of_reach.def", ["--pure-python"], {"spares/reach"},
             "out_of_reach"),
            ("share_high", HERE / "share_high.def", [], {"spares/share"}, None),
            ("moved_swapped", HERE / "moved_swapped.def", ["--start", str(good)],
             {"spares/unchanged", "spares/groups"}, None),
            ("missing_def", Path(work) / "absent.def", [], {"spares/input"}, None),
            ("unknown_master", broken["unknown_master"], [], {"spares/input"}, None),
            ("short_nets", broken["short_nets"], [], {"spares/input"}, None),
            ("unparsed_placement", broken["unparsed_placement"], [], {"spares/input"}, None),
        ]
        judged = {}
        for name, path, options, wanted, same_as in cases:
            command = [sys.executable, str(CHECK), "--level", name, "--def", str(path)]
            command += [argument for lef in lefs for argument in ("--lef", str(lef))]
            command += [argument for entry in MIX for argument in ("--mix", entry)]
            command += ["--tie", "TIELOx1_ASAP7_75t_R", *LIMITS, *options]
            run = subprocess.run(command, capture_output=True, text=True)
            lines = run.stdout.splitlines()
            judged[name] = judged_lines(lines)
            items = {match[1] for line in lines if (match := re.match(r"FAIL (\S+):", line))}

            # Compare with the expected verdict
            problems = []
            if not lines or not re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]):
                problems.append("no count line at the end")
            if (run.returncode == 0) != (not wanted):
                problems.append(f"exit {run.returncode}")
            if items != wanted:
                problems.append(f"failed {', '.join(sorted(items)) or 'nothing'}")
            if same_as and judged[name] != judged[same_as]:
                problems.append(f"items differ from {same_as}")
            expected = ", ".join(sorted(wanted)) or "a clean pass"
            if problems:
                print(f"FAIL spares/{name}: expected {expected}, but {'; '.join(problems)}", flush=True)
                print("\n".join(f"    {line}" for line in lines[-12:] + run.stderr.splitlines()[-5:]))
                failed += 1
            else:
                print(f"PASS spares/{name}: {expected}", flush=True)
                passed += 1

    print(f"{passed} cases passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
