#!/usr/bin/env python3
# ASAP7 kit update

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from pathlib import Path

SCALE = Decimal("1.10")
SCALED_LAYERS = [f"M{number}" for number in range(1, 8)]

STD_CELL = re.compile(r"(?P<stem>\w+?)_ASAP7_75t_(?P<vt>L|R|SL|SRAM)")
DRIVE = re.compile(r"(?P<base>[A-Za-z0-9]+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)")

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
GROUP_HEAD = re.compile(r'(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\Z')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')


def drive_of(stem):
    match = DRIVE.fullmatch(stem)
    if not match:
        return None
    text = match["drive"].replace("p", ".")
    return Decimal("0" + text if text.startswith(".") else text)


def ban_reasons(cell, inputs):
    match = STD_CELL.fullmatch(cell)
    if not match:
        return []
    reasons = []
    if match["vt"] == "SL":
        drive = drive_of(match["stem"])
        if drive is None:
            raise ValueError(f"{cell}: no drive strength in the name")
        if drive < 2:
            reasons.append(f"slvt_drive_{drive}")
    if match["stem"].startswith(("AO", "OA")) and inputs > 3:
        reasons.append(f"ao_oa_inputs_{inputs}")
    return reasons


# Liberty groups

def parse_groups(text, max_depth=3):
    cells = []
    stack = []
    library = None
    depth = 0
    last = 0
    for token in LIBERTY_TOKEN.finditer(text):
        value = token.group()
        if value[0] in '/"':
            continue
        if value == "{":
            head = GROUP_HEAD.search(text[last:token.start()])
            kind, name = (head.group(1), head.group(2)) if head else ("", "")
            if depth < max_depth:
                start = last + head.start() if head else token.start()
                stack.append([kind, name, start, token.end(), None, []])
            else:
                stack.append(None)
            depth += 1
        else:
            depth -= 1
            group = stack.pop()
            if group is not None:
                group[4] = token.end()
                if stack and stack[-1] is not None:
                    stack[-1][5].append(group)
                elif depth == 0:
                    library = group
        last = token.end()
    if depth != 0 or library is None:
        raise ValueError("unbalanced braces or no library group")
    for kind, name, start, body, end, children in library[5]:
        if kind != "cell":
            continue
        pins = []
        for child in children:
            if child[0] == "pin":
                direction = DIRECTION.search(text, child[3], child[4])
                pins.append((child[1], direction.group(1) if direction else ""))
        cells.append((name, start, body, end, pins))
    return cells


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def write_text(path, text):
    data = text.encode("latin-1")
    temporary = path.with_name(path.name + ".part")
    if path.suffix == ".gz":
        with open(temporary, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
            handle.write(data)
    else:
        temporary.write_bytes(data)
    os.replace(temporary, path)


def update_liberty(path):
    text = read_text(path)
    found = []
    inserts = []
    for name, start, body, end, pins in parse_groups(text):
        inputs = sum(1 for _, direction in pins if direction == "input")
        reasons = ban_reasons(name, inputs)
        found.append((name, inputs, reasons))
        if reasons:
            indent = re.match(r"[ \t]*", text[text.rfind("\n", 0, start) + 1:start]).group()
            line_end = text.index("\n", body) + 1
            inserts.append((line_end, f"{indent}  dont_use : true;\n"))
    if inserts:
        pieces = []
        previous = 0
        for position, line in inserts:
            pieces.append(text[previous:position])
            pieces.append(line)
            previous = position
        pieces.append(text[previous:])
        write_text(path, "".join(pieces))
    return str(path), found, len(inserts)


# Extraction rules

def routing_layers(tech_lef):
    layers = []
    name = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
        elif name and words[:2] == ["END", name]:
            name = None
    return layers


def scaled(token):
    value = Decimal(token)
    if value == 0:
        return token
    return str(value * SCALE)


def update_rcx(path, layers):
    lines = path.read_text().splitlines(keepends=True)
    sums = {}
    layer = None
    resover = False
    out = []
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
            layer = layers[int(words[1]) - 1]
            resover = words[2] == "RESOVER"
        elif len(words) == 4 and layer and is_numeric(words):
            # Resistance tables carry distances and resistance only, so they stay as they are.
            caps = [] if resover else [1, 2]
            entry = sums.setdefault(layer, {"cap_before": Decimal(0), "cap_after": Decimal(0),
                                            "res_before": Decimal(0), "res_after": Decimal(0)})
            if layer in SCALED_LAYERS:
                new = [scaled(word) if index in caps else word for index, word in enumerate(words)]
                line = " ".join(new) + "\n"
            else:
                new = words
            entry["cap_before"] += sum(Decimal(words[index]) for index in caps)
            entry["cap_after"] += sum(Decimal(new[index]) for index in caps)
            entry["res_before"] += Decimal(words[3])
            entry["res_after"] += Decimal(new[3])
        out.append(line)
    write_text(path, "".join(out))
    return sums


def is_numeric(words):
    try:
        for word in words:
            Decimal(word)
    except ArithmeticError:
        return False
    return True


# Layer RC for placement, tree and routing estimates

def update_set_rc(path):
    changes = []
    out = []
    for line in path.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] in (["set_layer_rc"], ["set_wire_rc"]) and "-capacitance" in words:
            layer = words[words.index("-layer") + 1] if "-layer" in words else None
            if words[0] == "set_wire_rc" or layer in SCALED_LAYERS:
                index = words.index("-capacitance") + 1
                old = words[index]
                words[index] = scaled(old)
                line = re.sub(r"(-capacitance\s+)\S+", lambda match: match.group(1) + words[index], line, count=1)
                label = layer or " ".join(word for word in words[1:] if word in ("-signal", "-clock"))
                changes.append((words[0], label, old, words[index]))
        out.append(line)
    write_text(path, "".join(out))
    return changes


