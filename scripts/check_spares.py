#!/usr/bin/env python3
"""Spare cell groups of a placed level"""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

from gate_sim import Report

# Hold numpy's matrix library to one thread, because the checks run beside the layout jobs.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
try:
    import numpy
except ImportError:
    numpy = None

# The insertion script names every spare spare_gN_ROLE, and each role holds one cell function.
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)$")
ROLES = {"inv0": "INV", "inv1": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "aoi21": "AOI21",
         "oai21": "OAI21", "xor2": "XOR2", "xnor2": "XNOR2", "dff": "SDFH"}
TIE_ROLE = "tie"
FUNCTION = re.compile(r"^([A-Z0-9]+)x")

SPARE_STATES = {"PLACED", "FIXED", "FIRM"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 5

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
STATUS_WORD = re.compile(r"\b(PLACED|FIXED|COVER|FIRM)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION = re.compile(r"\s\+\s")


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def first(items, count=SHOWN):
    items = list(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# LEF reading
def read_lef(path, library):
    if not os.path.isfile(path):
        raise InputError(f"LEF {path} does not exist")
    with open(path, errors="replace") as stream:
        text = re.sub(r"#[^\n]*", " ", stream.read())
    tokens = text.split()
    index = 0
    while index < len(tokens):
        if tokens[index] == "PROPERTYDEFINITIONS":
            while index < len(tokens) and tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            if index >= len(tokens):
                raise InputError(f"{path}: PROPERTYDEFINITIONS has no END")
            index += 2
            continue
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        macro = {"size": None, "class": None, "pins": {}}
        index += 2
        while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1:index + 2] == [name]):
            word = tokens[index]
            if word == "SIZE":
                if tokens[index + 2:index + 3] != ["BY"]:
                    raise InputError(f"{path}: macro {name} has an unreadable SIZE")
                macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                index += 4
            elif word == "CLASS":
                end = tokens.index(";", index)
                macro["class"] = " ".join(tokens[index + 1:end])
                index = end + 1
            elif word == "PIN":
                index = read_lef_pin(path, tokens, index, macro)
            elif word == "OBS":
                while index < len(tokens) and tokens[index] != "END":
                    index += 1
                index += 1
            else:
                index += 1
        if index >= len(tokens):
            raise InputError(f"{path}: macro {name} has no END {name}")
        if macro["size"] is None or macro["class"] is None:
            raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
        library[name] = macro
        index += 2


def read_lef_pin(path, tokens, index, macro):
    name = tokens[index + 1]
    direction, use = None, "SIGNAL"
    index += 2
    while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1:index + 2] == [name]):
        if tokens[index] == "DIRECTION":
            direction = tokens[index + 1]
        elif tokens[index] == "USE":
            use = tokens[index + 1]
        index += 1
    if index >= len(tokens):
        raise InputError(f"{path}: pin {name} has no END {name}")
    macro["pins"][name] = (direction, use)
    return index + 2


# DEF reading
def section(text, name, path):
    head = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    if not head:
        raise InputError(f"{path} has no {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, head.end())
    if not end:
        raise InputError(f"{path}: {name} has no END {name}")
    return int(head[1]), text[head.end():end.start()]


def read_components(text, path):
    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = COMPONENT.fullmatch(entry)
        if not match:
            raise InputError(f"{path}: unparsed component entry: {' '.join(entry.split())[:80]}")
        name, master, options = unescape(match[1]), match[2], match[3]
        place = PLACEMENT.search(options)
        if place:
            if place[4] not in ORIENTATIONS:
                raise InputError(f"{path}: component {name} has orientation {place[4]}")
            component = (master, place[1], int(place[2]), int(place[3]), place[4])
        elif STATUS_WORD.search(options):
            raise InputError(f"{path}: unparsed placement of component {name}: {' '.join(options.split())[:80]}")
        else:
            component = (master, "UNPLACED", None, None, None)
        if name in components:
            raise InputError(f"{path}: component {name} appears twice")
        components[name] = component
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} entries, {len(components)} read")
    return components


