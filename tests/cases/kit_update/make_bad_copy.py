#!/usr/bin/env python3
# Faulty platform copies for the kit update check

import argparse
import gzip
import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

CASES = {
    "m4_unscaled": "rcx_patterns.rules keeps the kit's Metal 4 capacitance",
    "banned_unmarked": "AO22x1_ASAP7_75t_L loses its dont_use in the LVT SS Liberty",
    "resistance_scaled": "setRC.tcl scales the M3 resistance along with its capacitance",
    "other_cell_marked": "INVx2_ASAP7_75t_SL is marked dont_use in the SLVT TT Liberty",
}


def link_tree(source, target):
    for folder, _, files in os.walk(source):
        destination = target / Path(folder).relative_to(source)
        destination.mkdir(parents=True, exist_ok=True)
        for name in files:
            path = Path(folder) / name
            if path.is_symlink():
                os.symlink(os.readlink(path), destination / name)
            else:
                os.link(path, destination / name)


def replace_file(path, data):
    # Write beside the file and rename, so the linked original in the good copy stays as it is.
    temporary = path.with_name(path.name + ".part")
    if path.name.endswith(".gz"):
        with open(temporary, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
            handle.write(data.encode("latin-1"))
    else:
        temporary.write_text(data)
    os.replace(temporary, path)


def read_liberty(path):
    with gzip.open(path, "rb") as handle:
        return handle.read().decode("latin-1")


def main():
    parser = argparse.ArgumentParser(description="Make a platform copy with one known fault.")
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--good", required=True, type=Path, help="a copy that passes the check")
    parser.add_argument("--out", required=True, type=Path, help="folder for the faulty copy")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    link_tree(args.good, args.out)
    print(f"bad copy: {args.case}, {CASES[args.case]}", flush=True)

    # Put back the kit's Metal 4 lines
    if args.case == "m4_unscaled":
        kit_lines = (args.kit / "rcx_patterns.rules").read_text().splitlines(keepends=True)
        good_lines = (args.out / "rcx_patterns.rules").read_text().splitlines(keepends=True)
        layer = None
        lines = []
        for kit_line, good_line in zip(kit_lines, good_lines):
            if kit_line.startswith("Metal "):
                layer = kit_line.split()[1]
            lines.append(kit_line if layer == "4" else good_line)
        changed = sum(1 for first, second in zip(lines, good_lines) if first != second)
        replace_file(args.out / "rcx_patterns.rules", "".join(lines))

    # Drop the dont_use of one banned cell
    elif args.case == "banned_unmarked":
        path = args.out / "lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
        text, changed = re.subn(r"(cell \(AO22x1_ASAP7_75t_L\) \{\n)[ \t]*dont_use : true;\n", r"\1",
                                read_liberty(path))
        replace_file(path, text)

    # Scale a resistance
    elif args.case == "resistance_scaled":
        path = args.out / "setRC.tcl"
        text, changed = re.subn(r"(-layer M3 -resistance )(\S+)",
                                lambda match: match.group(1) + str(Decimal(match.group(2)) * Decimal("1.10")),
                                path.read_text())
        replace_file(path, text)

    # Mark a cell that the rules allow
    elif args.case == "other_cell_marked":
        path = args.out / "lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz"
        text, changed = re.subn(r"(cell \(INVx2_ASAP7_75t_SL\) \{\n)", r"\1    dont_use : true;\n",
                                read_liberty(path))
        replace_file(path, text)

    if not changed:
        sys.exit(f"bad copy: {args.case} found nothing to change")
    print(f"bad copy: {changed} lines changed in {args.out}", flush=True)


if __name__ == "__main__":
    main()
