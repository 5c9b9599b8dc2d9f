#!/usr/bin/env python3
# Static IR drop at the top's own cells and macros

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(
    description="Worst static drop at the top's cells and macros from sign-off's voltage files, "
    "with the partitions' single load nodes reported apart")
parser.add_argument("--run", required=True, help="sign-off run folder that holds ir/VDD.voltage.csv and ir/VSS.voltage.csv")
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent of the supply")
parser.add_argument("--block", default=r"u_port\d+", help="instance names of the hardened blocks")
options = parser.parse_args()

block = re.compile(rf"^(?:{options.block})$")
failed = 0
for net in ("VDD", "VSS"):
    path = f"{options.run}/ir/{net}.voltage.csv"
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        sys.exit(f"ir_standin: FAIL cannot read {path}: {error}")
    if not rows or set(rows[0]) < {"Instance", "Layer", "X location", "Y location", "Voltage"}:
        sys.exit(f"ir_standin: FAIL {path} has no voltage rows")

    # Split the partitions' load nodes from the top's own cells and macros
    top = []
    blocks = []
    for row in rows:
        try:
            voltage = float(row["Voltage"])
        except ValueError:
            sys.exit(f"ir_standin: FAIL unreadable voltage in {path}: {row}")
        drop = options.supply - voltage if net == "VDD" else voltage
        entry = (100.0 * drop / options.supply, row["Instance"], row["X location"], row["Y location"])
        (blocks if block.match(row["Instance"]) else top).append(entry)
    if not top:
        sys.exit(f"ir_standin: FAIL {path} holds no cell of the top")

    worst = max(top)
    passed = worst[0] <= options.limit
    failed += not passed
    print(f"ir_standin: {'PASS' if passed else 'FAIL'} drop/{net} {worst[0]:.2f}% at {worst[1]} "
          f"({worst[2]}, {worst[3]}) over {len(top)} cells and macros of the top, limit {options.limit:g}%")
    for drop, name, x, y in sorted(blocks, reverse=True)[:3]:
        print(f"ir_standin: {net} load node of {name} at ({x}, {y}): {drop:.2f}%, not judged")

print(f"ir_standin: {'FAIL' if failed else 'PASS'}, {failed} nets over the limit")
sys.exit(1 if failed else 0)
