#!/usr/bin/env python3
# Derated check arcs for a timing view

import argparse
import re
import sys

CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
          "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}

parser = argparse.ArgumentParser(
    description="Replace the setup, hold, recovery and removal arcs of a timing view by those of a view "
    "written with the block's derates in place, so that each check carries the derated clock and data "
    "paths inside the block")
parser.add_argument("--plain", required=True, help="view written without derates")
parser.add_argument("--derated", required=True, help="view written with the derates in place")
parser.add_argument("--output", required=True, help="merged view")
parser.add_argument("--limits", help="table of input ports and the largest transition that each may take")
parser.add_argument("--loads", help="table of output ports and the largest load that each may drive")
options = parser.parse_args()


def fail(message):
    sys.exit(f"view_checks: FAIL {message}")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


# List every timing group with its pin, related pin and type
def timing_groups(text, path):
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)', text)]
    groups = []
    pin_index = -1
    for match in re.finditer(r"\btiming\(\) \{", text):
        while pin_index + 1 < len(pins) and pins[pin_index + 1][0] < match.start():
            pin_index += 1
        if pin_index < 0:
            fail(f"{path} has a timing group outside any pin")
        end = block_end(text, match.start())
        body = text[match.start():end]
        kind = re.search(r"timing_type : (\w+);", body)
        related = re.search(r'related_pin : "([^"]+)";', body)
        sense = re.search(r"timing_sense : (\w+);", body)
        key = (pins[pin_index][1], related.group(1) if related else "", kind.group(1) if kind else "combinational",
               sense.group(1) if sense else "")
        groups.append((key, match.start(), end))
    return groups


# Map each table template to its definition
def templates(text):
    found = {}
    for match in re.finditer(r"\blu_table_template\((\w+)\) \{", text):
        found[match.group(1)] = re.sub(r"\s+", " ", text[match.start():block_end(text, match.start())])
    return found


plain = read(options.plain)
derated = read(options.derated)
plain_groups = timing_groups(plain, options.plain)
derated_groups = timing_groups(derated, options.derated)
print(f"view_checks: {len(plain_groups)} timing groups in {options.plain}")
if [group[0] for group in plain_groups] != [group[0] for group in derated_groups]:
    fail(f"{options.plain} and {options.derated} hold different timing groups")

# Check that the derated arcs' templates mean the same in the plain view
plain_templates = templates(plain)
derated_templates = templates(derated)

# Splice the derated check arcs into the plain view
pieces = []
position = 0
replaced = 0
shifts = []
for (key, start, end), (_, derated_start, derated_end) in zip(plain_groups, derated_groups):
    if key[2] not in CHECKS:
        continue
    body = derated[derated_start:derated_end]
    for name in re.findall(r"_constraint\((\w+)\)", body):
        if name != "scalar" and plain_templates.get(name) != derated_templates.get(name):
            fail(f"template {name} differs between the views")
    old = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", " ".join(re.findall(r'values\(([^)]*)\)', plain[start:end])))]
    new = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", " ".join(re.findall(r'values\(([^)]*)\)', body)))]
    if len(old) != len(new) or not old:
        fail(f"the {key[2]} arc of {key[0]} on {key[1]} has tables of other sizes in the two views")
    shifts.append(max(b - a for a, b in zip(old, new)))
    pieces.append(plain[position:start])
    pieces.append(body)
    position = end
    replaced += 1
pieces.append(plain[position:])
if not replaced:
    fail(f"{options.plain} holds no check arc")

merged = "".join(pieces)


# Give each input pin its budget as its transition limit, or each output pin its budget as its load limit
def set_limits(text, path, direction="input", attribute="max_transition", what="transition"):
    limits = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            limits[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not limits:
        fail(f"{path} holds no limit")
    pieces = []
    position = 0
    done = set()
    for match in re.finditer(r'\bpin\("([^"]+)"\) \{', text):
        name = match.group(1)
        end = block_end(text, match.start())
        nested = re.search(r"\b\w+\([^)]*\) \{", text[match.end():end])
        head_end = match.end() + nested.start() if nested else end
        head = text[match.start():head_end]
        if f"direction : {direction};" not in head or name not in limits:
            continue
        line = f"{attribute} : {limits[name]:.2f};"
        if f"{attribute} :" in head:
            head = re.sub(rf"{attribute} : [^;]*;", line, head)
        else:
            head = re.sub(rf"(\n(\s*)direction : {direction};)", rf"\1\n\2{line}", head)
        pieces += [text[position:match.start()], head]
        position = head_end
        done.add(name)
    pieces.append(text[position:])
    missing = sorted(set(limits) - done)
    if missing:
        fail(f"{len(missing)} ports of {path} are no {direction} pin of the view, {missing[0]} the first")
    print(f"view_checks: {len(done)} {direction} pins limited to their budget {what}s, "
          f"{min(limits.values()):.1f} to {max(limits.values()):.1f} (library unit)")
    return "".join(pieces)


if options.limits:
    merged = set_limits(merged, options.limits)
if options.loads:
    merged = set_limits(merged, options.loads, "output", "max_capacitance", "load")

with open(options.output, "w") as file:
    file.write(merged)
print(f"view_checks: {replaced} check arcs taken from {options.derated}, "
      f"largest change {max(shifts):.2f}, smallest {min(shifts):.2f} (library time unit)")
print(f"view_checks: wrote {options.output}")
