#!/usr/bin/env python3
# Banned cell replacements

import argparse
import itertools
import os
import re
import shlex
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from fnmatch import fnmatchcase
from pathlib import Path

from kit_update import DRIVE, STD_CELL, drive_of, read_text

ROOT = Path(os.path.abspath(__file__)).parents[2]
KEPT_GROUPS = {"cell", "pin", "bus", "bundle", "ff", "latch", "ff_bank", "latch_bank", "statetable"}
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
TOKEN = re.compile(r'"[^"]*"|[{};]')
GROUP_HEAD = re.compile(r"\s*(\w+)\s*\((.*)\)\s*\Z", re.S)
SIMPLE_ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*\Z", re.S)

# Cells that may feed the output cell, by the base of their name
SIMPLE_FEEDERS = {"INV", "AND2", "AND3", "AND4", "OR2", "OR3", "OR4", "NAND2", "NAND3", "NAND4", "NOR2", "NOR3", "NOR4"}


# Liberty views

def unquote(value):
    value = value.strip()
    return value[1:-1] if len(value) >= 2 and value[0] == value[-1] == '"' else value


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    last = 0
    for token in TOKEN.finditer(text):
        mark = token.group()
        if mark[0] == '"':
            continue
        # Some kit files end a simple attribute at the line end, without a semicolon.
        lines = [line for line in text[last:token.start()].split("\n") if line.strip()]
        last = token.end()
        node = stack[-1] if stack else None
        for line in lines[:-1] if mark != "}" else lines:
            record_attribute(node, line)
        head = lines[-1] if lines else ""
        if mark == "{":
            match = GROUP_HEAD.match(head)
            if not match:
                raise ValueError(f"{path.name}: unreadable group head {head.strip()[:60]!r}")
            kind, name = match.group(1), unquote(match.group(2))
            keep = (kind == "cell" and len(stack) == 1) or (
                kind in KEPT_GROUPS and kind != "cell" and node is not None and node["kind"] in KEPT_GROUPS)
            child = {"kind": kind if keep else "", "name": name, "attributes": {}, "children": []}
            if keep:
                node["children"].append(child)
            if keep and kind == "cell":
                cells[name] = child
            stack.append(child)
        elif mark == "}":
            if not stack:
                raise ValueError(f"{path.name}: unbalanced braces")
            stack.pop()
        else:
            record_attribute(node, head)
    if stack:
        raise ValueError(f"{path.name}: unbalanced braces")
    return {name: describe(node) for name, node in cells.items()}


def record_attribute(node, statement):
    if not node or node["kind"] not in KEPT_GROUPS:
        return
    simple = SIMPLE_ATTRIBUTE.match(statement)
    complex_attribute = GROUP_HEAD.match(statement)
    if simple:
        node["attributes"][simple.group(1)] = unquote(simple.group(2))
    elif complex_attribute:
        node["attributes"][complex_attribute.group(1)] = complex_attribute.group(2)


def describe(node):
    attributes = node["attributes"]
    pins = {}
    state = []
    buses = {}
    for child in node["children"]:
        if child["kind"] == "pin":
            pins[child["name"]] = pin_view(child["attributes"], {})
        elif child["kind"] in ("bus", "bundle"):
            members = [pin["name"] for pin in child["children"] if pin["kind"] == "pin"]
            buses[child["name"]] = members
            for pin in child["children"]:
                if pin["kind"] == "pin":
                    pins[pin["name"]] = pin_view(pin["attributes"], child["attributes"])
        elif child["kind"] in STATE_GROUPS:
            state.append({"kind": child["kind"], "variables": child["name"], **child["attributes"]})
    return {
        "area": Decimal(attributes["area"]),
        "dont_use": attributes.get("dont_use") == "true",
        "gating": attributes.get("clock_gating_integrated_cell"),
        "pins": pins,
        "buses": buses,
        "state": state,
    }


def pin_view(own, outer):
    merged = {**outer, **own}
    return {
        "direction": merged.get("direction", ""),
        "function": merged.get("function") or merged.get("state_function"),
        "roles": sorted(key for key in merged if key.startswith("clock_gate_") and merged[key] == "true"),
    }


# LEF views

def read_lef(path):
    macros = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            name = words[1]
            macros[name] = {"size": None, "pins": set()}
        elif name and words[:1] == ["SIZE"] and len(words) >= 4:
            macros[name]["size"] = (Decimal(words[1]), Decimal(words[3]))
        elif name and words[:1] == ["PIN"] and len(words) > 1:
            macros[name]["pins"].add(words[1])
        elif name and words == ["END", name]:
            name = None
    return macros