def read_nets(text, path):
    declared, body = section(text, "NETS", path)
    nets = {}
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)", entry)
        if not head:
            raise InputError(f"{path}: unparsed net entry: {' '.join(entry.split())[:80]}")
        connections = OPTION.split(entry[head.end():] + " ", 1)[0]
        pins = CONNECTION.findall(connections)
        if CONNECTION.sub("", connections).strip():
            raise InputError(f"{path}: unparsed connections of net {head[1]}: {' '.join(connections.split())[:80]}")
        name = unescape(head[1])
        if name in nets:
            raise InputError(f"{path}: net {name} appears twice")
        nets[name] = [(unescape(instance), pin) for instance, pin in pins]
    if len(nets) != declared:
        raise InputError(f"{path}: NETS declares {declared} entries, {len(nets)} read")
    return nets


def read_def(path, with_nets=True):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} does not exist")
    with open(path, errors="replace") as stream:
        text = re.sub(r"(?m)^[ \t]*#.*$", "", stream.read())
    units = re.search(r"^[ \t]*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    die = re.search(r"^[ \t]*DIEAREA\b([^;]*);", text, re.M)
    if not die:
        raise InputError(f"{path} has no DIEAREA")
    # Take the bounding box of a rectilinear die
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])
    if len(points) < 2:
        raise InputError(f"{path}: unparsed DIEAREA: {die[1].strip()}")
    xs = [int(x) for x, _ in points]
    ys = [int(y) for _, y in points]
    design = {"units": int(units[1]), "die": (min(xs), min(ys), max(xs), max(ys)),
              "components": read_components(text, path)}
    if with_nets:
        design["nets"] = read_nets(text, path)
    return design


# Spare names and groups
def parse_spares(components):
    spares, ties, unparsed = {}, {}, []
    for name in components:
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match or (match[2] not in ROLES and match[2] != TIE_ROLE):
            unparsed.append(name)
        elif match[2] == TIE_ROLE:
            ties[name] = int(match[1])
        else:
            spares[name] = (int(match[1]), match[2])
    return spares, ties, unparsed


def footprint(design, library, name):
    """Width and height of a placed component in DEF units, turned with its orientation."""
    master, _, _, _, orientation = design["components"][name]
    width, height = (round(value * design["units"]) for value in library[master]["size"])
    return (height, width) if orientation in TURNED else (width, height)


def standard_cells(design, library):
    cells = []
    for name, (master, _, x, _, _) in design["components"].items():
        kind = library[master]["class"]
        if x is None or not kind.startswith("CORE") or kind in PHYSICAL_CLASSES or PHYSICAL_MASTER.match(master):
            continue
        cells.append(name)
    return cells


# Reach from every cell to its nearest whole group
def centre(design, library, name):
    """Centre in half DEF units, so that every figure stays an integer."""
    _, _, x, y, _ = design["components"][name]
    width, height = footprint(design, library, name)
    return 2 * x + width, 2 * y + height


def group_boxes(design, library, members):
    """Corners of each group in the turned frame u = x + y, v = x - y.

    The farthest spare in |dx| + |dy| is the largest of four differences against these corners, so each group costs
    four numbers per cell whatever its size.
    """
    boxes = []
    for names in members:
        points = [centre(design, library, name) for name in names]
        us = [x + y for x, y in points]
        vs = [x - y for x, y in points]
        boxes.append((max(us), min(us), max(vs), min(vs)))
    return boxes


def nearest_python(points, boxes):
    us = [x + y for x, y in points]
    vs = [x - y for x, y in points]
    best = None
    for high_u, low_u, high_v, low_v in boxes:
        distances = [max(high_u - u, u - low_u, high_v - v, v - low_v) for u, v in zip(us, vs)]
        best = distances if best is None else list(map(min, best, distances))
    return best


def nearest_numpy(points, boxes):
    array = numpy.array(points, dtype=numpy.int64)
    us = array[:, 0] + array[:, 1]
    vs = array[:, 0] - array[:, 1]
    best = None
    for high_u, low_u, high_v, low_v in boxes:
        distances = numpy.maximum(numpy.maximum(high_u - us, us - low_u), numpy.maximum(high_v - vs, vs - low_v))
        best = distances if best is None else numpy.minimum(best, distances)
    return [int(value) for value in best]


