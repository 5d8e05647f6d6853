#!/usr/bin/env python3
# Kit update check

import argparse
import filecmp
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal, InvalidOperation
from pathlib import Path

SCALE = Decimal("1.10")
SCALED_LAYERS = {f"M{number}" for number in range(1, 8)}
RULE_FILES = {"rcx_patterns.rules", "setRC.tcl", "config.mk", "lef/asap7_tech_1x_201209.lef"}

CELL = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?(\w+)"?[ \t]*\)[ \t]*\{[^\n]*\n', re.M)
PIN = re.compile(r'(?<!\w)pin\s*\(\s*"?(\w+)"?\s*\)')
DIRECTION = re.compile(r'direction\s*:\s*"?(\w+)')
DONT_USE_LINE = re.compile(r"[ \t]*dont_use[ \t]*:[ \t]*true[ \t]*;[ \t]*\n")

results = []


def record(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)


def number(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        return None


def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


# Banned-cell rule

def drive_of(stem):
    match = re.search(r"x(\d+)?(?:p(\d+))?[A-Za-z]*$", stem)
    if not match or (match.group(1) is None and match.group(2) is None):
        return None
    return Decimal(f"{match.group(1) or 0}.{match.group(2) or 0}")


def split_cells(text):
    heads = list(CELL.finditer(text))
    preamble = text[:heads[0].start()] if heads else text
    cells = []
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        cells.append((head.group(1), text[head.start():head.end()], text[head.end():end]))
    return preamble, cells


def input_count(body):
    starts = list(PIN.finditer(body))
    count = 0
    for index, pin in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
        direction = DIRECTION.search(body, pin.end(), end)
        count += bool(direction and direction.group(1) == "input")
    return count


def is_banned(name, body):
    suffix = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", name)
    if not suffix:
        return False
    stem = name[:suffix.start()]
    if suffix.group(1) == "SL":
        drive = drive_of(stem)
        if drive is None:
            raise ValueError(f"{name}: drive not readable from the name")
        if drive < 2:
            return True
    return stem.startswith(("AO", "OA")) and input_count(body) > 3


def check_liberty(pair):
    original, copy = pair
    old_preamble, old_cells = split_cells(read_text(original))
    new_preamble, new_cells = split_cells(read_text(copy))
    problems = []
    banned = []
    if old_preamble != new_preamble:
        problems.append("text before the first cell differs")
    if [cell[0] for cell in old_cells] != [cell[0] for cell in new_cells]:
        problems.append("cell names or order differ")
        return original.name, banned, problems, len(old_cells)
    for (name, old_head, old_body), (_, new_head, new_body) in zip(old_cells, new_cells):
        if is_banned(name, old_body):
            banned.append(name)
            marker = DONT_USE_LINE.match(new_body)
            if not marker:
                problems.append(f"{name} is banned but not dont_use")
            elif new_head != old_head or new_body[marker.end():] != old_body:
                problems.append(f"{name} changed beyond dont_use")
        elif (new_head, new_body) != (old_head, old_body):
            problems.append(f"{name} is not banned but changed")
    return original.name, banned, problems, len(old_cells)


# Trees

def tree(root):
    entries = {}
    for folder, _, files in os.walk(root):
        for name in files:
            path = Path(folder) / name
            entries[str(path.relative_to(root))] = path
    return entries


def check_tree(kit, copy):
    old = tree(kit)
    new = tree(copy)
    problems = []
    missing = sorted(set(old) - set(new))
    extra = sorted(set(new) - set(old))
    if missing:
        problems.append(f"missing {missing[:3]}")
    if extra:
        problems.append(f"extra {extra[:3]}")
    identical = 0
    for relative in sorted(set(old) & set(new)):
        first, second = old[relative], new[relative]
        if first.is_symlink() or second.is_symlink():
            if not (first.is_symlink() and second.is_symlink() and os.readlink(first) == os.readlink(second)):
                problems.append(f"{relative}: link differs")
            continue
        if relative in RULE_FILES or re.search(r"\.lib(\.gz)?$", relative):
            continue
        if filecmp.cmp(first, second, shallow=False):
            identical += 1
        else:
            problems.append(f"{relative} changed")
    record("tree", not problems, f"{identical} other files identical" + ("; " + "; ".join(problems[:5]) if problems else ""))


# Wire capacitance

def routing_layers(tech_lef):
    layers = []
    current = None
    for line in tech_lef.read_text().splitlines():
        if line.startswith("LAYER "):
            current = line.split()[1]
        elif current and line.split()[:2] == ["TYPE", "ROUTING"] and current not in layers:
            layers.append(current)
    return layers


def check_rcx(original, copy, layers):
    old_lines = original.read_text().splitlines()
    new_lines = copy.read_text().splitlines()
    if len(old_lines) != len(new_lines):
        record("rcx lines", False, f"{len(old_lines)} lines in the kit, {len(new_lines)} in the copy")
        return
    tally = {}
    layer = None
    caps = []
    in_table = False
    for line_number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        words = old.split()
        if words[:1] == ["Metal"]:
            layer = layers[int(words[1]) - 1]
            caps = [] if words[2] == "RESOVER" else [1, 2]
        if words[:1] == ["DIST"]:
            in_table = True
        elif words[:1] == ["END"]:
            in_table = False
        values = [number(word) for word in words]
        data = in_table and len(words) == 4 and None not in values
        entry = tally.setdefault(layer, {"values": 0, "errors": [], "cap": [Decimal(0), Decimal(0)],
                                         "res": [Decimal(0), Decimal(0)]})
        if not data:
            if old != new:
                entry["errors"].append(f"line {line_number} changed")
            continue
        new_values = [number(word) for word in new.split()]
        if len(new_values) != 4 or None in new_values:
            entry["errors"].append(f"line {line_number} unreadable")
            continue
        factor = SCALE if layer in SCALED_LAYERS else 1
        for column in range(4):
            expected = values[column] * factor if column in caps else values[column]
            if new_values[column] != expected:
                kind = "capacitance" if column in caps else ("resistance" if column == 3 else "distance")
                entry["errors"].append(f"line {line_number} {kind} {words[column]} -> {new.split()[column]}, "
                                       f"wanted {expected}")
        entry["values"] += len(caps)
        entry["cap"][0] += sum(values[column] for column in caps)
        entry["cap"][1] += sum(new_values[column] for column in caps)
        entry["res"][0] += values[3]
        entry["res"][1] += new_values[3]
    for name, entry in tally.items():
        if name is None:
            record("rcx header", not entry["errors"], "; ".join(entry["errors"][:3]))
            continue
        before, after = entry["cap"]
        ratio = f"x{after / before:.4f}" if before else "all zero"
        detail = (f"{entry['values']} capacitance values, sum {float(before):.6e} -> {float(after):.6e} ({ratio}), "
                  f"resistance sum {float(entry['res'][0]):.6f} -> {float(entry['res'][1]):.6f}")
        if entry["errors"]:
            detail += f"; {len(entry['errors'])} errors, first: " + "; ".join(entry["errors"][:3])
        record(f"rcx {name} {'scaled' if name in SCALED_LAYERS else 'unchanged'}", not entry["errors"], detail)


def options(words):
    table = {}
    index = 1
    while index < len(words):
        key = words[index]
        value = words[index + 1] if index + 1 < len(words) else None
        if value is not None and (number(value) is not None or key in ("-layer", "-via")):
            table[key] = value
            index += 2
        else:
            table[key] = True
            index += 1
    return table


def check_set_rc(original, copy):
    old_lines = original.read_text().splitlines()
    new_lines = copy.read_text().splitlines()
    if len(old_lines) != len(new_lines):
        record("setRC lines", False, f"{len(old_lines)} lines in the kit, {len(new_lines)} in the copy")
        return
    other = []
    for line_number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        words = old.split()
        if words[:1] not in (["set_layer_rc"], ["set_wire_rc"]):
            if old != new:
                other.append(f"line {line_number}")
            continue
        old_options, new_options = options(words), options(new.split())
        target = old_options.get("-layer") or old_options.get("-via") or \
            " ".join(key for key in ("-signal", "-clock") if key in old_options)
        name = f"setRC {words[0]} {target}"
        if set(old_options) != set(new_options) or new.split()[0] != words[0]:
            record(name, False, "options differ")
            continue
        problems = []
        scaled = words[0] == "set_wire_rc" or old_options.get("-layer") in SCALED_LAYERS
        for key, value in old_options.items():
            if value is True or number(value) is None:
                if new_options[key] != value:
                    problems.append(f"{key} {value} -> {new_options[key]}")
                continue
            expected = number(value) * SCALE if key == "-capacitance" and scaled else number(value)
            if number(new_options[key]) != expected:
                problems.append(f"{key} {value} -> {new_options[key]}")
        field = "-capacitance" if "-capacitance" in old_options else "-resistance"
        detail = f"{field[1:]} {old_options.get(field)} -> {new_options.get(field)}"
        record(name, not problems, detail + ("; " + "; ".join(problems) if problems else ""))
    record("setRC other lines", not other, "; ".join(other[:5]))


def check_tech_lef(original, copy):
    old_lines = original.read_text().splitlines()
    new_lines = copy.read_text().splitlines()
    if len(old_lines) != len(new_lines):
        record("tech LEF", False, "line count differs")
        return
    layer = None
    scaled = 0
    problems = []
    for line_number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        words = old.split()
        if old.startswith("LAYER "):
            layer = words[1]
        field = words[2] if words[:2] == ["CAPACITANCE", "CPERSQDIST"] else \
            words[1] if words[:1] == ["EDGECAPACITANCE"] else None
        if field is not None and layer in SCALED_LAYERS:
            new_words = new.split()
            position = words.index(field)
            if len(new_words) != len(words) or number(new_words[position]) != number(field) * SCALE:
                problems.append(f"line {line_number} not scaled")
            scaled += 1
        elif old != new:
            problems.append(f"line {line_number} changed")
    detail = f"{scaled} capacitance figures on M1 to M7" if scaled else "no capacitance figures, file unchanged"
    record("tech LEF", not problems, detail + ("; " + "; ".join(problems[:3]) if problems else ""))


# Banned lists

def check_lists(banned, kit, copy, list_file, tcl_file):
    listed = set()
    for line in list_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])
    record("banned list", listed == banned,
           f"{len(banned)} cells by rule, {len(listed)} listed"
           + (f"; missing {sorted(banned - listed)[:3]}, extra {sorted(listed - banned)[:3]}" if listed != banned else ""))

    tcl = tcl_file.read_text()
    body = re.search(r"\{([^}]*)\}", tcl)
    tcl_names = set(body.group(1).split()) if body else set()
    record("banned Tcl list", tcl_names == banned, f"{len(tcl_names)} names")

    old_config = (kit / "config.mk").read_text()
    new_config = (copy / "config.mk").read_text()
    added = new_config[len(old_config):] if new_config.startswith(old_config) else None
    names = set()
    if added is not None:
        block = re.search(r"^override DONT_USE_CELLS \+=((?:.*\\\n)*.*)$", added, re.M)
        names = set(block.group(1).replace("\\", " ").split()) if block else set()
    record("config DONT_USE_CELLS", added is not None and names == banned,
           ("platform settings kept" if added is not None else "platform settings changed")
           + f"; {len(names)} cells added")