# Boolean functions as bit masks over all input combinations

class FunctionError(ValueError):
    pass


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of_terms():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "!(01" or peek()[0].isalpha() or
                                                               peek()[0] == "_")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = sum_of_terms()
            if peek() != ")":
                raise FunctionError(f"unbalanced parenthesis in {text!r}")
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token and (token[0].isalpha() or token[0] == "_"):
            return ("var", token)
        raise FunctionError(f"unexpected {token!r} in {text!r}")

    tree = sum_of_terms()
    if position != len(tokens):
        raise FunctionError(f"trailing {tokens[position]!r} in {text!r}")
    return tree


def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in values:
            raise FunctionError(f"unknown name {tree[1]}")
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate(tree[1], values, full)
    left = evaluate(tree[1], values, full)
    right = evaluate(tree[2], values, full)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def variable_masks(count):
    size = 1 << count
    masks = []
    for index in range(count):
        mask = 0
        for minterm in range(size):
            if minterm >> index & 1:
                mask |= 1 << minterm
        masks.append(mask)
    return masks, (1 << size) - 1


def truth_table(function, pins):
    masks, full = variable_masks(len(pins))
    return evaluate(parse_expression(function), dict(zip(pins, masks)), full)


# Cell library of one flavour

def name_parts(cell):
    match = STD_CELL.fullmatch(cell)
    if not match:
        return None
    drive = DRIVE.fullmatch(match["stem"])
    return {"vt": match["vt"], "stem": match["stem"], "base": drive["base"] if drive else match["stem"],
            "drive": drive_of(match["stem"])}


class Gate:
    def __init__(self, name, view):
        self.name = name
        self.area = view["area"]
        self.inputs = [pin for pin, data in view["pins"].items() if data["direction"] == "input"]
        self.output = next(pin for pin, data in view["pins"].items() if data["direction"] == "output")
        self.table = truth_table(view["pins"][self.output]["function"], self.inputs)
        parts = name_parts(name)
        self.base = parts["base"]
        self.drive = parts["drive"]


def is_combinational_gate(view):
    outputs = [data for data in view["pins"].values() if data["direction"] == "output"]
    inputs = [data for data in view["pins"].values() if data["direction"] == "input"]
    return (not view["state"] and not view["gating"] and not view["buses"] and len(outputs) == 1
            and outputs[0]["function"] and 1 <= len(inputs) <= 4)


def smallest_per_base(gates):
    best = {}
    for gate in gates:
        if gate.base not in best or (gate.area, gate.name) < (best[gate.base].area, best[gate.base].name):
            best[gate.base] = gate
    return best


# Search for the cheapest two-level structure

def cofactor_function(table, count, block):
    """Function of the block through which the whole function depends on it, or None."""
    rest = [index for index in range(count) if index not in block]
    block_full = (1 << (1 << len(block))) - 1
    offsets = [sum(1 << block[bit] for bit in range(len(block)) if local >> bit & 1)
               for local in range(1 << len(block))]
    seen = set()
    for outer in range(1 << len(rest)):
        base = sum(1 << rest[bit] for bit in range(len(rest)) if outer >> bit & 1)
        cofactor = 0
        for local, offset in enumerate(offsets):
            if table >> (base | offset) & 1:
                cofactor |= 1 << local
        if cofactor not in (0, block_full):
            seen.add(cofactor)
    if not seen:
        return None
    first = min(seen)
    return first if seen <= {first, first ^ block_full} else None


def feeder_options(block_function, size, feeders):
    """Cheapest feeder for the block function itself (key 0) and for its complement (key 1)."""
    block_full = (1 << (1 << size)) - 1
    options = {}
    if size == 1:
        options[0 if block_function == 0b10 else 1] = (Decimal(0), None, None)
    for gate in feeders:
        if len(gate.inputs) != size:
            continue
        for order in itertools.permutations(range(size)):
            table = 0
            for local in range(1 << size):
                pins_value = sum(1 << pin for pin in range(size) if local >> order[pin] & 1)
                if gate.table >> pins_value & 1:
                    table |= 1 << local
            for polarity, wanted in ((0, block_function), (1, block_function ^ block_full)):
                current = options.get(polarity)
                if table == wanted and (current is None or (current[1] is not None and
                                                            (gate.area, gate.name) < (current[0], current[1].name))):
                    options[polarity] = (gate.area, gate, order)
    return options


