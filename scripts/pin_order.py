#!/usr/bin/env python3
"""Pin order of a routed level"""

import argparse
import os
import re
import sys
from fractions import Fraction

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
ANTENNA = re.compile(r"^ANTENNA")

# Pin shape corners under each DEF orientation, as (x0, y0, x1, y1) of the turned box
TURNS = {
    "N": lambda x0, y0, x1, y1: (x0, y0, x1, y1),
    "S": lambda x0, y0, x1, y1: (-x1, -y1, -x0, -y0),
    "W": lambda x0, y0, x1, y1: (-y1, x0, -y0, x1),
    "E": lambda x0, y0, x1, y1: (y0, -x1, y1, -x0),
    "FN": lambda x0, y0, x1, y1: (-x1, y0, -x0, y1),
    "FS": lambda x0, y0, x1, y1: (x0, -y1, x1, -y0),
    "FW": lambda x0, y0, x1, y1: (y0, x0, y1, x1),
    "FE": lambda x0, y0, x1, y1: (-y1, -x1, -y0, -x0),
}


class InputError(Exception):
    pass


def tokens_of(text):
    return re.findall(r'"[^"]*"|\S+', text)


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        try:
            value = Fraction(word)
        except ValueError:
            raise InputError(f"{where}: '{word}' is not a number") from None
        if value.denominator != 1:
            raise InputError(f"{where}: '{word}' is not a whole number of database units")
        return int(value)


def points_of(words, where):
    """Points of a run of '( x y )' groups, with '*' taking the previous value."""
    points = []
    index = 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{where}: a point is not closed")
        previous = points[-1] if points else (None, None)
        x = previous[0] if words[index + 1] == "*" else integer(words[index + 1], where)
        y = previous[1] if words[index + 2] == "*" else integer(words[index + 2], where)
        if x is None or y is None:
            raise InputError(f"{where}: the first point has a '*'")
        points.append((x, y))
        index += 4
    return points, index


# LEF reading
def read_lef(path, design):
    """Database units of a LEF, and the size and signal pins of the design's macro if it holds one."""
    tokens = tokens_of(re.sub(r"#[^\n]*", " ", open(path, errors="replace").read()))
    lef = {"units": None, "size": None, "pins": None}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS" and (index == 0 or tokens[index - 1] != "END"):
            end = tokens.index("END", index)
            for at in range(index, end):
                if tokens[at] == "DATABASE" and tokens[at + 1] == "MICRONS":
                    lef["units"] = integer(tokens[at + 2], f"{path}: UNITS")
            index = end + 2
        elif word == "MACRO" and tokens[index + 1] == design:
            lef["size"], lef["pins"], index = read_macro(tokens, index + 2, design, path)
        else:
            index += 1
    if lef["units"] is None:
        raise InputError(f"{path}: no DATABASE MICRONS in a UNITS section")
    return lef


def read_macro(tokens, index, name, path):
    size = None
    pins = set()
    while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "SIZE":
            if tokens[index + 2] != "BY":
                raise InputError(f"{path}: SIZE of {name} is not 'w BY h'")
            size = (Fraction(tokens[index + 1]), Fraction(tokens[index + 3]))
            index += 4
        elif tokens[index] == "PIN":
            pin = tokens[index + 1]
            use = "SIGNAL"
            index += 2
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == pin):
                if tokens[index] == "USE":
                    use = tokens[index + 1]
                index += 1
            if use not in SUPPLY_USES:
                pins.add(pin)
            index += 2
        else:
            index += 1
    if index >= len(tokens):
        raise InputError(f"{path}: macro {name} has no END")
    if size is None:
        raise InputError(f"{path}: macro {name} has no SIZE")
    return size, pins, index + 2


# DEF reading
def read_def(path):
    """Design name, units, die box and pin statements of a DEF, read up to END PINS."""
    design = {"name": None, "units": None, "die": None, "declared": None, "statements": []}
    header = []
    section = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in ("DESIGN", "UNITS", "DIEAREA") or (header and header[-1][-1] != ";"):
                    header.append(tokens_of(line))
                elif words[0] == "PINS":
                    read_header([word for part in header for word in part], design, path)
                    if len(words) < 3 or words[2] != ";":
                        raise InputError(f"{path}: PINS line is not 'PINS n ;'")
                    design["declared"] = integer(words[1], f"{path}: PINS")
                    section = []
            elif words[:2] == ["END", "PINS"]:
                break
            else:
                section.append(line)
        else:
            raise InputError(f"{path}: no complete PINS section" if section is not None else f"{path}: no PINS section")
    statement = []
    for word in tokens_of(" ".join(section)):
        if word == ";":
            design["statements"].append(statement)
            statement = []
        else:
            statement.append(word)
    if statement:
        raise InputError(f"{path}: the last pin statement has no ';'")
    if len(design["statements"]) != design["declared"]:
        raise InputError(f"{path}: PINS declares {design['declared']} pins, "
                         f"the section holds {len(design['statements'])}")
    return design


