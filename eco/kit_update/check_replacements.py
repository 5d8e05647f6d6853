#!/usr/bin/env python3
# Replacement table check

import argparse
import gzip
import itertools
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from fnmatch import fnmatchcase
from pathlib import Path

CELL_HEAD = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?(\w+)"?[ \t]*\)[ \t]*\{', re.M)
NESTED_GROUP = re.compile(r"\w+\s*\([^(){}]*\)\s*\{[^{}]*\}")
ATTRIBUTE = re.compile(r'^[ \t]*(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*;?[ \t]*$', re.M)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand",
                "wor", "parameter", "localparam", "defparam", "timescale"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
STATE_KINDS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}

faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT {text}", flush=True)


class CheckError(Exception):
    pass


# Liberty

def read_text(path):
    with (gzip.open(path, "rb") if path.name.endswith(".gz") else open(path, "rb")) as handle:
        return handle.read().decode("latin-1")


def split_liberty(path):
    text = read_text(path).replace("\\\r\n", " ").replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    heads = list(CELL_HEAD.finditer(text))
    bodies = {}
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        bodies[head.group(1)] = text[head.end():end]
    return str(path), bodies


def groups_of(body):
    """Groups at the top level of a body, as (kind, argument, inner text)."""
    found = []
    depth = 0
    start = last = 0
    head = None
    for brace in re.finditer(r"[{}]", body):
        if brace.group() == "{":
            if depth == 0:
                head = re.search(r"(\w+)\s*\(([^()]*)\)\s*$", body[last:brace.start()])
                if not head:
                    raise CheckError(f"unreadable group before {body[max(0, brace.start() - 40):brace.start()]!r}")
                start = brace.end()
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                raise CheckError("unbalanced braces")
            if depth == 0:
                found.append((head.group(1), head.group(2).strip(), body[start:brace.start()]))
            last = brace.end()
    if depth != 0:
        raise CheckError("unbalanced braces")
    return found


def cell_extent(body):
    """Body of a cell up to its own closing brace."""
    depth = 0
    for brace in re.finditer(r"[{}]", body):
        depth += 1 if brace.group() == "{" else -1
        if depth < 0:
            return body[:brace.start()]
    raise CheckError("cell without its closing brace")


def own_attributes(inner):
    flat = inner
    while True:
        reduced = NESTED_GROUP.sub(" ", flat)
        if reduced == flat:
            break
        flat = reduced
    return {match.group(1): match.group(2).strip('"') for match in ATTRIBUTE.finditer(flat)}


def cell_view(name, body):
    body = cell_extent(body)
    attributes = own_attributes(body)
    pins = {}
    bundles = {}
    state = []
    for kind, argument, inner in groups_of(body):
        if kind == "pin":
            pins[argument.strip('"')] = own_attributes(inner)
        elif kind in ("bus", "bundle"):
            outer = own_attributes(inner)
            members = []
            for sub_kind, sub_argument, sub_inner in groups_of(inner):
                if sub_kind == "pin":
                    pins[sub_argument.strip('"')] = {**outer, **own_attributes(sub_inner), "bundle": argument}
                    members.append(sub_argument.strip('"'))
            bundles[argument] = members
        elif kind in STATE_KINDS:
            state.append({"kind": kind, "argument": argument, **own_attributes(inner)})
    if "area" not in attributes:
        raise CheckError(f"{name}: no area")
    return {"name": name, "area": Decimal(attributes["area"]), "dont_use": attributes.get("dont_use") == "true",
            "pins": pins, "bundles": bundles, "state": state}


# Expressions, by shunting-yard into postfix order

PRECEDENCE = {"!": 4, "^": 3, "*": 2, "+": 1}


