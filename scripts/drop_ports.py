#!/usr/bin/env python3
"""Netlist port removal"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist's module into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the module
    header = re.search(r"\bmodule\s+" + re.escape(args.module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {args.module} not found in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_ports: module {args.module} has no endmodule")
    body = text[header.end():body_end]

    for port in args.port:
        # Take the port out of the header
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {args.module}")
        names.remove(port)

        # Declare it as a wire
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port} in {args.module}")

        new_header = "module " + args.module + " (" + ",\n    ".join(names) + ");"
        text = text[:header.start()] + new_header + body + text[body_end:]
        header = re.search(r"\bmodule\s+" + re.escape(args.module) + r"\s*\((.*?)\);", text, re.S)
        body_end = text.find("endmodule", header.end())
        body = text[header.end():body_end]
        print(f"drop_ports: {port} of {args.module} is now a wire")

    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
