#!/usr/bin/env python3
"""Cases of the hold buffer count: the small DEF passes, and each broken copy of it fails"""

import subprocess
import sys
import tempfile
from pathlib import Path

here = Path(__file__).resolve().parent
script = here.parents[2] / "scripts" / "count_hold_buffers.py"
good = (here / "small.def").read_text()

# Each case: name, DEF text, limit, whether the count must pass, and a text its output must hold
cases = [
    ("within_target", good, 3, True, "driving scan input (SI)           1"),
    ("over_target", good, 2, False, "3 over the target of 2"),
    ("no_nets", good.split("NETS 5 ;")[0] + "END DESIGN\n", 3, False, "no NETS section"),
    ("short_components", good.replace("COMPONENTS 9 ;", "COMPONENTS 10 ;"), 3, False, "declares 10 entries, 9 read"),
    ("undriven_buffer", good.replace("    - n4 ( b\\[0\\]$_DFF_P_ QN ) ( hold3 A ) + USE SIGNAL ;\n", "")
        .replace("NETS 5 ;", "NETS 4 ;").replace("( hold3 Y ) ", ""), 3, False, "drive no net"),
    ("gate_named_hold", good.replace("hold3 BUFx4_ASAP7_75t_R", "hold3 NAND2x1_ASAP7_75t_R"), 3, False, "not a buffer"),
]
passed = failed = 0
with tempfile.TemporaryDirectory() as work:
    for name, text, limit, should_pass, wanted in cases:
        path = Path(work) / f"{name}.def"
        path.write_text(text)
        run = subprocess.run([sys.executable, str(script), str(path), "--level", name, "--max", str(limit)],
                             capture_output=True, text=True)
        right = (run.returncode == 0) == should_pass and wanted in run.stdout
        print(f"{'PASS' if right else 'FAIL'} hold_count/{name}: exit {run.returncode}, "
              f"expected {'a pass' if should_pass else 'a failure'} showing '{wanted}'")
        if not right:
            print("  " + run.stdout.replace("\n", "\n  "))
        passed += right
        failed += not right
print(f"hold_count: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
