"""Netlist simulation helpers"""

import glob
import os
import re
import shlex
import subprocess

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")


class SimulationError(Exception):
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

    def finish(self):
        if not self.passed and not self.failed:
            self.item("run", False, "nothing was judged")
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed else 0


def range_of(module, port):
    if port not in module.widths:
        return ""
    msb, lsb = module.widths[port]
    return f"[{msb}:{lsb}] "


def declare_ports(module, clocks, ties=None):
    """Testbench signals for every port: clocks start low, other inputs at their tie value or 0."""
    ties = ties or {}
    lines = []
    for port in module.ports:
        if module.directions[port] == "input":
            value = "1'b0" if port in clocks else ties.get(port, "'0")
            lines.append(f"  logic {range_of(module, port)}{port} = {value};")
        else:
            lines.append(f"  wire {range_of(module, port)}{port};")
    missing = [clock for clock in clocks if module.directions.get(clock) != "input"]
    if missing:
        raise SimulationError(f"{module.name} has no clock input {', '.join(missing)}")
    return lines


def instantiate(module):
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    return [f"  {module.name} dut (", connections, "  );"]


def kit_models(folder):
    """The kit's cell models, leaving out the second copy of the plain flops that the folder also holds."""
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    empty = os.path.join(folder, "empty.v")
    if not paths or not os.path.exists(empty):
        raise SimulationError(f"no cell models in {folder}")
    return [os.path.abspath(path) for path in paths] + [os.path.abspath(empty)]


def simulate(args, netlists, bench, top):
    """Run the bench on the netlists with the kit's cells and the macro models; return the log."""
    files = kit_models(args.cells)
    for path in args.model:
        if not os.path.exists(path):
            raise SimulationError(f"no model {path}")
        files.append(os.path.abspath(path))

    # Copy each netlist with every cell in the one flavour that the kit models
    for index, path in enumerate(netlists):
        copy = os.path.join(args.work, f"netlist{index}.v")
        with open(path) as source, open(copy, "w") as target:
            target.write(FLAVOUR.sub("_ASAP7_75t_R", source.read()))
        files.append(os.path.abspath(copy))
    files.append(os.path.abspath(bench))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    command = [word.format(files=os.path.abspath(file_list), top=top) for word in shlex.split(args.simulator)]
    log_path = os.path.join(args.work, f"{top}.log")
    print(f"simulating in {args.work}", flush=True)
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path, errors="replace").read()
    for line in text.splitlines():
        if line.startswith("progress "):
            print(line, flush=True)
    if status != 0:
        tail = "\n".join(text.splitlines()[-8:])
        raise SimulationError(f"the simulator stopped with status {status}; {log_path} ends:\n{tail}")
    return text