# Items
def judge_count(report, spares, ties, design):
    masters = Counter(design["components"][name][0] for name in spares)
    groups = {group for group, _ in spares.values()}
    if not spares:
        report.item("spares/count", False, f"no spare in the DEF ({len(ties)} spare tie cells)")
        return
    listed = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
    report.item("spares/count", True,
                f"{len(spares)} spares in {len(groups)} groups with {len(ties)} tie cells: {listed}")


def judge_groups(report, spares, ties, unparsed, design, mix, tie_master, used):
    members = defaultdict(dict)
    problems = [f"{name} does not parse" for name in unparsed]
    for name, (group, role) in sorted(spares.items()):
        if role in members[group]:
            problems.append(f"group {group} holds {role} twice ({members[group][role]}, {name})")
        members[group][role] = name
    tie_of = defaultdict(list)
    for name, group in ties.items():
        tie_of[group].append(name)
        if group not in members:
            problems.append(f"{name} ties no group")

    # Compare each group with the mix
    for group in sorted(members):
        roles = members[group]
        missing = [role for role in ROLES if role not in roles]
        if missing:
            problems.append(f"group {group} has no {', '.join(missing)}")
        for role, name in roles.items():
            master = design["components"][name][0]
            function = FUNCTION.match(master)
            if not function or function[1] != ROLES[role]:
                problems.append(f"{name} is a {master}")
        held = Counter(design["components"][name][0] for name in roles.values())
        for master in sorted(set(held) | set(mix)):
            if held[master] != mix.get(master, 0):
                problems.append(f"group {group} holds {held[master]} {master} where the mix has {mix.get(master, 0)}")
        if len(tie_of[group]) != 1:
            problems.append(f"group {group} has {len(tie_of[group])} tie cells")
        for name in tie_of[group]:
            if design["components"][name][0] != tie_master:
                problems.append(f"{name} is a {design['components'][name][0]}, not {tie_master}")
    problems += [f"--used {name} names no spare" for name in sorted(used - set(spares))]

    if problems:
        report.item("spares/groups", False, f"{len(problems)} problems in {len(members)} groups: {first(problems)}")
    elif not members:
        report.item("spares/groups", False, "not judged, the DEF holds no spare group")
    else:
        report.item("spares/groups", True,
                    f"{len(members)} groups, each with the mix of {sum(mix.values())} spares and one {tie_master}")
    return members


def judge_share(report, spares, cells, low, high):
    if not cells:
        report.item("spares/share", False, "the DEF holds no placed standard cell")
        return
    share = 100.0 * len(spares) / len(cells)
    report.item("spares/share", low <= share <= high, f"{len(spares)} spares are {share:.2f}% of {len(cells)} placed"
                f" standard cells, limits {low:g}% to {high:g}%")


def judge_reach(report, design, library, cells, members, reach_um, pure_python):
    whole = [group for group in sorted(members) if set(members[group]) == set(ROLES) and
             all(design["components"][name][2] is not None for name in members[group].values())]
    if not whole:
        report.item("spares/reach", False, "no whole placed group, so no cell has spares within reach")
        return
    if not cells:
        report.item("spares/reach", False, "the DEF holds no placed standard cell")
        return
    boxes = group_boxes(design, library, [members[group].values() for group in whole])
    points = [centre(design, library, name) for name in cells]
    started = time.time()
    method = "numpy" if numpy is not None and not pure_python else "pure Python"
    best = (nearest_python if method == "pure Python" else nearest_numpy)(points, boxes)
    print(f"spares: reach of {len(cells)} cells to {len(whole)} whole groups in {time.time() - started:.2f} s"
          f" ({method})", flush=True)

    # Report the farthest cell and its nearest group
    scale = 2.0 * design["units"]
    worst = max(range(len(best)), key=best.__getitem__)
    limit = reach_um * scale
    outside = sum(1 for distance in best if distance > limit)
    nearest = whole[min(range(len(boxes)), key=lambda index: nearest_python([points[worst]], [boxes[index]])[0])]
    detail = (f"worst cell {cells[worst]} ({design['components'][cells[worst]][0]}) has group {nearest} within"
              f" {best[worst] / scale:.2f} um, limit {reach_um:g} um, {outside} of {len(cells)} cells out of reach")
    report.item("spares/reach", outside == 0, detail)


def pin_nets(nets):
    where = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            where[(instance, pin)] = net
    return where