def partitions(items, blocks):
    if not items:
        yield []
        return
    first = items[0]
    for block in blocks.get(first, []):
        if all(member in items for member in block):
            remaining = [item for item in items if item not in block]
            for tail in partitions(remaining, blocks):
                yield [block] + tail


def search(table, count, outputs, feeders):
    """Cheapest output gate fed by one feeder per block of a disjoint partition of the inputs."""
    masks = [1 << index for index in range(count)]
    blocks = {}
    block_data = {}
    for size in range(1, min(count, 4) + 1):
        for block in itertools.combinations(range(count), size):
            function = cofactor_function(table, count, block)
            if function is None:
                continue
            options = feeder_options(function, size, feeders)
            if not options:
                continue
            # Representative minterm of the block for each value of its function
            representative = {}
            for local in range(1 << size):
                value = function >> local & 1
                representative.setdefault(value, sum(masks[block[bit]] for bit in range(size) if local >> bit & 1))
            block_data[block] = (options, representative)
            blocks.setdefault(block[0], []).append(block)

    best = None
    for partition in partitions(list(range(count)), blocks):
        width = len(partition)
        # Whole function seen through the block functions
        seen = 0
        for values in range(1 << width):
            minterm = 0
            for index, block in enumerate(partition):
                minterm |= block_data[block][1][values >> index & 1]
            if table >> minterm & 1:
                seen |= 1 << values
        for gate in outputs:
            if len(gate.inputs) != width:
                continue
            for order in itertools.permutations(range(width)):
                choices = [sorted(block_data[partition[order[pin]]][0].items()) for pin in range(width)]
                for picks in itertools.product(*choices):
                    polarity = [0] * width
                    for pin, (flip, _) in enumerate(picks):
                        polarity[order[pin]] = flip
                    matches = True
                    for values in range(1 << width):
                        pins_value = sum(1 << pin for pin in range(width)
                                         if (values >> order[pin] & 1) ^ polarity[order[pin]])
                        if (gate.table >> pins_value & 1) != (seen >> values & 1):
                            matches = False
                            break
                    if not matches:
                        continue
                    area = gate.area + sum(pick[1][0] for pick in picks)
                    cells = 1 + sum(1 for pick in picks if pick[1][1] is not None)
                    structure = (gate, [(partition[order[pin]], picks[pin][1]) for pin in range(width)])
                    key = (area, cells, describe_structure(structure))
                    if best is None or key < best[0]:
                        best = (key, structure)
    return best


def describe_structure(structure):
    gate, pins = structure
    parts = []
    for block, (_, feeder, order) in pins:
        parts.append(f"{feeder.name}{block}" if feeder else str(block))
    return f"{gate.name}({','.join(parts)})"


def structure_cells(structure, input_names, output_net, first_index, first_net):
    """Cells of one structure as (index, master, [(pin, net)]), feeders first."""
    gate, pins = structure
    cells = []
    output_pins = []
    net = first_net
    index = first_index
    for pin_name, (block, (_, feeder, order)) in zip(gate.inputs, pins):
        if feeder is None:
            output_pins.append((pin_name, input_names[block[0]]))
            continue
        internal = f"n{net}"
        net += 1
        wiring = [(feeder.inputs[pin], input_names[block[order[pin]]]) for pin in range(len(block))]
        cells.append((index, feeder.name, wiring + [(feeder.output, internal)]))
        index += 1
        output_pins.append((pin_name, internal))
    cells.append((index, gate.name, output_pins + [(gate.output, output_net)]))
    return cells, index + 1, net


# Rows

def target_flavour(cell):
    parts = name_parts(cell)
    if parts["vt"] == "SL" and parts["drive"] is not None and parts["drive"] < 2:
        return "L"
    return parts["vt"]


def same_behaviour(first, second):
    return (first["pins"] == second["pins"] and first["buses"] == second["buses"]
            and first["state"] == second["state"] and first["gating"] == second["gating"])


def swap_target(cell, views, macros, allowed):
    parts = name_parts(cell)
    if parts["vt"] != "SL":
        return None
    target = f"{parts['stem']}_ASAP7_75t_L"
    if target not in allowed or cell not in macros or target not in macros:
        return None
    if macros[cell]["size"] != macros[target]["size"] or macros[cell]["pins"] != macros[target]["pins"]:
        return None
    return target if same_behaviour(views[cell], views[target]) else None


