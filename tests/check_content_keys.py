#!/usr/bin/env python3
"""Content keys of the make rules"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parent.parent
SOURCES = ["Makefile", "flow", "tools", "scripts", "eco", "rtl"]
LEVELS = ["det_engine", "trellis_det"]
STAGES = ["synthesis", "1_synth", "2_1_floorplan", "2_floorplan", "3_3_place_gp", "3_place", "4_cts", "5_1_grt",
          "5_route", "6_final", "6_final_gds", "abstract"]

# Steps of the stock flow and the stage whose rule runs them
STEPS = {
    "do-1_synth": "1_synth",
    "do-2_1_floorplan": "2_1_floorplan",
    "do-2_2_floorplan_macro": "2_floorplan", "do-2_3_floorplan_tapcell": "2_floorplan",
    "do-2_4_floorplan_pdn": "2_floorplan", "do-2_floorplan": "2_floorplan", "do-2_floorplan.sdc": "2_floorplan",
    "do-3_1_place_gp_skip_io": "3_3_place_gp", "do-3_2_place_iop": "3_3_place_gp", "do-3_3_place_gp": "3_3_place_gp",
    "do-3_4_place_resized": "3_place", "do-3_5_place_dp": "3_place", "do-3_place": "3_place",
    "do-3_place.sdc": "3_place",
    "do-4_1_cts": "4_cts", "do-4_cts": "4_cts",
    "do-5_1_grt": "5_1_grt",
    "do-5_2_route": "5_route", "do-5_3_fillcell": "5_route", "do-5_route": "5_route", "do-5_route.sdc": "5_route",
    "do-finish": "6_final",
    "do-gds": "6_final_gds",
}
RUN_SCRIPTS = {"eco_slew.tcl": "5_route", "routed_repair.tcl": "5_route", "eco_weak_drivers.tcl": "5_route",
               "port_splits.tcl": "5_route", "top_clock_trim.tcl": "5_route", "write_abstract.tcl": "abstract"}
WORKERS = 2


class Unparsed(Exception):
    pass


class MakeFailed(Exception):
    pass


def stub_outputs():
    # Results of both levels in the order a build writes them
    files = []
    for level in LEVELS:
        results = f"{level}/results/asap7/{level}/base"
        files.append(f"{level}/synth/{level}.v")
        for name in ["1_synth.odb", "2_1_floorplan.odb", "2_floorplan.odb", "3_3_place_gp.odb", "3_place.odb",
                     "4_cts.odb", "5_1_grt.odb", "5_route.odb", "6_final.def", "6_final.odb", "6_final.gds"]:
            files.append(f"{results}/{name}")
            if name == "3_3_place_gp.odb":
                files.append(f"{level}/chains.json")
        files += [f"{level}/abstract/{level}_slow.lib", f"{level}/abstract/{level}.lef",
                  f"{level}/abstract/{level}_typ.lib", f"{level}/abstract/{level}_fast.lib"]
    return files


def redone_stages(text):
    stages = set()
    for line in text.splitlines():
        synthesis = re.match(r'echo "synthesis: (\S+) into', line)
        if synthesis:
            stages.add((synthesis[1], "synthesis"))
            continue
        if re.search(r"/kit_update\.py --kit ", line):
            stages.add(("kit", "kit_update"))
            continue
        if not re.search(r"-f \S+/Makefile ", line):
            continue

        # One call of the stock flow, on the ECO's build or the first build
        level = re.search(r"DESIGN_CONFIG=\S*/(det_engine|trellis_det)/config\.mk", line)
        if not level:
            raise Unparsed(f"flow call without a level: {line[:200]}")
        owner = level[1] + ("_eco" if re.search(r"WORK_HOME=\S*/build/eco/", line) else "")
        words = line.split()
        found = False
        for index, word in enumerate(words):
            if word in STEPS:
                stages.add((owner, STEPS[word]))
                found = True
            elif word.startswith("do-"):
                raise Unparsed(f"unknown step {word}")
            elif word == "run":
                script = next((w.split("=", 1)[1] for w in words[index:] if w.startswith("RUN_SCRIPT=")), None)
                if not script:
                    raise Unparsed(f"run without a script: {line[:200]}")
                name = Path(script).name
                stages.add((owner, RUN_SCRIPTS.get(name, name)))
                found = True
        if not found:
            raise Unparsed(f"flow call without a step: {line[:200]}")
    return stages


def dry_run(source, build, targets, settings, log):
    run = subprocess.run(["make", "--no-print-directory", "-C", str(source), "-n", *targets, f"FLOW_BUILD={build}",
                          *settings], capture_output=True, text=True)
    if run.returncode != 0:
        raise MakeFailed(f"make -n {' '.join(targets)} ended with exit {run.returncode}: {run.stderr.strip()[-400:]}")
    written = 0
    for line in run.stdout.splitlines():
        if re.match(r"key: \S+ written", line):
            written += 1
        elif line.startswith("key: "):
            log(f"    {line}")
    if written:
        log(f"    {written} keys written")
    return redone_stages(run.stdout)


def describe(stages):
    if not stages:
        return "nothing"
    parts = []
    owners = LEVELS + sorted({owner for owner, _ in stages} - set(LEVELS))
    for level in owners:
        names = [stage for stage in STAGES if (level, stage) in stages]
        names += sorted(stage for (owner, stage) in stages if owner == level and stage not in STAGES)
        if names:
            parts.append(f"{level} {' '.join(names)}")
    return "; ".join(parts)


def edit(path, find, replace):
    text = path.read_text()
    if text.count(find) != 1:
        raise Unparsed(f"{path.name}: the text to edit occurs {text.count(find)} times: {find}")
    path.write_text(text.replace(find, replace))


def newest_installed():
    # Newest date among the installed files that the keys read
    newest = 0
    for folder in [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")), Path("/opt/signoff")]:
        if not folder.is_dir():
            continue
        for path in folder.rglob("*"):
            try:
                newest = max(newest, path.stat().st_mtime_ns)
            except OSError:
                pass
    return newest


def stamp_outputs(build, start):
    for index, relative in enumerate(stub_outputs()):
        path = build / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        if not path.exists():
            path.write_text("stub\n")
        os.utime(path, ns=(start + index * 1000, start + index * 1000))


def run_case(case, work):
    lines = []
    log = lines.append
    source = work / "source"
    build = work / "build" / "flow"
    for item in SOURCES:
        if (root / item).is_dir():
            shutil.copytree(root / item, source / item, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            source.mkdir(parents=True, exist_ok=True)
            shutil.copy2(root / item, source / item)
    for change in case["edits"]:
        edit(source / change["file"], change["find"], change["replace"])
    source_files = [path for path in source.rglob("*") if path.is_file()]

    # Sources from an hour ago, then the results of a build, which come after the installed flow and sign-off
    # helpers too, since a machine may have installed them minutes ago
    now = time.time_ns()
    for path in source_files:
        os.utime(path, ns=(now - 3600 * 10**9, now - 3600 * 10**9))
    stamp_outputs(build, max(now - 200 * 10**9, newest_installed() + 10**6))

    # Each check: the change it makes, the targets, and the stages that must be redone
    everything = ["route-engine", "route-top"]
    top_layout = {("trellis_det", stage) for stage in STAGES[1:STAGES.index("abstract")]}
    engine_routing = {("det_engine", stage) for stage in ["5_1_grt", "5_route", "6_final", "6_final_gds"]}
    # From the first build alone, the ECO needs the updated kit, which no check before this one writes
    eco_stages = {("kit", "kit_update")}
    eco_stages |= {("det_engine_eco", stage) for stage in ["eco.tcl", "5_route", "6_final", "6_final_gds", "abstract"]}
    eco_stages |= {("trellis_det_eco", stage) for stage in ["eco.tcl", "5_route", "6_final", "6_final_gds"]}
    checks = [
        ("complete_build", "complete build", None, everything, set()),
        ("adopted_keys", "keys dropped, every source touched, KEY_ADOPT=1", "adopt", everything, set()),
        ("fresh_checkout", "every source touched", "touch", everything, set()),
        ("hook_change", "global route hook changed",
         ("flow/scripts/grt_post.tcl", "estimate_parasitics -global_routing\n"), ["route-engine"], engine_routing),
        ("top_config_change", "top's config changed", ("flow/trellis_det/config.mk", "export ECO_ROUNDS = 4\n"),
         ["route-top"], top_layout),
        ("eco_from_empty", "original layouts built, updated kit absent", None, ["eco"], eco_stages),
    ]
    failing = []
    for check, title, change, targets, expected in checks:
        settings = []
        if change in ("touch", "adopt"):
            for path in source_files:
                os.utime(path, None)
        if change == "adopt":
            shutil.rmtree(build / "keys")
            settings = ["KEY_ADOPT=1"]
        elif change and change != "touch":
            with open(source / change[0], "a") as handle:
                handle.write(change[1])
        log(f"  {check}: {title}, make -n {' '.join(targets + settings)}")
        try:
            redone = dry_run(source, build, targets, settings, log)
        except MakeFailed as error:
            failing.append(check)
            log(f"  fail {check}: {error}")
        else:
            right = redone == expected
            if not right:
                failing.append(check)
            log(f"  {'pass' if right else 'fail'} {check}: redoes {describe(redone)}, expected {describe(expected)}")

        # Stand for the build that would follow, so that each check starts from results newer than every key.
        # The file system dates writes by a coarse clock, so the next edit waits for it to pass the stamps.
        stamp_outputs(build, time.time_ns())
        time.sleep(0.1)
    return lines, failing


def judge(name, case, work):
    try:
        lines, failing = run_case(case, work)
    except Unparsed as error:
        return [f"FAIL {name}: {error}"], False
    right = sorted(failing) == sorted(case["fails"])
    lines.append(f"{'PASS' if right else 'FAIL'} {name}: failing checks {', '.join(failing) or 'none'}, "
                 f"expected {', '.join(case['fails']) or 'none'}")
    return lines, right


def main():
    parser = argparse.ArgumentParser(description="Check that the make rules redo a stage on content, not dates")
    parser.add_argument("--keep", action="store_true", help="keep the work folders")
    args = parser.parse_args()

    for tool in ["make", "python3"]:
        if not shutil.which(tool):
            print(f"FAIL {tool} not found")
            sys.exit(1)
    cases = json.loads((root / "tests" / "cases" / "content_keys" / "cases.json").read_text())
    top = Path(tempfile.mkdtemp(prefix="content_keys_"))
    passed = failed = 0

    # Run the cases two at a time, each in its own folder, and report each in order
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        runs = {name: pool.submit(judge, name, case, top / name) for name, case in cases.items()}
        for name, run in runs.items():
            lines, right = run.result()
            print(f"case {name}: {cases[name]['about']}")
            print("\n".join(lines), flush=True)
            passed += right
            failed += not right
    if args.keep:
        print(f"work folders kept in {top}")
    else:
        shutil.rmtree(top)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