def signal_pins(library, master, directions):
    return [pin for pin, (direction, use) in library[master]["pins"].items()
            if direction in directions and use not in SUPPLY_USES]


def judge_ties(report, design, library, spares, used):
    unused = sorted(set(spares) - used)
    if not spares:
        report.item("spares/ties", False, "not judged, the DEF holds no spare")
        return
    components, nets = design["components"], design["nets"]
    where = pin_nets(nets)
    drivers_of = {}
    offenders = []
    inputs = 0
    for name in unused:
        for pin in signal_pins(library, components[name][0], {"INPUT"}):
            inputs += 1
            net = where.get((name, pin))
            if net is None:
                offenders.append(f"{name}/{pin} unconnected")
                continue
            if net not in drivers_of:
                drivers_of[net] = [(instance, other) for instance, other in nets[net] if instance == "PIN" or (
                    instance in components and
                    other in signal_pins(library, components[instance][0], {"OUTPUT", "INOUT"}))]
            drivers = drivers_of[net]
            if len(drivers) != 1:
                offenders.append(f"{name}/{pin} on net {net} with {len(drivers)} drivers")
            elif drivers[0][0] == "PIN" or library[components[drivers[0][0]][0]]["class"] not in TIE_CLASSES:
                offenders.append(f"{name}/{pin} on net {net} driven by {'/'.join(drivers[0])}")
    detail = f"{inputs} inputs of {len(unused)} unused spares ({len(spares) - len(unused)} taken by the ECO)"
    if offenders:
        report.item("spares/ties", False, f"{len(offenders)} of {detail} not held by a tie cell: {first(offenders)}")
    else:
        report.item("spares/ties", True, f"{detail} all held by a tie cell")


def judge_outputs(report, design, library, spares, used):
    unused = sorted(set(spares) - used)
    if not spares:
        report.item("spares/outputs", False, "not judged, the DEF holds no spare")
        return
    components, nets = design["components"], design["nets"]
    where = pin_nets(nets)
    offenders = []
    outputs = 0
    for name in unused:
        for pin in signal_pins(library, components[name][0], {"OUTPUT"}):
            outputs += 1
            net = where.get((name, pin))
            loads = [f"{instance}/{other}" for instance, other in nets.get(net, []) if (instance, other) != (name, pin)]
            if loads:
                offenders.append(f"{name}/{pin} on net {net} with {first(loads, 2)}")
    detail = f"{outputs} outputs of {len(unused)} unused spares ({len(spares) - len(unused)} taken by the ECO)"
    if offenders:
        report.item("spares/outputs", False, f"{len(offenders)} of {detail} loaded: {first(offenders)}")
    else:
        report.item("spares/outputs", True, f"{detail} all unloaded")


def judge_placement(report, design, library, spares, ties):
    if not spares:
        report.item("spares/placement", False, "not judged, the DEF holds no spare")
        return
    left, bottom, right, top = design["die"]
    offenders = []
    for name in sorted(set(spares) | set(ties)):
        _, status, x, y, _ = design["components"][name]
        if status not in SPARE_STATES:
            offenders.append(f"{name} {status}")
            continue
        width, height = footprint(design, library, name)
        if x < left or y < bottom or x + width > right or y + height > top:
            offenders.append(f"{name} at ({x / design['units']:g}, {y / design['units']:g}) outside the die")
    total = len(spares) + len(ties)
    if offenders:
        report.item("spares/placement", False,
                    f"{len(offenders)} of {total} spare and tie cells not placed in the die: {first(offenders)}")
    else:
        report.item("spares/placement", True, f"{total} spare and tie cells placed inside the die")


def location(component, units):
    _, _, x, y, orientation = component
    return "unplaced" if x is None else f"({x / units:g}, {y / units:g}) {orientation}"


