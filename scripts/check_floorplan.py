#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

# Levels
# The engine starts at 54% and may drift a few points with taps and placement repair, hence the band.
LEVELS = {
    "det_engine": {
        "routing_layer": "M5",
        "supply_layer": "M5",
        "utilization": (50.0, 60.0),
        "chains": 4,
        "reset_sync": None,
    },
    "trellis_det": {
        "routing_layer": "M7",
        "supply_layer": "M9",
        "utilization": None,
        "chains": 9,
        "reset_sync": r"\bu_(core|reg)_reset\W+u_sync\W",
    },
}

# Engine pin groups along the south edge, west to east
ENGINE_WEST = re.compile(r"bnd_fwd_in|bnd_bwd_out")
ENGINE_MIDDLE = re.compile(r"smp_|apr_|ctl_|cfg_|sts_|scan_|rst_n$")
ENGINE_EXT = re.compile(r"ext_")
ENGINE_EAST = re.compile(r"bnd_fwd_out|bnd_bwd_in")

# Top pin sides
TOP_WEST = re.compile(r"smp_")
TOP_EAST = re.compile(r"apr_|ext_")
TOP_SOUTH_CENTRE = re.compile(r"reg_|scan_en$|scan_(in|out)\[8\]$|clk$|rst_n$")
TOP_ENGINE_CHAIN = re.compile(r"scan_(in|out)\[([0-7])\]$")

ESCAPE_CHANNEL_UM = 5.0
TOP_CHANNEL_UM = 10.0
EDGE_TOLERANCE_UM = 0.5
CORNER_SHARE = 0.35
CLOCK_PIN_SHARE = 0.10

SCAN_FLOP = re.compile(r"^SDF")
# Spare flops stay off the chains, with every input tied, until an ECO takes one into use.
SPARE = re.compile(r"^spare_g\d+_")
PLAIN_STORAGE = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
PASS_CELL = re.compile(r"^(BUF|INV|HB\dx|CKINV|CKBUF)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
LAYER_NUMBER = re.compile(r"^M(\d+)$")

SITES = {}


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)


def tokens_of(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|\S+', text)


def statements(tokens, start):
    """Yield the token lists of the statements of a section up to its END line."""
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
        index += 1
    raise ParseError("a section has no END")


def unescape(name):
    return name.replace("\\", "")


# LEF reading
def read_lef(path, library):
    tokens = tokens_of(open(path, errors="replace").read())
    index = 0
    while index < len(tokens):
        if tokens[index] == "SITE" and tokens[index - 1] != "END" and "SIZE" in tokens[index:index + 12]:
            at = tokens.index("SIZE", index)
            SITES[tokens[index + 1]] = (float(tokens[at + 1]), float(tokens[at + 3]))
            index = at + 4
        elif tokens[index] == "PROPERTYDEFINITIONS":
            while not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                index += 1
            index += 2
        elif tokens[index] == "MACRO":
            name = tokens[index + 1]
            macro = {"size": None, "class": "", "pins": {}}
            index += 2
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "SIZE":
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    index += 4
                elif word == "CLASS":
                    end = tokens.index(";", index)
                    macro["class"] = " ".join(tokens[index + 1:end])
                    index = end + 1
                elif word == "PIN":
                    index = read_lef_pin(tokens, index, macro)
                else:
                    index += 1
            if macro["size"] is None:
                raise ParseError(f"{path}: macro {name} has no SIZE")
            library[name] = macro
            index += 2
        else:
            index += 1


def read_lef_pin(tokens, index, macro):
    name = tokens[index + 1]
    pin = {"direction": "", "use": "SIGNAL", "rects": []}
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index]
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        elif word == "RECT":
            pin["rects"].append(tuple(float(value) for value in tokens[index + 1:index + 5]))
            index += 4
        index += 1
    macro["pins"][name] = pin
    return index + 2