def read_header(tokens, design, path):
    index = 0
    while index < len(tokens):
        end = index
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        word = tokens[index]
        if word == "DESIGN":
            design["name"] = tokens[index + 1]
        elif word == "UNITS":
            if tokens[index + 1:index + 3] != ["DISTANCE", "MICRONS"] or end != index + 4:
                raise InputError(f"{path}: UNITS line is not 'UNITS DISTANCE MICRONS n ;'")
            design["units"] = integer(tokens[index + 3], f"{path}: UNITS")
        elif word == "DIEAREA":
            points, used = points_of(tokens[index + 1:end], f"{path}: DIEAREA")
            if used != end - index - 1 or len(points) < 2:
                raise InputError(f"{path}: DIEAREA is not a list of points")
            xs = sorted({x for x, _ in points})
            ys = sorted({y for _, y in points})
            if len(points) > 2 and (len(points) != 4 or len(xs) != 2 or len(ys) != 2):
                raise InputError(f"{path}: the die is not a rectangle")
            design["die"] = (xs[0], ys[0], xs[-1], ys[-1])
        index = end + 1
    for key, keyword in (("name", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise InputError(f"{path}: no {keyword} statement before PINS")
    if design["units"] <= 0 or design["die"][0] == design["die"][2] or design["die"][1] == design["die"][3]:
        raise InputError(f"{path}: UNITS or DIEAREA is empty")


def read_pin(words, path):
    """Name, use and ports of one pin statement, each port with its shapes and its placement."""
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{path}: a pin statement starts with '{' '.join(words[:3])}'")
    name = words[1]
    pin = {"name": name, "use": "SIGNAL", "ports": []}
    where = f"{path}: pin {name}"
    clauses = []
    for word in words[2:]:
        if word == "+":
            clauses.append([])
        elif not clauses:
            raise InputError(f"{where}: '{word}' stands outside a '+' clause")
        else:
            clauses[-1].append(word)
    port = None
    for clause in clauses:
        if not clause:
            raise InputError(f"{where}: an empty '+' clause")
        keyword, rest = clause[0], clause[1:]
        if keyword == "PORT":
            port = {"shapes": [], "at": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            start = 1
            while start < len(rest) and rest[start] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                start += 2
            points, used = points_of(rest[start:], where)
            if start + used != len(rest) or len(points) < (2 if keyword == "LAYER" else 3):
                raise InputError(f"{where}: {keyword} {rest[0] if rest else ''} has no shape")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((rest[0], (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points, used = points_of(rest, where)
            if len(points) != 1 or used + 1 != len(rest) or rest[used] not in TURNS:
                raise InputError(f"{where}: {keyword} is not '( x y ) orientation'")
            if port is None:
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            if port["at"] is not None:
                raise InputError(f"{where}: a port is placed twice")
            port["at"] = (points[0], rest[used])
        elif keyword == "VIA":
            raise InputError(f"{where}: via shapes are not read, so the pin's layer is unknown")
        elif keyword == "USE":
            pin["use"] = rest[0] if rest else ""
        elif keyword in ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or ANTENNA.match(keyword):
            pass
        else:
            raise InputError(f"{where}: unknown clause '+ {keyword}'")
    return pin


# Geometry
def port_box(port, where):
    if not port["shapes"]:
        raise InputError(f"{where}: a port has no shape")
    if port["at"] is None:
        raise InputError(f"{where}: a port is not placed")
    (x, y), orient = port["at"]
    boxes = [TURNS[orient](*box) for _, box in port["shapes"]]
    layers = ",".join(sorted({layer for layer, _ in port["shapes"]}))
    box = (x + min(b[0] for b in boxes), y + min(b[1] for b in boxes),
           x + max(b[2] for b in boxes), y + max(b[3] for b in boxes))
    return layers, box


def edges_of(box, die):
    touching = []
    if box[0] == die[0]:
        touching.append("west")
    if box[2] == die[2]:
        touching.append("east")
    if box[1] == die[1]:
        touching.append("south")
    if box[3] == die[3]:
        touching.append("north")
    return touching


def microns(value, units):
    """Exact decimal text of value / units, with at least three places."""
    amount = Fraction(value, units)
    places = 3
    while (amount * 10 ** places).denominator != 1 and places < 9:
        places += 1
    return f"{float(amount):.{places}f}"


def main():
    parser = argparse.ArgumentParser(description="Write the pin order file of a routed level from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", required=True, action="append",
                        help="LEF with the database units; the level's own LEF view is also checked against the DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows, summary = pin_rows(args.def_file, args.lef)
    except (InputError, OSError, ValueError, IndexError) as error:
        if not isinstance(error, (InputError, OSError)):
            error = f"cannot parse {args.def_file} or {', '.join(args.lef)} ({error})"
        print(f"pin_order: error: {error}", flush=True)
        if os.path.exists(args.out):
            os.remove(args.out)
        print("pin_order: no pin order file written", flush=True)
        return 1

    # Write the table
    design, die, units = summary["name"], summary["die"], summary["units"]
    width = max(len("pin"), *(len(row[2]) for row in rows))
    layer_width = max(len("layer"), *(len(row[3]) for row in rows))
    lines = [f"# pin order of {design}, written by pin_order.py from {os.path.basename(args.def_file)}",
             f"# die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, "
             f"lower left at {microns(die[0], units)} {microns(die[1], units)}",
             f"{'edge':<6} {'order':>5} {'pin':<{width}} {'layer':<{layer_width}} {'x_um':>10} {'y_um':>10}"]
    for edge, order, name, layer, x, y in rows:
        lines.append(f"{edge:<6} {order:>5} {name:<{width}} {layer:<{layer_width}} "
                     f"{microns(x, 2 * units):>10} {microns(y, 2 * units):>10}")
    temporary = args.out + ".part"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)

    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[0] == edge)}" for edge in EDGES)
    print(f"pin_order: {design}: {len(rows)} pins ({counts}) into {args.out}", flush=True)
    if summary["supply"]:
        print(f"pin_order: supply pins left out: {', '.join(summary['supply'])}", flush=True)
    return 0


def pin_rows(def_file, lef_files):
    design = read_def(def_file)
    name, units, die = design["name"], design["units"], design["die"]
    print(f"pin_order: {name}: {design['declared']} pins in {def_file}", flush=True)

    # Check the DEF against the LEF views
    lefs = [read_lef(path, name) for path in lef_files]
    for path, lef in zip(lef_files, lefs):
        if lef["units"] % units:
            raise InputError(f"{path}: LEF database units {lef['units']} are not a multiple of the DEF's {units}")
    pins = [read_pin(words, def_file) for words in design["statements"]]
    signal = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    for path, lef in zip(lef_files, lefs):
        if lef["size"] is None:
            continue
        size = (Fraction(die[2] - die[0], units), Fraction(die[3] - die[1], units))
        if size != lef["size"]:
            raise InputError(f"{path}: macro {name} is {float(lef['size'][0])} x {float(lef['size'][1])} um, "
                             f"the DEF's die {float(size[0])} x {float(size[1])} um")
        names = {pin["name"].replace("\\", "") for pin in signal}
        lef_names = {pin.replace("\\", "") for pin in lef["pins"]}
        for label, odd in (("only in the DEF", names - lef_names), ("only in the LEF", lef_names - names)):
            if odd:
                raise InputError(f"{path}: {len(odd)} signal pins {label}: {', '.join(sorted(odd)[:5])}")
        print(f"pin_order: {name}: die size and signal pins agree with {path}", flush=True)

    # Find the edge of every port
    rows = []
    off_edge = []
    for pin in signal:
        where = f"{def_file}: pin {pin['name']}"
        if not pin["ports"]:
            raise InputError(f"{where}: no shape and no placement")
        for port in pin["ports"]:
            layer, box = port_box(port, where)
            edges = edges_of(box, die)
            inside = die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]
            if len(edges) != 1 or not inside:
                reason = "on no edge" if not edges else "outside the die" if not inside else "on " + " and ".join(edges)
                off_edge.append((pin["name"], reason, box))
                continue
            rows.append([edges[0], 0, pin["name"], layer, box[0] + box[2], box[1] + box[3]])
    for pin_name, reason, box in off_edge:
        low = f"{microns(box[0], units)} {microns(box[1], units)}"
        high = f"{microns(box[2], units)} {microns(box[3], units)}"
        print(f"pin_order: error: pin {pin_name} lies {reason} (box {low} to {high} um)", flush=True)
    if off_edge:
        raise InputError(f"{len(off_edge)} of {len(signal)} signal pins of {name} lie on no single die edge")
    if not rows:
        raise InputError(f"{def_file}: no signal pins")

    # Order along each edge, west to east on north and south, south to north on east and west
    def position(row):
        along = row[4] if row[0] in ("north", "south") else row[5]
        return (EDGES.index(row[0]), along, row[3], row[2])

    rows.sort(key=position)
    for edge in EDGES:
        for order, row in enumerate((row for row in rows if row[0] == edge), start=1):
            row[1] = order
    supply = sorted(pin["name"] for pin in pins if pin["use"] in SUPPLY_USES)
    return rows, {"name": name, "units": units, "die": die, "supply": supply}


if __name__ == "__main__":
    sys.exit(main())