def compile_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|\S", text)
    postfix = []
    operators = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.fullmatch(r"[A-Za-z_]\w*|[01]", token)
        if previous_operand and operand_start:
            push_operator("*", operators, postfix)
            previous_operand = False
        if re.fullmatch(r"[A-Za-z_]\w*|[01]", token):
            postfix.append(token)
            previous_operand = True
        elif token == "'":
            if not previous_operand:
                raise CheckError(f"misplaced ' in {text!r}")
            postfix.append("!")
        elif token == "!":
            operators.append("!")
        elif token == "(":
            operators.append("(")
        elif token == ")":
            while operators and operators[-1] != "(":
                postfix.append(operators.pop())
            if not operators:
                raise CheckError(f"unbalanced ) in {text!r}")
            operators.pop()
            previous_operand = True
        elif token in ("*", "&", "+", "|", "^"):
            if not previous_operand:
                raise CheckError(f"operator {token} without a left operand in {text!r}")
            push_operator({"&": "*", "|": "+"}.get(token, token), operators, postfix)
            previous_operand = False
        else:
            raise CheckError(f"unknown token {token!r} in {text!r}")
    if not previous_operand:
        raise CheckError(f"incomplete expression {text!r}")
    while operators:
        if operators[-1] == "(":
            raise CheckError(f"unbalanced ( in {text!r}")
        postfix.append(operators.pop())
    return postfix


def push_operator(operator, operators, postfix):
    while operators and operators[-1] != "(" and (
            PRECEDENCE[operators[-1]] > PRECEDENCE[operator] or
            (PRECEDENCE[operators[-1]] == PRECEDENCE[operator] and operator != "!")):
        postfix.append(operators.pop())
    operators.append(operator)


def run(postfix, values):
    stack = []
    for token in postfix:
        if token == "!":
            stack.append(1 - stack.pop())
        elif token in ("*", "+", "^"):
            right, left = stack.pop(), stack.pop()
            stack.append(left & right if token == "*" else left | right if token == "+" else left ^ right)
        elif token in ("0", "1"):
            stack.append(int(token))
        else:
            if token not in values:
                raise CheckError(f"unknown name {token}")
            stack.append(values[token])
    if len(stack) != 1:
        raise CheckError("malformed expression")
    return stack[0]


# Cell behaviour: outputs and state elements

class Behaviour:
    def __init__(self, view):
        self.view = view
        self.inputs = [pin for pin, data in view["pins"].items() if data.get("direction") == "input"]
        self.outputs = [pin for pin, data in view["pins"].items() if data.get("direction") == "output"]
        self.functions = {}
        for pin in self.outputs:
            text = view["pins"][pin].get("function") or view["pins"][pin].get("state_function")
            if text is None:
                raise CheckError(f"{view['name']}: output {pin} has no function")
            self.functions[pin] = compile_expression(text)
        self.elements = []
        for group in view["state"]:
            self.elements.extend(self.expand(group))

    def expand(self, group):
        names = [part.strip().strip('"') for part in group["argument"].split(",")]
        width = 1
        if group["kind"].endswith("_bank"):
            width = int(names[2])
            names = names[:2]
        elements = []
        for bit in range(width):
            element = {"kind": group["kind"].replace("_bank", ""), "variables": names, "bit": bit}
            if group["kind"] == "statetable":
                quoted = re.findall(r'"([^"]*)"', group["argument"])
                if len(quoted) != 2 or "table" not in group:
                    raise CheckError(f"{self.view['name']}: unreadable statetable")
                element["nodes"] = quoted[0].split()
                element["variables"] = quoted[1].split()
                element["rows"] = parse_table(group["table"])
            for key in ("clocked_on", "next_state", "clear", "preset", "enable", "data_in"):
                if key in group:
                    element[key] = compile_expression(self.bit_names(group[key], bit, width))
            for key in ("clear_preset_var1", "clear_preset_var2"):
                if key in group:
                    element[key] = group[key]
            elements.append(element)
        return elements

    def bit_names(self, text, bit, width):
        if width == 1:
            return text
        bundles = self.view["bundles"]
        return re.sub(r"[A-Za-z_]\w*", lambda match: bundles[match.group()][bit]
                      if match.group() in bundles else match.group(), text)

    def element_values(self, element, state):
        values = {element["variables"][0]: state}
        if len(element["variables"]) > 1:
            values[element["variables"][1]] = 1 - state
        return values

    def evaluate(self, pins, states):
        """Outputs and state-element functions for input pin values and one state value per element."""
        values = dict(pins)
        outputs = {}
        for pin in self.outputs:
            bit = self.view["bundles"].get(self.view["pins"][pin].get("bundle"), [pin]).index(pin) \
                if self.view["pins"][pin].get("bundle") else 0
            scope = dict(values)
            if self.elements:
                scope.update(self.element_values(self.elements[bit], states[bit]))
            outputs[pin] = run(self.functions[pin], scope)
        elements = []
        for element, state in zip(self.elements, states):
            scope = dict(values, **self.element_values(element, state))
            result = {key: run(element[key], scope) for key in
                      ("clocked_on", "next_state", "clear", "preset") if key in element}
            result.update({key: element[key] for key in ("clear_preset_var1", "clear_preset_var2") if key in element})
            if element["kind"] in ("latch", "statetable"):
                result = {"next": level_next(element, scope, state)}
            elements.append(result)
        return outputs, elements