def clock_inverted_target(cell, views, flavour_cells, inverter):
    """Sequential cell of the other clock edge or level, for a banned cell that has no allowed twin."""
    view = views[cell]
    if len(view["state"]) != 1 or view["buses"]:
        return None
    state = view["state"][0]
    clock_key = "clocked_on" if "clocked_on" in state else "enable"
    clock = state.get(clock_key, "")
    if not re.fullmatch(r"!?\w+", clock):
        return None
    pin = clock.lstrip("!")
    flipped = pin if clock.startswith("!") else f"!{pin}"
    wanted = dict(state, **{clock_key: flipped})
    drive = name_parts(cell)["drive"]
    candidates = [name for name in flavour_cells
                  if views[name]["pins"] == view["pins"] and views[name]["state"] == [wanted]
                  and not views[name]["gating"] and name_parts(name)["drive"] >= drive]
    if not candidates:
        return None
    target = min(candidates, key=lambda name: (views[name]["area"], name))
    cells = [(0, inverter.name, [(inverter.inputs[0], pin), (inverter.output, "n0")]),
             (1, target, [(name, "n0" if name == pin else name) for name, data in view["pins"].items()
                          if data["direction"] in ("input", "output")])]
    return cells


def discrete_clock_gate(cell, views, flavour_cells, gates):
    """Latch, OR and AND for an integrated clock gate with the latch ahead of the AND."""
    view = views[cell]
    if view["gating"] != "latch_posedge_precontrol":
        return None
    roles = {role: pin for pin, data in view["pins"].items() for role in data["roles"]}
    needed = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
    if any(role not in roles for role in needed):
        return None
    clock, enable, test, out = (roles[role] for role in needed)
    latches = []
    for name in flavour_cells:
        other = views[name]
        state = other["state"]
        if len(state) != 1 or state[0]["kind"] != "latch" or other["buses"]:
            continue
        inputs = [pin for pin, data in other["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in other["pins"].items() if data["direction"] == "output"]
        variable = state[0]["variables"].split(",")[0].strip()
        if (len(inputs) == 2 and len(outputs) == 1 and other["pins"][outputs[0]]["function"] == variable
                and re.fullmatch(r"!\w+", state[0].get("enable", "")) and state[0]["enable"][1:] in inputs
                and state[0].get("data_in") in inputs):
            latches.append((other["area"], name, state[0]["enable"][1:], state[0]["data_in"], outputs[0]))
    drive = name_parts(cell)["drive"]
    or_gates = [gate for gate in gates if gate.base == "OR2"]
    and_gates = [gate for gate in gates if gate.base == "AND2" and gate.drive >= drive]
    if not latches or not or_gates or not and_gates:
        return None
    _, latch, latch_clock, latch_data, latch_out = min(latches)
    or_gate = min(or_gates, key=lambda gate: (gate.area, gate.name))
    and_gate = min(and_gates, key=lambda gate: (gate.area, gate.name))
    return [(0, or_gate.name, [(or_gate.inputs[0], enable), (or_gate.inputs[1], test), (or_gate.output, "n0")]),
            (1, latch, [(latch_clock, clock), (latch_data, "n0"), (latch_out, "n1")]),
            (2, and_gate.name, [(and_gate.inputs[0], clock), (and_gate.inputs[1], "n1"), (and_gate.output, out)])]


def rebuild_combinational(cell, view, library):
    inputs = [pin for pin, data in view["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in view["pins"].items() if data["direction"] == "output"]
    drive = name_parts(cell)["drive"]
    cells = []
    index = net = 0
    for output in outputs:
        table = truth_table(view["pins"][output]["function"], inputs)
        found = library.best(table, len(inputs), drive, "simple") or library.best(table, len(inputs), drive,
                                                                                   "complex")
        if not found:
            return None
        part, index, net = structure_cells(found[1], inputs, output, index, net)
        cells.extend(part)
    return cells


class Library:
    def __init__(self, views, names):
        gates = [Gate(name, views[name]) for name in names if is_combinational_gate(views[name])]
        self.gates = gates
        small = smallest_per_base(gates)
        self.feeders = {
            "simple": [gate for base, gate in small.items() if base in SIMPLE_FEEDERS],
            "complex": [gate for gate in small.values() if len(gate.inputs) <= 3 or gate.base in SIMPLE_FEEDERS],
        }
        self.inverter = small.get("INV")
        self.cache = {}

    def best(self, table, count, drive, tier):
        key = (table, count, drive, tier)
        if key not in self.cache:
            outputs = smallest_per_base(gate for gate in self.gates if gate.drive >= drive).values()
            self.cache[key] = search(table, count, list(outputs), self.feeders[tier])
        return self.cache[key]


def format_cells(cells):
    return ";".join(f"{index}:{master}:" + ",".join(f"{pin}={net}" for pin, net in wiring)
                    for index, master, wiring in cells)


def replacement_area(cells, views):
    return sum(views[master]["area"] for _, master, _ in cells)


def read_banned(path):
    names = [line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not names:
        raise SystemExit(f"replacements: no banned cell in {path}")
    return names


def read_views(paths, threads):
    views = {}
    with ProcessPoolExecutor(max_workers=threads) as pool:
        for path, found in zip(paths, pool.map(read_liberty, paths)):
            print(f"replacements: {path.name}: {len(found)} cells", flush=True)
            for name, view in found.items():
                if name in views and not same_behaviour(views[name], view):
                    raise SystemExit(f"replacements: {name} differs between Liberty files")
                views.setdefault(name, view)
    return views


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if ROOT in path.parents else str(path)


def main():
    parser = argparse.ArgumentParser(description="Write the replacement table of the cells banned by the kit update.")
    parser.add_argument("--kit", required=True, type=Path, help="updated platform folder")
    parser.add_argument("--banned", required=True, type=Path, help="banned cell list of the update")
    parser.add_argument("--dont-use", required=True, help="cell patterns kept out of the layout")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    patterns = args.dont_use.split()
    if not patterns:
        sys.exit("replacements: no don't-use pattern given")
    liberty = sorted(path for path in (args.kit / "lib" / "NLDM").glob("*_SS_*")
                     if re.search(r"\.lib(\.gz)?$", path.name))
    lefs = sorted((args.kit / "lef").glob("asap7sc7p5t_*.lef"))
    if not liberty or not lefs:
        sys.exit(f"replacements: no SS Liberty or cell LEF under {args.kit}")
    banned = read_banned(args.banned)

    # Read the kit
    print(f"replacements: reading {len(liberty)} SS Liberty files with {args.threads} threads", flush=True)
    views = read_views(liberty, args.threads)
    macros = {}
    for path in lefs:
        macros.update(read_lef(path))
    missing = [name for name in banned if name not in views]
    if missing:
        sys.exit(f"replacements: banned cells without a Liberty view: {' '.join(missing)}")
    banned_set = set(banned)
    allowed = {name for name, view in views.items()
               if name_parts(name) and name not in banned_set and not view["dont_use"] and name in macros
               and not any(fnmatchcase(name, pattern) for pattern in patterns)}
    print(f"replacements: {len(views)} cells, {len(banned)} banned, {len(allowed)} allowed in the layout", flush=True)
    libraries = {}
    for flavour in ("L", "R", "SL", "SRAM"):
        names = sorted(name for name in allowed if name_parts(name)["vt"] == flavour)
        libraries[flavour] = (names, Library(views, names))

    # Choose a replacement for each banned cell
    rows = []
    failures = []
    for cell in banned:
        view = views[cell]
        flavour = target_flavour(cell)
        names, library = libraries[flavour]
        target = swap_target(cell, views, macros, allowed)
        if target:
            rows.append((cell, "swap", target, views[target]["area"]))
            continue
        if view["state"] or view["gating"]:
            cells = (clock_inverted_target(cell, views, names, library.inverter)
                     or discrete_clock_gate(cell, views, names, library.gates))
        else:
            cells = rebuild_combinational(cell, view, library)
        if not cells:
            failures.append(cell)
            continue
        rows.append((cell, "rebuild", format_cells(cells), replacement_area(cells, views)))
    if failures:
        sys.exit(f"replacements: no replacement found for {' '.join(failures)}")

    # Write the table
    command = " ".join(["python3", shown(sys.argv[0]), "--kit", shown(args.kit), "--banned", shown(args.banned),
                        "--dont-use", shlex.quote(args.dont_use), "--out", shown(args.out)])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by eco/kit_update/replacements.py: {command}\n")
        for cell, kind, cells, _ in rows:
            handle.write(f"{cell}\t{kind}\t{cells}\n")

    # Summarize
    print(f"{'banned cell':30} {'kind':7} {'area':>8} {'new':>8} {'change':>8}  cells")
    for cell, kind, cells, area in rows:
        old = views[cell]["area"]
        print(f"{cell:30} {kind:7} {old:8.5f} {area:8.5f} {area - old:+8.5f}  {cells}")
    swaps = sum(1 for row in rows if row[1] == "swap")
    print(f"replacements: {len(rows)} rows ({swaps} swaps, {len(rows) - swaps} rebuilds) written to {args.out}")


if __name__ == "__main__":
    main()
