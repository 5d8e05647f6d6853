#!/usr/bin/env python3
# ECO change count

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Fill, decap and tap cells carry no logic, and the ECO removes and inserts them again around every change.
FILL_MASTERS = ("FILLER*", "DECAP*", "TAPCELL*")
CELL_MARK = "_ASAP7_75t_"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
KIT_NAME = re.compile(r"(.+)_kit\d+")


class InputError(Exception):
    pass


class Component:
    __slots__ = ("master", "status", "location", "orient")

    def __init__(self, master, status, location, orient):
        self.master, self.status, self.location, self.orient = master, status, location, orient

    def place(self):
        return (self.location, self.orient)


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}


def tokens_of(line):
    return line.replace("(", " ( ").replace(")", " ) ").split()


def statements(lines, path, section):
    """Split a section's lines into statements, each a token list that starts with '-'."""
    current = []
    for number, line in lines:
        for token in tokens_of(line):
            if token == ";":
                if not current or current[0] != "-":
                    raise InputError(f"{path}:{number}: {section} statement does not start with '-'")
                yield number, current
                current = []
            else:
                current.append(token)
    if current:
        raise InputError(f"{path}: {section} ends inside a statement")


def point(tokens, index, path, number):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise InputError(f"{path}:{number}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise InputError(f"{path}:{number}: point ( {tokens[index + 1]} {tokens[index + 2]} ) is not whole numbers")


def skip_to_plus(tokens, index):
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    return index


def parse_component(tokens, path, number):
    if len(tokens) < 3:
        raise InputError(f"{path}:{number}: component without master")
    name, master = tokens[1], tokens[2]
    status = location = orient = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{path}:{number}: cannot read '{' '.join(tokens[index:index + 3])}' of {name}")
        key = tokens[index + 1]
        if key in PLACEMENTS:
            location = point(tokens, index + 2, path, number)
            orient = tokens[index + 6] if index + 6 < len(tokens) else None
            if orient not in ORIENTS:
                raise InputError(f"{path}:{number}: {name} has no orientation")
            status = key
            index += 7
        elif key == "UNPLACED":
            status = key
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif key in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
            index = skip_to_plus(tokens, index + 2)
        else:
            raise InputError(f"{path}:{number}: unknown component field {key} of {name}")
    if status is None:
        raise InputError(f"{path}:{number}: {name} has no placement status")
    return name, Component(master, status, location, orient)


def parse_pin(tokens, path, number):
    if len(tokens) < 2:
        raise InputError(f"{path}:{number}: pin without name")
    name = tokens[1]
    pin = {"net": None, "direction": None, "use": None, "ports": []}
    port = None

    def current_port():
        nonlocal port
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        return port

    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{path}:{number}: cannot read '{' '.join(tokens[index:index + 3])}' of pin {name}")
        key = tokens[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = tokens[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            port = None
            current_port()
            index += 2
        elif key in ("LAYER", "POLYGON"):
            layer, index = tokens[index + 2], index + 3
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                points.append(point(tokens, index, path, number))
                index += 4
            if len(points) < 2:
                raise InputError(f"{path}:{number}: pin {name} has a {key.lower()} on {layer} without its points")
            current_port()["shapes"].append((layer, tuple(points)))
        elif key == "VIA":
            via, index = tokens[index + 2], index + 3
            if tokens[index:index + 1] == ["MASK"]:
                index += 2
            current_port()["shapes"].append((f"via {via}", (point(tokens, index, path, number),)))
            index += 4
        elif key in PLACEMENTS:
            location = point(tokens, index + 2, path, number)
            orient = tokens[index + 6] if index + 6 < len(tokens) else None
            if orient not in ORIENTS:
                raise InputError(f"{path}:{number}: pin {name} has no orientation")
            current_port()["place"] = (location, orient)
            index += 7
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 3
        elif key.startswith("ANTENNA"):
            index = skip_to_plus(tokens, index + 2)
        else:
            raise InputError(f"{path}:{number}: unknown pin field {key} of {name}")
    return name, pin


def read_def(path):
    """Outline, components and pins of a DEF; the wiring after them is not read."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    layout = Layout(path)
    section, header, lines, declared = None, None, [], {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section:
                if words[:2] == ["END", section]:
                    parse = parse_component if section == "COMPONENTS" else parse_pin
                    table = layout.components if section == "COMPONENTS" else layout.pins
                    for at, statement in statements(lines, path, section):
                        name, value = parse(statement, path, at)
                        if name in table:
                            raise InputError(f"{path}:{at}: {name} is listed twice in {section}")
                        table[name] = value
                    if len(table) != declared[section]:
                        raise InputError(f"{path}: {section} declares {declared[section]} entries but holds {len(table)}")
                    section, lines = None, []
                    if layout.die and {"COMPONENTS", "PINS"} <= declared.keys() and len(layout.pins) == declared["PINS"] \
                            and len(layout.components) == declared["COMPONENTS"]:
                        break
                else:
                    lines.append((number, line))
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    raise InputError(f"{path}:{number}: cannot read the units")
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                tokens = tokens_of(line)
                points = [point(tokens, index, path, number) for index in range(1, len(tokens) - 1, 4)]
                if tokens[-1] != ";" or len(points) < 2:
                    raise InputError(f"{path}:{number}: cannot read the die area")
                layout.die = tuple(points)
            elif words[0] in ("COMPONENTS", "PINS"):
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise InputError(f"{path}:{number}: cannot read the {words[0]} header")
                section, header = words[0], number
                declared[section] = int(words[1])
    if section:
        raise InputError(f"{path}: {section} from line {header} has no END {section}")
    for what, found in (("UNITS", layout.units), ("DIEAREA", layout.die), ("COMPONENTS", "COMPONENTS" in declared),
                        ("PINS", "PINS" in declared)):
        if not found:
            raise InputError(f"{path}: no {what}")
    return layout


def read_banned(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    banned = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or CELL_MARK not in words[0]:
            raise InputError(f"{path}:{number}: expected a cell and its rules, found '{line.strip()}'")
        banned[words[0]] = words[1]
    if not banned:
        raise InputError(f"{path}: lists no cell")
    return banned


def is_fill(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in FILL_MASTERS)


def is_macro(master):
    return CELL_MARK not in master and not is_fill(master)


def microns(location, units):
    return f"{location[0] / units:g} {location[1] / units:g}"


def place_text(component, units):
    if component.location is None:
        return component.status
    return f"{microns(component.location, units)} {component.orient}"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def some(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def compare_pins(start, final):
    differences = []
    for name in sorted(start.pins.keys() | final.pins.keys()):
        was, now = start.pins.get(name), final.pins.get(name)
        if was is None or now is None:
            differences.append((name, "added" if was is None else "removed"))
            continue
        words = [f"{key} was {was[key]}, is {now[key]}" for key in ("net", "direction", "use") if was[key] != now[key]]
        if len(was["ports"]) != len(now["ports"]):
            words.append(f"{len(was['ports'])} ports, now {len(now['ports'])}")
        else:
            for old, new in zip(was["ports"], now["ports"]):
                if sorted(layer for layer, _ in old["shapes"]) != sorted(layer for layer, _ in new["shapes"]):
                    words.append(f"layer was {'+'.join(sorted({layer for layer, _ in old['shapes']}))}, "
                                 f"is {'+'.join(sorted({layer for layer, _ in new['shapes']}))}")
                elif sorted(old["shapes"]) != sorted(new["shapes"]):
                    words.append("shape differs")
                if old["place"] != new["place"]:
                    words.append(f"place was {describe_place(old['place'], start.units)}, "
                                 f"is {describe_place(new['place'], final.units)}")
        if words:
            differences.append((name, "; ".join(words)))
    return differences


def describe_place(place, units):
    return "none" if place is None else f"{microns(place[0], units)} {place[1]}"


def main():
    parser = argparse.ArgumentParser(description="Count what an ECO changed between the start and final DEF of a level.")
    parser.add_argument("--start", required=True, type=Path, help="DEF of the signed-off start database")
    parser.add_argument("--final", required=True, type=Path, help="DEF of the ECO's final database")
    parser.add_argument("--banned", required=True, type=Path, help="banned cell list of the kit update")
    parser.add_argument("--limit-pct", required=True, type=float, help="largest share of other changes, in percent")
    parser.add_argument("--dont-use", nargs="*", default=[], help="patterns that no new or changed cell may match")
    parser.add_argument("--level", default=None, help="name for the report; by default the start DEF's folder")
    parser.add_argument("--json", type=Path, help="figures for the run record")
    parser.add_argument("--list", type=Path, help="every change, one a line, tab separated")
    args = parser.parse_args()
    level = args.level or args.start.parent.name
    results = []

    def item(name, passed, text):
        results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)

    def finish(figures):
        failed = [name for name, passed in results if not passed]
        figures.update(level=level, verdict="FAIL" if failed else "PASS", failed=failed)
        if args.json:
            args.json.parent.mkdir(parents=True, exist_ok=True)
            args.json.write_text(json.dumps(figures, indent=1) + "\n")
            print(f"count_changes: figures written to {args.json}")
        print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
        sys.exit(1 if failed else 0)

    # Read the inputs
    try:
        print(f"count_changes: {level}: reading banned cells from {args.banned}", flush=True)
        banned = read_banned(args.banned)
        layouts = []
        for label, path in (("start", args.start), ("final", args.final)):
            print(f"count_changes: {level}: reading {label} DEF {path}", flush=True)
            layouts.append(read_def(path))
            print(f"count_changes: {level}: {label} holds {len(layouts[-1].components)} components and "
                  f"{len(layouts[-1].pins)} pins", flush=True)
        start, final = layouts
        if start.units != final.units:
            raise InputError(f"the DEFs use different units ({start.units} and {final.units} a micron)")
    except (InputError, OSError, ValueError) as error:
        item("inputs", False, str(error))
        finish({"start": str(args.start), "final": str(args.final)})
    item("inputs", True, f"{len(banned)} banned cells, both DEFs read")
    units = start.units

    # Set fill, decap and taps aside
    fill = {label: sum(is_fill(one.master) for one in layout.components.values())
            for label, layout in (("start", start), ("final", final))}
    old = {name: one for name, one in start.components.items() if not is_fill(one.master)}
    new = {name: one for name, one in final.components.items() if not is_fill(one.master)}
    print(f"count_changes: {level}: {fill['start']} fill, decap and tap instances in the start and {fill['final']} in "
          f"the final are not counted, because they carry no logic and are inserted again after every placement change",
          flush=True)
    taps_moved = sum(1 for name, one in start.components.items() if one.master.startswith("TAPCELL")
                     and name in final.components and final.components[name].place() != one.place())
    if taps_moved:
        print(f"count_changes: {level}: note: {taps_moved} tap cells moved", flush=True)

    # Outline
    def outline(die):
        return " ".join(f"({microns(corner, units)})" for corner in die)

    if start.die == final.die:
        item("outline", True, f"die {outline(start.die)} unchanged")
    else:
        item("outline", False, f"die was {outline(start.die)}, is {outline(final.die)}")

    # Pins
    pin_changes = compare_pins(start, final)
    if pin_changes:
        item("pins", False, f"{len(pin_changes)} of {len(start.pins)} pins differ: "
             + "; ".join(f"{name} ({words})" for name, words in pin_changes[:5])
             + (f" and {len(pin_changes) - 5} more" if len(pin_changes) > 5 else ""))
    else:
        item("pins", True, f"{len(start.pins)} pins keep their layers, shapes and places")

    # Macros
    macros = {name: one for name, one in old.items() if is_macro(one.master)}
    macro_changes = []
    for name, one in sorted(macros.items()):
        other = final.components.get(name)
        if other is None:
            macro_changes.append(f"{name} removed")
        elif other.master != one.master:
            macro_changes.append(f"{name} was {one.master}, is {other.master}")
        elif other.place() != one.place():
            macro_changes.append(f"{name} was at {place_text(one, units)}, is at {place_text(other, units)}")
    macro_changes += [f"{name} ({one.master}) added" for name, one in sorted(new.items())
                      if is_macro(one.master) and name not in macros]
    kinds = Counter(one.master for one in macros.values())
    if macro_changes:
        item("macros", False, "; ".join(macro_changes))
    else:
        item("macros", True, f"{plural(len(macros), 'macro')} in place ("
             + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())) + ")")

    # Banned instances
    banned_start = {name for name, one in old.items() if one.master in banned}
    left = Counter(one.master for one in new.values() if one.master in banned)
    print(f"count_changes: {level}: {len(banned_start)} banned instances in the start", flush=True)
    if left:
        item("banned", False, f"{plural(sum(left.values()), 'banned instance')} in the final: "
             + ", ".join(f"{master} {count}" for master, count in left.most_common(6))
             + (f" and {len(left) - 6} more cells" if len(left) > 6 else ""))
    else:
        item("banned", True, "no banned instance in the final")

    # Replacements
    children = defaultdict(list)
    for name in new.keys() - old.keys():
        match = KIT_NAME.fullmatch(name)
        if match and match[1] in banned_start and match[1] not in new:
            children[match[1]].append(name)
    swapped = {name for name in banned_start if name in new and new[name].master not in banned}
    swapped_moved = {name for name in swapped if new[name].place() != old[name].place()}
    rebuilt = set(children)
    replacement_cells = {child for names in children.values() for child in names}

    # Other changes
    changes = defaultdict(set)
    for name in old.keys() - new.keys() - rebuilt:
        changes["removed"].add(name)
    for name in new.keys() - old.keys() - replacement_cells:
        changes["added"].add(name)
    for name in old.keys() & new.keys():
        if name in swapped:
            continue
        if old[name].master != new[name].master:
            changes["resized"].add(name)
        if old[name].place() != new[name].place():
            changes["moved"].add(name)
    status_only = sum(1 for name in old.keys() & new.keys()
                      if old[name].place() == new[name].place() and old[name].status != new[name].status)
    changed = set().union(*changes.values())
    share = 100.0 * len(changed) / len(old) if old else 0.0

    # Summary
    print(f"count_changes: {level}: replacements of {len(swapped) + len(rebuilt)} banned instances: "
          f"{len(swapped)} swapped in place ({len(swapped_moved)} of them moved since), "
          f"{len(rebuilt)} rebuilt from {len(replacement_cells)} new cells", flush=True)
    for kind in ("added", "removed", "resized", "moved"):
        print(f"count_changes: {level}:   {kind:8} {len(changes[kind]):6}"
              + (f"  ({some(changes[kind])})" if changes[kind] else ""), flush=True)
    if status_only:
        print(f"count_changes: {level}: note: {status_only} instances changed only their placement status, not counted")
    limit = args.limit_pct
    item("share", share <= limit, f"{plural(len(changed), 'other change')}, {share:.2f}% of {len(old)} start instances "
         f"(limit {limit:g}%)")

    # Cells kept out of every repair
    if args.dont_use:
        fresh = {name: new[name].master for name in swapped | replacement_cells | changes["added"] | changes["resized"]}
        used = Counter(master for master in fresh.values()
                       if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.dont_use))
        item("dont_use", not used, ", ".join(f"{master} {count}" for master, count in used.most_common())
             if used else f"none of {len(fresh)} new or changed instances uses a cell kept out of repairs")

    # Change list
    if args.list:
        args.list.parent.mkdir(parents=True, exist_ok=True)
        with open(args.list, "w") as out:
            out.write("change\tinstance\tstart cell\tfinal cell\tstart place\tfinal place\n")
            rows = [("swapped", name) for name in swapped] + [("rebuilt", name) for name in rebuilt] \
                + [("kit cell", name) for name in replacement_cells] \
                + [(kind, name) for kind in ("added", "removed", "resized", "moved") for name in changes[kind]] \
                + [("banned left", name) for name, one in new.items() if one.master in banned]
            for kind, name in sorted(rows):
                was, now = old.get(name), new.get(name)
                out.write("\t".join([kind, name, was.master if was else "", now.master if now else "",
                                     place_text(was, units) if was else "", place_text(now, units) if now else ""]) + "\n")
        print(f"count_changes: {level}: change list written to {args.list}")

    finish({
        "start": str(args.start), "final": str(args.final), "limit_pct": limit,
        "start_instances": len(old), "final_instances": len(new),
        "fill_start": fill["start"], "fill_final": fill["final"],
        "banned_start": len(banned_start), "banned_final": sum(left.values()),
        "banned_final_cells": dict(left.most_common()),
        "swapped": len(swapped), "swapped_moved": len(swapped_moved),
        "rebuilt": len(rebuilt), "rebuilt_cells": len(replacement_cells),
        "added": len(changes["added"]), "removed": len(changes["removed"]),
        "resized": len(changes["resized"]), "moved": len(changes["moved"]),
        "other_changes": len(changed), "share_pct": round(share, 3),
        "pins": len(start.pins), "pins_changed": len(pin_changes),
        "macros": len(macros), "macros_changed": len(macro_changes),
        "outline_changed": start.die != final.die,
    })


if __name__ == "__main__":
    main()