def parse_table(text):
    rows = []
    for row in text.split(","):
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3:
            raise CheckError(f"unreadable statetable row {row.strip()!r}")
        rows.append(parts)
    return rows


def level_next(element, scope, state):
    if element["kind"] == "latch":
        clear = run(element["clear"], scope) if "clear" in element else 0
        preset = run(element["preset"], scope) if "preset" in element else 0
        if clear and preset:
            raise CheckError("latch with clear and preset both active")
        if clear or preset:
            return preset
        return run(element["data_in"], scope) if run(element["enable"], scope) else state
    results = set()
    for inputs, current, following in element["rows"]:
        if len(inputs) != len(element["nodes"]) or len(current) != 1 or len(following) != 1:
            raise CheckError("statetable with more than one internal node")
        if all(entry == "-" or entry == "LH"[scope[node]] for entry, node in zip(inputs, element["nodes"])) and \
                current[0] in ("-", "LH"[state]):
            if following[0] not in ("L", "H", "N"):
                raise CheckError(f"statetable entry {following[0]} not handled")
            results.add(state if following[0] == "N" else int(following[0] == "H"))
    if len(results) != 1:
        raise CheckError("statetable rows missing or in conflict")
    return results.pop()


# Table

def parse_row(line):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3:
        raise CheckError(f"{len(fields)} fields instead of 3")
    banned, kind, cells = fields
    if kind == "swap":
        if not re.fullmatch(r"\w+", cells):
            raise CheckError(f"swap target {cells!r} is not one cell name")
        return banned, kind, cells
    if kind != "rebuild":
        raise CheckError(f"unknown kind {kind!r}")
    parsed = []
    for position, entry in enumerate(cells.split(";")):
        match = re.fullmatch(r"(\d+):(\w+):(\w+=\w+(?:,\w+=\w+)*)", entry)
        if not match:
            raise CheckError(f"unreadable cell {entry!r}")
        if int(match.group(1)) != position:
            raise CheckError(f"cell {entry!r} out of order, index {position} expected")
        wiring = [tuple(pair.split("=")) for pair in match.group(3).split(",")]
        pins = [pin for pin, _ in wiring]
        if len(set(pins)) != len(pins):
            raise CheckError(f"cell {position} names a pin twice")
        parsed.append((match.group(2), dict(wiring)))
    return banned, kind, parsed


def drive(name):
    stem = SUFFIX.sub("", name)
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", stem)
    if not match or (not match.group(1) and not match.group(2)):
        raise CheckError(f"no drive strength in the name {name}")
    return Decimal(f"{match.group(1) or 0}.{match.group(2) or 0}")


