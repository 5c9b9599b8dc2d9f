#!/usr/bin/env python3
# Top DEF with the strap vias over one partition cut

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a routed top DEF without the vias from its M6 straps down to one "
                                 "partition's M5 pins, but for the row of vias nearest the die's middle")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="the partition's abstract, for its size")
parser.add_argument("--instance", default="u_port5")
parser.add_argument("--via-layer", default="M5", help="lower layer of the vias to cut")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Find the partition's footprint
size = re.search(r"SIZE (\S+) BY (\S+) ;", open(options.lef).read())
width, height = round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)
lines = open(options.def_file).read().split("\n")
die = next(line for line in lines if line.startswith("DIEAREA"))
middle = int(die.split()[7]) // 2
placed = next((line for line in lines if re.match(rf"\s*- {re.escape(options.instance)} ", line)), None)
if placed is None:
    sys.exit(f"cut_straps: {options.instance} is not in {options.def_file}")
x, y, orient = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", placed).groups()
x, y = int(x), int(y)
if orient in ("E", "W", "FE", "FW"):
    width, height = height, width

# Pick each supply net's vias over it and keep the row nearest the middle
via = re.compile(rf"^(\s*)(NEW|\+ ROUTED) {options.via_layer} 0 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \S+( ;)?$")
inside = {}
net = None
for index, line in enumerate(lines):
    header = re.match(r"\s*- (\S+) ", line)
    if header:
        net = header.group(1)
    match = via.match(line)
    if match and x <= int(match.group(3)) <= x + width and y <= int(match.group(4)) <= y + height:
        inside[index] = (net, int(match.group(4)))
if not inside:
    sys.exit(f"cut_straps: no {options.via_layer} via over {options.instance}")
kept = {}
for net, row in inside.values():
    if net not in kept or abs(row - middle) < abs(kept[net] - middle):
        kept[net] = row
cut = {index for index, (net, row) in inside.items() if row != kept[net]}

# Write the copy, moving a net's opening or closing onto its neighbour where those lines go
output = []
for index, line in enumerate(lines):
    if index not in cut:
        output.append(line)
        continue
    match = via.match(line)
    if match.group(5):
        output[-1] += " ;"
    if match.group(2) == "+ ROUTED":
        lines[index + 1] = lines[index + 1].replace("NEW ", "+ ROUTED ", 1)
open(options.out, "w").write("\n".join(output))
print(f"cut_straps: {len(cut)} of {len(inside)} {options.via_layer} vias over {options.instance} cut, the rows at "
      + ", ".join(f"y = {row / 1000:.3f} ({net})" for net, row in sorted(kept.items())) + f" kept, in {options.out}")
