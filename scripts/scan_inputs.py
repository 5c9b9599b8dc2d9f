#!/usr/bin/env python3
# Scan input table, flat against views

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(
    description="Worst shift hold and setup at each partition's scan inputs, flat and through the views")
parser.add_argument("--corner", action="append", required=True, metavar="NAME=FLAT_TSV,VIEW_TSV",
                    help="a corner with the flat and the view session's scan_inputs.tsv")
parser.add_argument("--output", required=True, help="RST table to write")
options = parser.parse_args()


def fail(message):
    sys.exit(f"scan_inputs: FAIL {message}")


def read(path):
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no scan input")
    figures = {}
    for row in rows:
        try:
            figures[row["pin"]] = (float(row["hold_ps"]), float(row["setup_ps"]))
        except (KeyError, TypeError, ValueError):
            fail(f"unreadable row in {path}: {row}")
    return figures


# Take each partition's worst scan input at each corner
lines = []
for corner_option in options.corner:
    match = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", corner_option)
    if not match:
        fail(f"cannot read --corner {corner_option}")
    corner, flat_path, view_path = match.groups()
    flat = read(flat_path)
    view = read(view_path)
    if set(flat) != set(view):
        fail(f"the sessions at {corner} list other scan inputs: {sorted(set(flat) ^ set(view))[:4]}")
    partitions = sorted({pin.split("/")[0] for pin in flat})
    print(f"scan_inputs: {len(flat)} scan inputs of {len(partitions)} partitions at {corner}")
    for partition in partitions:
        pins = [pin for pin in flat if pin.startswith(partition + "/")]
        worst = min(pins, key=lambda pin: flat[pin][0])
        lines.append((corner, worst, flat[worst][0], view[worst][0], view[worst][0] - flat[worst][0],
                      min(flat[pin][1] for pin in pins)))
        print(f"scan_inputs: {corner} {worst} hold flat {flat[worst][0]:.1f} ps, view {view[worst][0]:.1f} ps")

# Write the table
header = ("Corner", "Worst scan input", "Hold, flat (ps)", "Hold, view (ps)", "View - flat (ps)", "Worst setup, flat (ps)")
rows = [(corner, f"``{pin}``", f"{flat:.1f}", f"{view:.1f}", f"{difference:+.1f}", f"{setup:.1f}")
        for corner, pin, flat, view, difference, setup in lines]
widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
rule = "  ".join("=" * width for width in widths)
table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
table.append(rule)
with open(options.output, "w") as file:
    file.write("\n".join(table) + "\n")
worst = min(lines, key=lambda line: line[2])
print(f"scan_inputs: worst flat hold {worst[2]:.1f} ps at {worst[1]} ({worst[0]}); table in {options.output}")