def flavour(name):
    match = SUFFIX.search(name)
    return match.group(1) if match else None


def prove(banned, cells, behaviours):
    """Exhaustive comparison over the inputs of the banned cell and the value of each stored bit."""
    reference = behaviours[banned]
    internal = sorted({net for _, wiring in cells for net in wiring.values()
                       if net not in reference.inputs and net not in reference.outputs})
    drivers = {}
    for index, (master, wiring) in enumerate(cells):
        behaviour = behaviours[master]
        for pin, net in wiring.items():
            if pin not in behaviour.inputs and pin not in behaviour.outputs:
                raise CheckError(f"cell {index} {master} has no pin {pin}")
        for pin in behaviour.inputs:
            if pin not in wiring:
                raise CheckError(f"cell {index} {master} input {pin} unconnected")
            net = wiring[pin]
            if net not in reference.inputs and net not in internal:
                raise CheckError(f"cell {index} input {pin} on {net}, which is an output of {banned}")
        if not any(pin in wiring for pin in behaviour.outputs):
            raise CheckError(f"cell {index} {master} drives nothing")
        for pin in behaviour.outputs:
            if pin in wiring:
                net = wiring[pin]
                if net in reference.inputs:
                    raise CheckError(f"cell {index} drives {net}, an input of {banned}")
                if net in drivers:
                    raise CheckError(f"net {net} has two drivers")
                drivers[net] = index
    for net in list(reference.outputs) + internal:
        if net not in drivers:
            raise CheckError(f"net {net} has no driver")
    for net in internal:
        if not re.fullmatch(r"n\d+", net):
            raise CheckError(f"net {net} is neither a pin of {banned} nor an internal n<k>")
        if not any(net == wiring.get(pin) for master, wiring in cells for pin in behaviours[master].inputs):
            raise CheckError(f"internal net {net} drives nothing")

    # Order the cells from inputs to outputs
    order = []
    ready = set(reference.inputs)
    pending = list(range(len(cells)))
    while pending:
        progress = [index for index in pending if all(
            cells[index][1][pin] in ready for pin in behaviours[cells[index][0]].inputs)]
        if not progress:
            raise CheckError("combinational loop among the new cells")
        for index in progress:
            order.append(index)
            pending.remove(index)
            ready.update(net for pin, net in cells[index][1].items() if pin in behaviours[cells[index][0]].outputs)

    sequential = [index for index in range(len(cells)) if behaviours[cells[index][0]].elements]
    elements = sum(len(behaviours[cells[index][0]].elements) for index in sequential)
    if elements != len(reference.elements):
        raise CheckError(f"{elements} stored bits against {len(reference.elements)} in {banned}")
    for index in sequential:
        for mine, theirs in zip(behaviours[cells[index][0]].elements, reference.elements):
            if (mine["kind"] == "ff") != (theirs["kind"] == "ff"):
                raise CheckError(f"cell {index} stores its bit with another kind of element than {banned}")

    count = len(reference.inputs) + len(reference.elements)
    for assignment in itertools.product((0, 1), repeat=count):
        pins = dict(zip(reference.inputs, assignment))
        states = list(assignment[len(reference.inputs):])
        expected_outputs, expected_elements = reference.evaluate(pins, states)
        nets = dict(pins)
        got_elements = []
        position = 0
        for index in order:
            master, wiring = cells[index]
            behaviour = behaviours[master]
            own = states[position:position + len(behaviour.elements)]
            position += len(behaviour.elements)
            outputs, results = behaviour.evaluate({pin: nets[wiring[pin]] for pin in behaviour.inputs}, own)
            got_elements.extend(results)
            for pin, value in outputs.items():
                if pin in wiring:
                    nets[wiring[pin]] = value
        for pin in reference.outputs:
            if nets[pin] != expected_outputs[pin]:
                raise CheckError(f"output {pin} differs at {describe_assignment(pins, states)}")
        for bit, (got, expected) in enumerate(zip(got_elements, expected_elements)):
            for key in sorted(set(got) | set(expected)):
                if got.get(key, 0) != expected.get(key, 0):
                    raise CheckError(f"stored bit {bit} {key} differs at {describe_assignment(pins, states)}")
    return 1 << count