def judge_unchanged(report, design, start, start_path):
    final_set = {name: value for name, value in design["components"].items() if name.startswith(SPARE_PREFIX)}
    start_set = {name: value for name, value in start["components"].items() if name.startswith(SPARE_PREFIX)}
    if not final_set and not start_set:
        report.item("spares/unchanged", False, f"not judged, neither DEF holds a spare ({start_path})")
        return

    # Compare masters, locations and orientations in um
    differences = []
    for name in sorted(set(final_set) | set(start_set)):
        if name not in start_set:
            differences.append(f"{name} added")
            continue
        if name not in final_set:
            differences.append(f"{name} removed")
            continue
        was_master, _, was_x, was_y, was_orientation = start_set[name]
        master, _, x, y, orientation = final_set[name]
        if master != was_master:
            differences.append(f"{name} swapped from {was_master} to {master}")
        if x is None or was_x is None:
            same = x is None and was_x is None
        else:
            same = (x * start["units"] == was_x * design["units"] and y * start["units"] == was_y * design["units"]
                    and orientation == was_orientation)
        if not same:
            differences.append(f"{name} moved from {location(start_set[name], start['units'])} to "
                               f"{location(final_set[name], design['units'])}")
    if differences:
        plural = "s" if len(differences) > 1 else ""
        report.item("spares/unchanged", False,
                    f"{len(differences)} difference{plural} from {start_path}: {first(differences)}")
    else:
        report.item("spares/unchanged", True, f"{len(final_set)} spare and tie cells as in {start_path}")


def parse_mix(values):
    mix = {}
    for value in values:
        master, _, count = value.partition("=")
        if not master or not count.isdigit() or int(count) < 1:
            raise InputError(f"--mix {value} is not MASTER=COUNT")
        mix[master] = mix.get(master, 0) + int(count)
    return mix


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a placed or routed level.")
    parser.add_argument("--level", required=True, help="name printed with the progress lines")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="technology, cell or block LEF; may repeat")
    parser.add_argument("--mix", action="append", default=[], required=True,
                        help="MASTER=COUNT of each group; may repeat")
    parser.add_argument("--tie", required=True, help="master of each group's tie cell")
    parser.add_argument("--reach-um", type=float, required=True, help="largest distance from a cell to a whole group")
    parser.add_argument("--min-percent", type=float, required=True,
                        help="least share of spares among the standard cells")
    parser.add_argument("--max-percent", type=float, required=True,
                        help="largest share of spares among the standard cells")
    parser.add_argument("--start", help="DEF from when the spares were fixed; their masters and places must not change")
    parser.add_argument("--used", action="append", default=[], help="spare taken by an ECO; may repeat")
    parser.add_argument("--pure-python", action="store_true",
                        help="measure reach without numpy even where it is installed")
    args = parser.parse_args()

    report = Report()
    started = time.time()
    try:
        mix = parse_mix(args.mix)

        # Read the libraries and the level
        library = {}
        for path in args.lef:
            print(f"spares: {args.level}: reading {path}", flush=True)
            read_lef(path, library)
        for master in list(mix) + [args.tie]:
            if master not in library:
                raise InputError(f"{master} of the mix or tie is in no LEF")
        if library[args.tie]["class"] not in TIE_CLASSES:
            raise InputError(f"{args.tie} is of class {library[args.tie]['class']}, not a tie cell")
        print(f"spares: {args.level}: reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        unknown = sorted({master for master, *_ in design["components"].values() if master not in library})
        if unknown:
            raise InputError(f"{len(unknown)} masters of {args.def_file} are in no LEF: {first(unknown)}")
        start = None
        if args.start:
            print(f"spares: {args.level}: reading {args.start}", flush=True)
            start = read_def(args.start, with_nets=False)
        print(f"spares: {args.level}: {len(design['components'])} components and {len(design['nets'])} nets read in "
              f"{time.time() - started:.1f} s", flush=True)
    except (InputError, OSError, ValueError) as error:
        report.item("spares/input", False, str(error))
        return report.finish()

    # Judge the groups
    used = set(args.used)
    spares, ties, unparsed = parse_spares(design["components"])
    cells = standard_cells(design, library)
    judge_count(report, spares, ties, design)
    members = judge_groups(report, spares, ties, unparsed, design, mix, args.tie, used)
    judge_share(report, spares, cells, args.min_percent, args.max_percent)
    judge_reach(report, design, library, cells, members, args.reach_um, args.pure_python)
    judge_ties(report, design, library, spares, used)
    judge_outputs(report, design, library, spares, used)
    judge_placement(report, design, library, spares, ties)
    if start is not None:
        judge_unchanged(report, design, start, args.start)
    print(f"spares: {args.level}: done in {time.time() - started:.1f} s", flush=True)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