def update_tech_lef(path):
    changes = []
    out = []
    layer = None
    for line in path.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) >= 2 and not line[0].isspace():
            layer = words[1]
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer in SCALED_LAYERS and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            new = scaled(words[2])
            line = line.replace(words[2], new, 1)
            changes.append((layer, "CAPACITANCE CPERSQDIST", words[2], new))
        elif layer in SCALED_LAYERS and words[:1] == ["EDGECAPACITANCE"]:
            new = scaled(words[1])
            line = line.replace(words[1], new, 1)
            changes.append((layer, "EDGECAPACITANCE", words[1], new))
        out.append(line)
    if changes:
        write_text(path, "".join(out))
    return changes


# Flow configuration of the copy

def append_dont_use(config, banned):
    names = " \\\n  ".join(banned)
    text = config.read_text()
    text += (
        "\n# Kit update\n"
        "# The flow may set DONT_USE_CELLS on make's command line, which would drop a plain addition.\n"
        f"override DONT_USE_CELLS += \\\n  {names}\n"
    )
    write_text(config, text)


def main():
    parser = argparse.ArgumentParser(description="Apply the kit update to a copy of the ASAP7 platform.")
    parser.add_argument("--kit", required=True, type=Path, help="installed platform folder")
    parser.add_argument("--out", required=True, type=Path, help="build folder; the copy goes to OUT/asap7")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    kit = args.kit.resolve()
    out = args.out.resolve()
    if out == kit or kit in out.parents:
        sys.exit("kit_update: the build folder must lie outside the kit")
    platform = out / "asap7"

    # Copy the platform
    print(f"kit_update: copying {kit} to {platform}", flush=True)
    if platform.exists():
        shutil.rmtree(platform)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copytree(kit, platform, symlinks=True)
    for path in platform.rglob("*"):
        if path.is_file() and not path.is_symlink():
            path.chmod(0o644)

    # Mark banned cells in the Liberty copies
    liberty = sorted(path for path in (platform / "lib").rglob("*")
                     if path.is_file() and not path.is_symlink() and re.search(r"\.lib(\.gz)?$", path.name))
    print(f"kit_update: scanning {len(liberty)} Liberty files with {args.threads} threads", flush=True)
    reasons = {}
    inputs_seen = {}
    report = []
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        for path, found, marked in pool.map(update_liberty, liberty):
            for name, inputs, why in found:
                if inputs_seen.setdefault(name, inputs) != inputs:
                    sys.exit(f"kit_update: {name} has {inputs_seen[name]} and {inputs} inputs in different files")
                if why:
                    reasons[name] = why
            if marked:
                report.append(f"{Path(path).relative_to(out)}: dont_use on {marked} cells")
            print(f"kit_update: {Path(path).name}: {len(found)} cells, {marked} marked dont_use", flush=True)
    banned = sorted(reasons)

    # Write the banned list
    with open(out / "banned_cells.txt", "w") as handle:
        handle.write("# cell rules\n")
        for name in banned:
            handle.write(f"{name} {','.join(reasons[name])}\n")
    with open(out / "banned_cells.tcl", "w") as handle:
        handle.write("# Cells banned by the kit update\n")
        handle.write("set kit_update_banned_cells {\n")
        handle.writelines(f"  {name}\n" for name in banned)
        handle.write("}\n")
    append_dont_use(platform / "config.mk", banned)
    report.append(f"asap7/config.mk: DONT_USE_CELLS += {len(banned)} cells")

    # Scale the wire capacitance
    layers = routing_layers(platform / "lef" / "asap7_tech_1x_201209.lef")
    print(f"kit_update: routing layers {' '.join(layers)}", flush=True)
    sums = update_rcx(platform / "rcx_patterns.rules", layers)
    rc_changes = update_set_rc(platform / "setRC.tcl")
    lef_changes = update_tech_lef(platform / "lef" / "asap7_tech_1x_201209.lef")

    # Summarize
    slvt = sum(1 for name in banned if any(why.startswith("slvt") for why in reasons[name]))
    ao_oa = sum(1 for name in banned if any(why.startswith("ao_oa") for why in reasons[name]))
    both = slvt + ao_oa - len(banned)
    report.append(f"banned cells: {len(banned)} ({slvt} SLVT below x2, {ao_oa} AO/OA with more than three inputs, "
                  f"{both} under both rules)")
    for vt in ("L", "R", "SL", "SRAM"):
        count = sum(1 for name in banned if name.endswith(f"_ASAP7_75t_{vt}"))
        report.append(f"  flavour {vt}: {count}")
    report.append("asap7/rcx_patterns.rules: coupling and fringe columns of Metal 1 to 7 scaled, resistance kept")
    report.append(f"  {'layer':6} {'cap before':>14} {'cap after':>14} {'ratio':>7} {'res before':>12} {'res after':>12}")
    for layer in layers:
        if layer not in sums:
            continue
        entry = sums[layer]
        ratio = f"{entry['cap_after'] / entry['cap_before']:.4f}" if entry["cap_before"] else "-"
        report.append(f"  {layer:6} {float(entry['cap_before']):14.6e} {float(entry['cap_after']):14.6e} {ratio:>7} "
                      f"{float(entry['res_before']):12.6f} {float(entry['res_after']):12.6f}")
    report.append("asap7/setRC.tcl: -capacitance scaled")
    for command, label, old, new in rc_changes:
        report.append(f"  {command} {label}: {old} -> {new}")
    if lef_changes:
        report.append("asap7/lef/asap7_tech_1x_201209.lef:")
        for layer, field, old, new in lef_changes:
            report.append(f"  {layer} {field}: {old} -> {new}")
    else:
        report.append("asap7/lef/asap7_tech_1x_201209.lef: no CAPACITANCE CPERSQDIST or EDGECAPACITANCE, unchanged")
    (out / "kit_update_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"kit_update: done, copy in {platform}")


if __name__ == "__main__":
    main()