# DEF reading
def read_def(path):
    tokens = tokens_of(open(path, errors="replace").read())
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "signal_layers": set()}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS":
            design["units"] = float(tokens[index + 3])
            index += 4
        elif word == "DIEAREA":
            end = tokens.index(";", index)
            points = [float(value) for value in tokens[index + 1:end] if value not in "()"]
            xs, ys = points[0::2], points[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            index = end + 1
        elif word == "ROW":
            end = tokens.index(";", index)
            design["rows"] += read_row(tokens[index:end], design["units"] or 1000.0)
            index = end + 1
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[index - 1] != "END":
            reader = {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net, "SPECIALNETS": read_special}[word]
            start = tokens.index(";", index) + 1
            for statement in statements(tokens, start):
                reader(statement, design)
            index = start
            while not (tokens[index] == "END" and tokens[index + 1] == word):
                index += 1
            index += 2
        else:
            index += 1
    if design["units"] is None or design["die"] is None:
        raise ParseError(f"{path} has no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    design["rows"] = [(x0 / scale, y0 / scale, x1 / scale, y1 / scale + height) for x0, y0, x1, y1, height in design["rows"]]
    for component in design["components"].values():
        if component["at"] is not None:
            component["at"] = (component["at"][0] / scale, component["at"][1] / scale)
    for pin in design["pins"].values():
        if pin["at"] is not None:
            pin["at"] = (pin["at"][0] / scale, pin["at"][1] / scale)
        pin["rect"] = tuple(value / scale for value in pin["rect"]) if pin["rect"] else None
    return design


def read_row(words, units):
    """One box per row of a ROW statement: ROW name site x y orient DO nx BY ny STEP sx sy."""
    if len(words) < 13 or words[6] != "DO":
        raise ParseError(f"row {words[1]} is not in the DO BY STEP form")
    if words[2] not in SITES:
        raise ParseError(f"row {words[1]} uses site {words[2]}, which no LEF defines")
    x, y = float(words[3]), float(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = float(words[11]), float(words[12])
    width = count_x * step_x if count_x > 1 else SITES[words[2]][0] * units
    return [(x, y + index * step_y, x + width, y + index * step_y, SITES[words[2]][1]) for index in range(count_y)]


def read_component(words, design):
    if words[0] != "-":
        raise ParseError(f"unexpected component statement {' '.join(words[:4])}")
    name, cell = unescape(words[1]), words[2]
    component = {"cell": cell, "at": None, "orient": "N", "status": "UNPLACED", "halo": None}
    index = 3
    while index < len(words):
        if words[index] in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["status"] = words[index]
            component["at"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
            index += 6
        elif words[index] == "HALO":
            offset = 2 if words[index + 1] == "SOFT" else 1
            component["halo"] = tuple(float(value) for value in words[index + offset:index + offset + 4])
            index += offset + 4
        else:
            index += 1
    design["components"][name] = component


def read_pin(words, design):
    name = unescape(words[1])
    pin = {"net": None, "direction": "", "use": "SIGNAL", "layer": None, "rect": None, "at": None, "orient": "N"}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[index + 1]
            values = [float(value) for value in words[index + 2:index + 10] if value not in "()"][:4]
            pin["rect"] = tuple(values)
        elif word in ("PLACED", "FIXED") and words[index + 1] == "(" and pin["at"] is None:
            pin["at"] = (float(words[index + 2]), float(words[index + 3]))
            pin["orient"] = words[index + 5]
        index += 1
    design["pins"][name] = pin


def read_net(words, design):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index = words.index(")", index) + 1
    design["nets"][name] = connections
    layers = {word for word in words[index:] if LAYER_NUMBER.match(word)}
    design["signal_layers"] |= layers


def read_special(words, design):
    design["special_layers"] |= {word for word in words if LAYER_NUMBER.match(word)}


# Make settings of the flow
def read_config(paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match:
                values[match[1]] = match[2]
    return values


# Geometry
def layer_number(name):
    match = LAYER_NUMBER.match(name or "")
    if not match:
        raise ParseError(f"layer {name!r} is not a metal layer")
    return int(match[1])


def rotate_side(side, orient):
    """The die side that a macro's side faces once the macro is placed with this DEF orientation."""
    mirror_y = {"W": "E", "E": "W", "N": "N", "S": "S"}
    mirror_x = {"N": "S", "S": "N", "E": "E", "W": "W"}
    turn_left = {"W": "S", "S": "E", "E": "N", "N": "W"}
    steps = {"N": (None, 0), "W": (None, 1), "S": (None, 2), "E": (None, 3),
             "FN": (mirror_y, 0), "FS": (mirror_x, 0), "FE": (mirror_y, 1), "FW": (mirror_x, 1)}
    if orient not in steps:
        raise ParseError(f"orientation {orient} is unknown")
    mirror, turns = steps[orient]
    if mirror:
        side = mirror[side]
    for _ in range(turns):
        side = turn_left[side]
    return side


def pin_side(macro):
    """The side of a LEF macro on which its signal pins stand."""
    width, height = macro["size"]
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x0, y0, x1, y1 = pin["rects"][0]
        gaps = {"W": x0, "E": width - x1, "S": y0, "N": height - y1}
        sides.add(min(gaps, key=gaps.get))
    if len(sides) != 1:
        raise ParseError(f"signal pins stand on {len(sides)} sides of a macro")
    return sides.pop()


def footprint(component, library):
    cell = library.get(component["cell"])
    if cell is None:
        raise ParseError(f"no LEF for cell {component['cell']}")
    width, height = cell["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_box(pin):
    x, y = pin["at"]
    if pin["rect"] is None:
        return (x, y, x, y)
    x0, y0, x1, y1 = pin["rect"]
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    if pin["orient"] not in turned:
        raise ParseError(f"orientation {pin['orient']} is unknown")
    x0, y0, x1, y1 = turned[pin["orient"]]
    return (x + x0, y + y0, x + x1, y + y1)


def edge_of(box, die):
    gaps = {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_TOLERANCE_UM else None


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def grow(box, margin):
    left, bottom, right, top = margin
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# Checks
def core_of(design):
    if not design["rows"]:
        raise ParseError("the DEF has no rows, so the core is unknown")
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))


def check_utilization(design, library, level, report):
    band = LEVELS[level]["utilization"]
    if band is None:
        return
    core = core_of(design)
    used = 0.0
    for component in design["components"].values():
        cell = library.get(component["cell"])
        if cell is None:
            raise ParseError(f"no LEF for cell {component['cell']}")
        if "SPACER" in cell["class"]:
            continue
        used += cell["size"][0] * cell["size"][1]
    area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100.0 * used / area
    report.item("utilization", band[0] <= share <= band[1],
                f"{share:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core (band {band[0]:g} to {band[1]:g}%)")


def macros_of(design, library):
    return {name: component for name, component in design["components"].items()
            if library.get(component["cell"], {}).get("class", "").startswith("BLOCK")}


def check_placement(design, library, report):
    unplaced = [name for name, component in design["components"].items() if component["at"] is None]
    report.item("placed", not unplaced, f"{len(design['components'])} instances placed" if not unplaced
                else f"{len(unplaced)} instances unplaced: {some(unplaced)}")
    if unplaced:
        raise ParseError("an unplaced DEF can't be judged further")


def check_keepouts(design, library, halo, report):
    macros = macros_of(design, library)
    die = design["die"]
    boxes = {name: footprint(component, library) for name, component in macros.items()}
    outside = [name for name, box in boxes.items() if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report.item("macros/inside", not outside, "every macro lies inside the die" if not outside else f"outside: {some(outside)}")
    crowded = []
    for name, box in boxes.items():
        side = rotate_side(pin_side(library[macros[name]["cell"]]), macros[name]["orient"])
        strip = escape_strip(box, side)
        if strip[0] < die[0] or strip[1] < die[1] or strip[2] > die[2] or strip[3] > die[3]:
            crowded.append(f"{name} (pins face the die edge)")
        crowded += [f"{name}/{other}" for other, other_box in boxes.items() if other != name and overlap(strip, other_box)]
    report.item("macros/escape", not crowded,
                f"a {ESCAPE_CHANNEL_UM:g} um channel free of macros on the pin side of each macro" if not crowded
                else f"pin channel blocked: {some(crowded)}")
    # Keep rows, and once legalized the cells, out of each macro's halo
    keepouts = {}
    for name, box in boxes.items():
        own = macros[name]["halo"]
        keepouts[name] = grow(box, tuple(value / design["units"] for value in own) if own else halo)
    rows = [f"row at y {row[1]:.2f}" for row in design["rows"] if any(overlap(row, keepout) for keepout in keepouts.values())]
    starts = {round(row[1], 3) for row in design["rows"]}
    cells = {name: component for name, component in design["components"].items() if name not in macros}
    legal = all(round(component["at"][1], 3) in starts for component in cells.values())
    intruders = []
    if legal:
        intruders = [name for name, component in cells.items()
                     if any(overlap(keepout, footprint(component, library)) for keepout in keepouts.values())]
    where = "rows and cells" if legal else "rows (cells are not legalized yet, so the rows decide where they land)"
    report.item("macros/keepout", not rows and not intruders,
                f"{where} clear of the keep-outs of {len(boxes)} macros (halo {halo[0]:g} x {halo[1]:g} um)" if not rows and not intruders
                else f"inside a keep-out: {some(rows + intruders)}")


def escape_strip(box, side):
    """The channel in front of a macro's pin edge."""
    x0, y0, x1, y1 = box
    return {"W": (x0 - ESCAPE_CHANNEL_UM, y0, x0, y1), "E": (x1, y0, x1 + ESCAPE_CHANNEL_UM, y1),
            "S": (x0, y0 - ESCAPE_CHANNEL_UM, x1, y0), "N": (x0, y1, x1, y1 + ESCAPE_CHANNEL_UM)}[side]


def check_engine_macros(design, library, report):
    macros = macros_of(design, library)
    core = core_of(design)
    width, height = core[2] - core[0], core[3] - core[1]
    samples = {name: macro for name, macro in macros.items() if macro["cell"] == "fakeram_256x128"}
    metrics = {name: macro for name, macro in macros.items() if macro["cell"] == "fakeram7_64x256"}
    report.item("macros/count", len(samples) == 3 and len(metrics) == 2 and len(macros) == 5,
                f"{len(samples)} fakeram_256x128 and {len(metrics)} fakeram7_64x256 of {len(macros)} macros (3 and 2 planned)")
    wrong = []
    for name, macro in samples.items():
        side = rotate_side(pin_side(library[macro["cell"]]), macro["orient"])
        if side != "E" or not macro["orient"].startswith("F"):
            wrong.append(f"{name} {macro['orient']} pins {side}")
    for name, macro in metrics.items():
        side = rotate_side(pin_side(library[macro["cell"]]), macro["orient"])
        if side != "W":
            wrong.append(f"{name} {macro['orient']} pins {side}")
    report.item("macros/orientation", not wrong,
                "fakeram_256x128 mirrored with pins east, fakeram7_64x256 pins west" if not wrong else some(wrong))
    misplaced = []
    for name, macro in samples.items():
        box = footprint(macro, library)
        if core[3] - box[3] > 0.1 * height or (box[0] + box[2]) / 2 > core[0] + 0.6 * width:
            misplaced.append(name)
    for name, macro in metrics.items():
        if core[2] - footprint(macro, library)[2] > 0.1 * width:
            misplaced.append(name)
    if metrics and core[3] - max(footprint(macro, library)[3] for macro in metrics.values()) > 0.1 * height:
        misplaced.append("the metric banks (not at the north)")
    report.item("macros/places", not misplaced,
                "sample and a priori banks along the north edge at the west, metric banks on the east edge at the north"
                if not misplaced else f"away from their planned edge: {some(misplaced)}")


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def check_engine_pins(design, report):
    die = design["die"]
    width = die[2] - die[0]
    pins = signal_pins(design)
    unplaced = [name for name, pin in pins.items() if pin["at"] is None]
    if unplaced:
        report.item("pins/placed", False, f"{len(unplaced)} pins unplaced: {some(unplaced)}")
        return
    boxes = {name: pin_box(pin) for name, pin in pins.items()}
    off = [f"{name} ({edge_of(box, die) or 'inside'})" for name, box in boxes.items() if edge_of(box, die) != "S"]
    report.item("pins/south", not off, f"all {len(pins)} signal pins on the south edge" if not off else f"{len(off)} off the south edge: {some(off)}")
    centre = {name: (box[0] + box[2]) / 2 - die[0] for name, box in boxes.items()}
    groups = {}
    for label, pattern in (("west", ENGINE_WEST), ("middle", ENGINE_MIDDLE), ("ext", ENGINE_EXT), ("east", ENGINE_EAST)):
        groups[label] = [centre[name] for name in pins if pattern.match(name)]
        if not groups[label]:
            raise ParseError(f"no engine pin of the {label} group")
    order = max(groups["west"]) < min(groups["middle"]) and max(groups["middle"]) < min(groups["ext"]) \
        and max(groups["ext"]) < min(groups["east"])
    report.item("pins/order", order, "west to east: bnd_fwd_in and bnd_bwd_out, control and streams, ext, bnd_fwd_out and bnd_bwd_in"
                if order else "the pin groups are out of order along the south edge")
    corners = max(groups["west"]) <= CORNER_SHARE * width and min(groups["east"]) >= (1 - CORNER_SHARE) * width
    report.item("pins/corners", corners,
                f"boundary buses within {CORNER_SHARE:.0%} of the edge from each corner (west ends {max(groups['west']):.1f} um, "
                f"east starts {min(groups['east']):.1f} um of {width:.1f})")
    if "clk" not in centre:
        raise ParseError("the engine has no clk pin")
    report.item("pins/clock", abs(centre["clk"] - width / 2) <= CLOCK_PIN_SHARE * width,
                f"clk at {centre['clk']:.1f} um of {width:.1f}")


def check_top_pins(design, report):
    die = design["die"]
    width = die[2] - die[0]
    pins = signal_pins(design)
    unplaced = [name for name, pin in pins.items() if pin["at"] is None]
    if unplaced:
        report.item("pins/placed", False, f"{len(unplaced)} pins unplaced: {some(unplaced)}")
        return
    wrong = []
    for name, pin in pins.items():
        box = pin_box(pin)
        side = edge_of(box, die)
        chain = TOP_ENGINE_CHAIN.match(name)
        if chain:
            engine = int(chain.group(2))
            wanted = "N" if engine < 4 else "S"
            column = engine if engine < 4 else 7 - engine
            middle = (box[0] + box[2]) / 2 - die[0]
            if side == wanted and not column * width / 4 <= middle <= (column + 1) * width / 4:
                side = f"{side}, off engine {engine}'s column"
        elif TOP_WEST.match(name):
            wanted = "W"
        elif TOP_EAST.match(name):
            wanted = "E"
        elif TOP_SOUTH_CENTRE.match(name):
            wanted = "S"
            middle = (box[0] + box[2]) / 2 - die[0]
            if side == "S" and not width / 3 <= middle <= 2 * width / 3:
                side = "S, off centre"
        else:
            raise ParseError(f"top pin {name} belongs to no interface")
        if side != wanted:
            wrong.append(f"{name} ({side or 'inside'})")
    report.item("pins/sides", not wrong, f"all {len(pins)} signal pins on their planned edge" if not wrong
                else f"{len(wrong)} on the wrong edge: {some(wrong)}")


def engine_index(name):
    numbers = re.findall(r"\d+", name)
    if not numbers:
        raise ParseError(f"engine instance {name} has no index")
    return int(numbers[-1])


def check_top_floorplan(design, library, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("outline/ratio", abs(width / height - 2.0) <= 0.01, f"{width:.1f} x {height:.1f} um, ratio {width / height:.3f} (2:1 planned)")
    engines = {name: component for name, component in design["components"].items() if component["cell"] == "det_engine"}
    if len(engines) != 8:
        report.item("engines/count", False, f"{len(engines)} det_engine instances (8 planned)")
        return
    boxes = {name: footprint(component, library) for name, component in engines.items()}
    middle = die[1] + height / 2
    north = sorted((name for name in engines if (boxes[name][1] + boxes[name][3]) / 2 > middle), key=lambda name: boxes[name][0])
    south = sorted((name for name in engines if (boxes[name][1] + boxes[name][3]) / 2 <= middle), key=lambda name: boxes[name][0])
    placed = [engine_index(name) for name in north] == [0, 1, 2, 3] and [engine_index(name) for name in south] == [7, 6, 5, 4]
    report.item("engines/order", placed, f"north {[engine_index(name) for name in north]}, south {[engine_index(name) for name in south]} "
                "(0 to 3 and 7 to 4 from the west)")
    turned = [f"{name} {engines[name]['orient']}" for name in north if engines[name]["orient"] != "N"]
    turned += [f"{name} {engines[name]['orient']}" for name in south if engines[name]["orient"] != "S"]
    report.item("engines/orientation", not turned, "north row R0, south row R180" if not turned else some(turned))
    gaps = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gaps.append((f"{left}/{right}", boxes[right][0] - boxes[left][2]))
    if north and south:
        gaps.append(("spine", min(boxes[name][1] for name in north) - max(boxes[name][3] for name in south)))
    wide = [f"{name} {gap:.1f} um" for name, gap in gaps if gap > TOP_CHANNEL_UM + 1e-6 or gap < 0]
    report.item("channels", not wide, f"{len(gaps)} channels, widest {max(gap for _, gap in gaps):.1f} um (at most {TOP_CHANNEL_UM:g})"
                if not wide else some(wide))


def check_layers(design, config, level, report):
    wanted = LEVELS[level]["routing_layer"]
    if "MAX_ROUTING_LAYER" not in config:
        raise ParseError("the flow's settings give no MAX_ROUTING_LAYER")
    stated = config["MAX_ROUTING_LAYER"]
    report.item("layers/setting", stated == wanted, f"MAX_ROUTING_LAYER = {stated} (planned {wanted})")
    top = layer_number(wanted)
    pins = [f"{name} {pin['layer']}" for name, pin in signal_pins(design).items()
            if pin["layer"] and layer_number(pin["layer"]) > top]
    wires = sorted(layer for layer in design["signal_layers"] if layer_number(layer) > top)
    report.item("layers/signals", not pins and not wires, f"signal pins and wires on M1 to {wanted}" if not pins and not wires
                else f"above {wanted}: {some(pins + wires)}")
    supply = LEVELS[level]["supply_layer"]
    high = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(supply))
    report.item("layers/supply", not high, f"supply wiring up to {max(design['special_layers'], key=layer_number, default='none')} "
                f"(at most {supply})" if not high else f"above {supply}: {some(high)}")


def check_scan(design, library, level, reset_sync, report):
    components = design["components"]
    plain = [name for name, component in components.items() if PLAIN_STORAGE.match(component["cell"])]
    allowed = [name for name in plain if reset_sync and re.search(reset_sync, name)]
    stray = sorted(set(plain) - set(allowed))
    scan = {name for name, component in components.items() if SCAN_FLOP.match(component["cell"]) and not SPARE.match(name)}
    report.item("scan/flops", not stray and bool(scan),
                f"{len(scan)} scan flops, {len(allowed)} reset synchronizer flops" if not stray and scan
                else f"{len(stray)} flops or latches without scan: {some(stray)}" if stray else "no scan flop")

    netlist = Netlist(design, library)
    if not any((name, "SI") in netlist.net_of for name in scan):
        report.item("scan/chains", False, f"not stitched: none of {len(scan)} scan inputs is connected")
        return

    # Trace each chain from its scan_in to its scan_out
    chains = LEVELS[level]["chains"]
    seen, faults, lengths = {}, [], []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in design["pins"]:
            raise ParseError(f"the DEF has no pin {start}")
        net, flops, blocks, end = design["pins"][start]["net"], 0, [], None
        for _ in range(len(components) + 2):
            hops = netlist.scan_sinks(net, scan)
            if len(hops) != 1:
                faults.append(f"chain {chain} {'forks' if hops else 'stops'} at net {net}")
                break
            kind, instance, pin = hops[0]
            if kind == "end":
                end = pin
                break
            if kind == "flop":
                if instance in seen:
                    faults.append(f"{instance} is on chains {seen[instance]} and {chain}")
                    break
                seen[instance] = chain
                flops += 1
                net = netlist.output_net(instance)
            else:
                blocks.append(instance)
                net = netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")))
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end or 'nothing'}")
        if level == "trellis_det" and chain < 8 and (len(blocks) != 4 or {engine_index(name) for name in blocks} != {chain}):
            faults.append(f"chain {chain} passes {len(blocks)} engine chains, not the four of engine {chain}")
        lengths.append(flops)
    missed = sorted(scan - seen.keys())
    if missed:
        faults.append(f"{len(missed)} scan flops on no chain: {some(missed)}")
    report.item("scan/chains", not faults, f"{chains} chains of {min(lengths)} to {max(lengths)} flops" if not faults
                else "; ".join(faults[:4]))

    # Trace each scan and test enable back to scan_en
    gates = {name for name, component in components.items() if component["cell"].startswith("ICG")}
    loose = [name for name in sorted(scan | gates) if netlist.source_through_buffers(netlist.net_of.get((name, "SE"))) != (("PIN", "scan_en"), False)]
    report.item("scan/enable", not loose, f"{len(scan)} scan enables and {len(gates)} clock-gate test enables driven from scan_en"
                if not loose else f"{len(loose)} enables not driven from scan_en, or driven inverted: {some(loose)}")


class Netlist:
    def __init__(self, design, library):
        self.design, self.library = design, library
        self.net_of, self.driver = {}, {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def direction(self, instance, pin):
        """The direction seen from the net: a top input port drives it like a cell output."""
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["pins"].get(pin, {}).get("direction"), "")
        cell = self.library.get(self.design["components"][instance]["cell"], {})
        return cell.get("pins", {}).get(pin, {}).get("direction", "")

    def cell_of(self, instance):
        return self.design["components"][instance]["cell"]

    def output_net(self, instance):
        outputs = [pin for pin, data in self.library[self.cell_of(instance)]["pins"].items()
                   if data["direction"] == "OUTPUT" and (instance, pin) in self.net_of]
        if len(outputs) != 1:
            raise ParseError(f"{instance} has {len(outputs)} connected outputs")
        return self.net_of[(instance, outputs[0])]

    def scan_sinks(self, net, scan):
        """Scan inputs, engine scan pins and scan outputs reached from a net, through buffers and inverters only."""
        found, waiting, visited = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in self.design["nets"].get(net, []):
                if self.direction(instance, pin) != "INPUT":
                    continue
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("end", instance, pin))
                elif instance in scan and pin == "SI":
                    found.append(("flop", instance, pin))
                elif self.cell_of(instance) == "det_engine" and pin.startswith("scan_in"):
                    found.append(("block", instance, pin))
                elif PASS_CELL.match(self.cell_of(instance)):
                    waiting.append(self.output_net(instance))
        return found

    def source_through_buffers(self, net):
        """The driver behind a chain of buffers and inverters, and whether the chain inverts."""
        inverted = False
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or not PASS_CELL.match(self.cell_of(source[0])):
                return source, inverted
            inverted ^= bool(INVERTING_CELL.match(self.cell_of(source[0])))
            inputs = [pin for pin, data in self.library[self.cell_of(source[0])]["pins"].items() if data["direction"] == "INPUT"]
            net = self.net_of.get((source[0], inputs[0]))
        return None, inverted


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", default=[],
                        help="make file with the flow's settings; may repeat; default flow/LEVEL/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the engine's abstract at the top; may repeat")
    parser.add_argument("--halo", type=float, nargs=2, default=None, metavar=("X", "Y"),
                        help="macro keep-out in um where the DEF gives none; default MACRO_PLACE_HALO")
    parser.add_argument("--reset-sync", default=None, help="regular expression of the reset synchronizer flops, the only plain flops allowed;"
                        " default the level's")
    parser.add_argument("--unstitched", action="store_true", help="skip the chain checks, for a DEF from before stitching")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"check_floorplan: {args.level} from {args.def_file}", flush=True)
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        config = read_config(args.config or [os.path.join(root, "flow", args.level, "config.mk")])
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
        if not lefs:
            raise ParseError(f"no LEF in {platform}")
        library = {}
        for path in lefs:
            read_lef(path, library)
        design = read_def(args.def_file)
        print(f"read {len(design['components'])} instances, {len(design['pins'])} pins and {len(design['nets'])} nets", flush=True)

        halo = args.halo
        if halo is None:
            words = config.get("MACRO_PLACE_HALO", "").split()
            if len(words) != 2:
                raise ParseError("no macro keep-out: give --halo or MACRO_PLACE_HALO")
            halo = [float(word) for word in words]
        halo = (halo[0], halo[1], halo[0], halo[1])

        check_placement(design, library, report)
        check_utilization(design, library, args.level, report)
        check_keepouts(design, library, halo, report)
        if args.level == "det_engine":
            width, height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
            report.item("outline/square", abs(width - height) <= 0.02 * width, f"{width:.1f} x {height:.1f} um")
            check_engine_macros(design, library, report)
            check_engine_pins(design, report)
        else:
            check_top_floorplan(design, library, report)
            check_top_pins(design, report)
        check_layers(design, config, args.level, report)
        if args.unstitched:
            print("note: chains not judged, by request", flush=True)
        else:
            check_scan(design, library, args.level, args.reset_sync or LEVELS[args.level]["reset_sync"], report)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        report.item("read", False, f"cannot judge the input: {error}")
    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
