#!/usr/bin/env python3
"""Writes one simulation file of ASAP7 cell models in the R, L and SL flavours."""
import re
import sys
from pathlib import Path

# Clock-to-output of sequential cells, in ns. The gates and the clock tree
# have no delay, so without it a register on a late clock branch would take
# the new value of its neighbour on an early branch.
CLOCK_TO_OUTPUT = 0.05
FLAVOURS = ("R", "L", "SL")

source_dir, output = Path(sys.argv[1]), Path(sys.argv[2])
primitives = {}
modules = []
for path in sorted(source_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")):
    text = path.read_text()
    for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.M | re.S):
        modules.append((match.group(1), match.group(0)))



def drive_delayed(match):
    names = [name.strip() for name in match.group(1).split(",")]
    assigns = "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)
    return match.group(0) + assigns


# The timing checks are the only drivers of the delayed_ copies of the
# inputs, so they are dropped and each copy follows its input.
lines = ["`timescale 1ns/10ps"]
lines += primitives.values()
for name, body in modules:
    body = re.sub(r"^\s*specify.*?endspecify\s*$", "", body, flags=re.M | re.S)
    body = re.sub(r"^\s*wire (delayed_\w+(?:,\s*delayed_\w+)*);", drive_delayed, body, count=1, flags=re.M)
    if re.match(r"(DFF|SDF|DLL|DHL)", name):
        body = re.sub(r"buf \((QN?), ", rf"buf #({CLOCK_TO_OUTPUT}) (\1, ", body)
    for flavour in FLAVOURS:
        lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
output.write_text("\n".join(lines) + "\n")