def main():
    parser = argparse.ArgumentParser(description="Compare the updated platform copy with the installed kit.")
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--copy", required=True, type=Path)
    parser.add_argument("--banned", required=True, type=Path, help="banned_cells.txt; banned_cells.tcl beside it")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        print(f"check: {args.copy} against {args.kit}", flush=True)
        check_tree(args.kit, args.copy)

        # Liberty files, cell by cell
        pairs = sorted((path, args.copy / path.relative_to(args.kit)) for path in (args.kit / "lib").rglob("*")
                       if path.is_file() and not path.is_symlink() and re.search(r"\.lib(\.gz)?$", path.name))
        banned = set()
        with ProcessPoolExecutor(max_workers=args.threads) as pool:
            for name, found, problems, count in pool.map(check_liberty, pairs):
                banned.update(found)
                detail = f"{count} cells, {len(found)} banned"
                record(f"liberty {name}", not problems, detail + ("; " + "; ".join(problems[:3]) if problems else ""))
        slvt = sum(1 for name in banned if name.endswith("_SL") and drive_of(name[:-len("_ASAP7_75t_SL")]) < 2)
        print(f"check: {len(banned)} cells banned by rule, {slvt} of them SLVT below x2", flush=True)
        check_lists(banned, args.kit, args.copy, args.banned, args.banned.with_suffix(".tcl"))

        # Wire capacitance
        layers = routing_layers(args.kit / "lef" / "asap7_tech_1x_201209.lef")
        print(f"check: routing layers {' '.join(layers)}", flush=True)
        check_rcx(args.kit / "rcx_patterns.rules", args.copy / "rcx_patterns.rules", layers)
        check_set_rc(args.kit / "setRC.tcl", args.copy / "setRC.tcl")
        check_tech_lef(args.kit / "lef" / "asap7_tech_1x_201209.lef", args.copy / "lef" / "asap7_tech_1x_201209.lef")
    except Exception as error:
        record("check ran", False, f"{type(error).__name__}: {error}")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