def describe_assignment(pins, states):
    text = " ".join(f"{pin}={value}" for pin, value in pins.items())
    return text + "".join(f" state{bit}={value}" for bit, value in enumerate(states))


# LEF and netlists

def read_lef(path):
    macros = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "pins": set()}
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            macros[name]["size"] = (Decimal(words[1]), Decimal(words[3]))
        elif name and len(words) >= 2 and words[0] == "PIN":
            macros[name]["pins"].add(words[1])
        elif name and words == ["END", name]:
            name = None
    return macros


def netlist_masters(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|`\w+[^\n]*", " ", path.read_text(errors="replace"), flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    masters = set()
    for statement in text.split(";"):
        statement = statement.strip()
        word = re.match(r"\w+", statement)
        if not statement or (word and word.group() in DECLARATIONS):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: unreadable statement {statement[:60]!r}")
        masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Prove each row of the replacement table equal to its banned cell.")
    parser.add_argument("netlists", nargs="+", type=Path, help="gate-level netlists whose banned cells need rows")
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path, help="updated platform folder")
    parser.add_argument("--banned", required=True, type=Path)
    parser.add_argument("--dont-use", required=True, help="cell patterns kept out of the layout")
    parser.add_argument("--lef", nargs="*", type=Path, help="cell LEFs; by default every asap7sc7p5t LEF of the kit")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        patterns = args.dont_use.split()
        if not patterns:
            raise CheckError("no don't-use pattern given")
        lefs = args.lef or sorted((args.kit / "lef").glob("asap7sc7p5t_*.lef"))
        liberty = sorted(path for path in (args.kit / "lib" / "NLDM").glob("*_SS_*")
                         if re.search(r"\.lib(\.gz)?$", path.name))
        for path in [args.table, args.banned] + lefs + list(args.netlists):
            if not path.is_file():
                raise CheckError(f"missing file {path}")
        if not liberty or not lefs:
            raise CheckError(f"no SS Liberty file or cell LEF under {args.kit}")

        # Read the banned list and the table
        banned = [line.split()[0] for line in args.banned.read_text().splitlines()
                  if line.strip() and not line.startswith("#")]
        if not banned:
            raise CheckError(f"no banned cell in {args.banned}")
        banned_set = set(banned)
        lines = args.table.read_text().splitlines()
        if not lines or not re.match(r"#.*replacements\.py", lines[0]):
            raise CheckError(f"{args.table} does not begin with the comment naming its generator")
        rows = {}
        for number, line in enumerate(lines[1:], start=2):
            try:
                row = parse_row(line)
            except CheckError as error:
                fault(f"table line {number}: {error}")
                continue
            if row[0] in rows:
                fault(f"table line {number}: second row for {row[0]}")
            rows[row[0]] = row
        print(f"check: {len(rows)} rows in {args.table}, {len(banned)} banned cells", flush=True)

        # Read the kit views
        print(f"check: reading {len(liberty)} SS Liberty files with {args.threads} threads", flush=True)
        bodies = {}
        with ProcessPoolExecutor(max_workers=args.threads) as pool:
            for path, found in pool.map(split_liberty, liberty):
                if not found:
                    raise CheckError(f"no cell in {path}")
                for name, body in found.items():
                    bodies.setdefault(name, body)
        macros = {}
        for path in lefs:
            macros.update(read_lef(path))
        print(f"check: {len(bodies)} Liberty cells, {len(macros)} LEF macros", flush=True)

        # Check that every banned cell has a row
        for path in args.netlists:
            masters = netlist_masters(path)
            known = masters & set(bodies)
            if not known:
                raise CheckError(f"no kit cell found in {path}")
            used = sorted(masters & banned_set)
            print(f"check: {path}: {len(known)} kit cells used, {len(used)} of them banned", flush=True)
            for name in used:
                if name not in rows:
                    fault(f"{name} is used in {path} and has no row")
        for name in banned:
            if name not in rows:
                fault(f"{name} is banned and has no row")
        for name in rows:
            if name not in banned_set:
                fault(f"{name} has a row but is not banned")

        # Prove each row
        behaviours = {}

        def behaviour(name):
            if name not in behaviours:
                if name not in bodies:
                    raise CheckError(f"{name} has no Liberty view")
                behaviours[name] = Behaviour(cell_view(name, bodies[name]))
            return behaviours[name]

        checked = 0
        for name in banned:
            if name not in rows:
                continue
            _, kind, cells = rows[name]
            try:
                reference = behaviour(name)
                if kind == "swap":
                    target = cells
                    cells = [(target, {pin: pin for pin in reference.inputs + reference.outputs})]
                    if target != SUFFIX.sub("_ASAP7_75t_L", name) or flavour(name) != "SL":
                        raise CheckError(f"swap to {target}, which is not the LVT twin of an SLVT cell")
                    if name not in macros or target not in macros:
                        raise CheckError(f"{name if name not in macros else target} is not in the LEF")
                    if macros[name]["size"] != macros[target]["size"]:
                        raise CheckError(f"swap changes the footprint {macros[name]['size']} to "
                                         f"{macros[target]['size']}")
                    if macros[name]["pins"] != macros[target]["pins"]:
                        raise CheckError("swap changes the LEF pins")
                    if set(behaviour(target).inputs + behaviour(target).outputs) != set(cells[0][1]):
                        raise CheckError("swap changes the Liberty pins")
                vt = "L" if flavour(name) == "SL" and drive(name) < 2 else flavour(name)
                for master, _ in cells:
                    if master in banned_set:
                        raise CheckError(f"{master} is banned")
                    if any(fnmatchcase(master, pattern) for pattern in patterns):
                        raise CheckError(f"{master} matches a don't-use pattern")
                    if master not in macros:
                        raise CheckError(f"{master} is not in the LEF")
                    if behaviour(master).view["dont_use"]:
                        raise CheckError(f"{master} is dont_use in the Liberty")
                    if flavour(master) != vt:
                        raise CheckError(f"{master} is not of the {vt} flavour")
                for master, wiring in cells:
                    for pin in behaviour(master).outputs:
                        if wiring.get(pin) in reference.outputs and drive(master) < drive(name):
                            raise CheckError(f"{master} drives {wiring[pin]} weaker than {name}")
                combinations = prove(name, cells, behaviours)
                checked += 1
                print(f"check: {name} {kind} equal over {combinations} combinations", flush=True)
            except CheckError as error:
                fault(f"{name}: {error}")

            # Flag a rebuild where a swap would do
            if kind == "rebuild" and flavour(name) == "SL" and drive(name) < 2:
                twin = SUFFIX.sub("_ASAP7_75t_L", name)
                if (twin in bodies and twin not in banned_set and name in macros and twin in macros
                        and macros[name] == macros[twin]
                        and not any(fnmatchcase(twin, pattern) for pattern in patterns)):
                    try:
                        behaviour(twin)
                        prove(name, [(twin, {pin: pin for pin in behaviour(name).inputs + behaviour(name).outputs})],
                              behaviours)
                        fault(f"{name}: rebuilt although {twin} fits its footprint")
                    except CheckError:
                        pass
    except CheckError as error:
        fault(str(error))
        print(f"replacements: check could not finish, {len(faults)} faults")
        sys.exit(1)

    if faults:
        print(f"replacements: {len(faults)} faults in {len(rows)} rows")
        sys.exit(1)
    print(f"replacements: {checked} cells checked, all equal")


if __name__ == "__main__":
    main()
