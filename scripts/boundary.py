#!/usr/bin/env python3
# Partition boundary budgets against the top

import argparse
import os
import re
import sys
from pathlib import Path

COLUMNS = ["pin", "direction", "slew_max", "slew_min", "cap_min", "cap_max", "pin_cap_min", "pin_cap_max"]
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
WATCHED = ("set_input_transition", "set_load", "set_driving_cell", "set_drive")
BUDGET_LINE = re.compile(
    r"^(set_input_transition|set_load)(?:\s+-(max|min))?\s+([0-9]+(?:\.[0-9]+)?)\s+"
    r"\[(?:get_ports\s+(?:\{([^{}]*)\}|([^\s{}\[\]]+))|(all_outputs|all_inputs))\]$")
DRIVER_LINE = re.compile(
    r"^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+\S+\s+"
    r"\[(?:get_ports\s+(?:\{([^{}]*)\}|([^\s{}\[\]]+))|(all_inputs))\]$")
CASE_LINE = re.compile(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(?:\{([^{}]*)\}|([^\s{}\[\]]+))\]$")


class InputError(Exception):
    pass


def pattern_ports(text, ports, where):
    """Expand the port patterns of one command against the partition's ports."""
    matched = []
    for pattern in text.split():
        expression = re.compile("^" + "".join(
            ".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")
        names = [name for name in ports if expression.match(name)]
        if not names:
            raise InputError(f"{where}: pattern '{pattern}' names no port of the partition")
        matched += names
    return matched


def read_ports(path):
    """Read the partition's ports and their directions from its view."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    start = re.search(r'^\s*cell\s*\(\s*"?xbar_port"?\s*\)', text, re.M)
    if not start:
        raise InputError(f"{path}: no cell xbar_port")
    ports = {}
    current = None
    for line in text[start.end():].splitlines():
        if re.match(r"^\s*cell\s*\(", line):
            break
        found = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            current = found.group(1)
            continue
        found = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
        if found and current and current not in ports:
            ports[current] = found.group(1)
    if not ports:
        raise InputError(f"{path}: xbar_port has no pins")
    return ports


def read_constraints(path, ports):
    """Read the port budgets and the ports held by case analysis of one mode, the last command of a port ruling."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None

    # Join continued lines
    commands = []
    pending = ""
    for count, line in enumerate(lines, 1):
        if not pending:
            first = count
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        commands.append((first, (pending + line).strip()))
        pending = ""

    budgets = {}
    held = set()
    for count, command in commands:
        where = f"{path}:{count}"
        if command.startswith("#"):
            continue
        case = CASE_LINE.match(command)
        if case:
            held.update(pattern_ports(case.group(2) or case.group(3), ports, where))
            continue
        if not any(re.search(rf"(^|[\s\[{{;]){name}\b", command) for name in WATCHED):
            continue
        driver = DRIVER_LINE.match(command)
        if driver:
            # A driving cell sets no figure of its own: its slew at each pin comes from the partition's session
            cell, braced, bare, collection = driver.groups()
            targets = ([port for port, way in ports.items() if way == "input"] if collection
                       else pattern_ports(braced or bare, ports, where))
            for port in targets:
                budgets[(port, "max")] = f"driver {cell}"
                budgets.setdefault((port, "min"), 0.0)
            continue
        found = BUDGET_LINE.match(command)
        if not found:
            raise InputError(f"{where}: cannot parse '{command}'")
        name, side, value, braced, bare, collection = found.groups()
        direction = "input" if name == "set_input_transition" else "output"
        if name == "set_load" and not collection:
            targets = pattern_ports(braced or bare, ports, where)
            if all(ports[port] == "input" for port in targets):
                # A load on an input adds to what its driving cell drives, and sets no figure of its own
                missing = [port for port in targets if (port, "max") not in budgets
                           or not str(budgets[(port, "max")]).startswith("driver ")]
                if missing:
                    raise InputError(f"{where}: set_load names the input {missing[0]}, which has no driving cell above it")
                continue
        if collection:
            if collection != f"all_{direction}s":
                raise InputError(f"{where}: {name} on {collection} is not a budget form this check reads")
            targets = [port for port, way in ports.items() if way == direction]
        else:
            targets = pattern_ports(braced or bare, ports, where)
        wrong = [port for port in targets if ports[port] != direction]
        if wrong:
            raise InputError(f"{where}: {name} names {wrong[0]}, which is not an {direction}")
        # A load given for both sides is judged as a ceiling only, since the check looks for what the top
        # brings beyond the assumption
        for port in targets:
            budgets[(port, side or "max")] = float(value)
            if not side:
                budgets.setdefault((port, "min"), 0.0)
    return budgets, held


def read_pins(path):
    """Read one session's partition pins."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    header = {}
    rows = {}
    columns_seen = False
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        fields = line.split("\t")
        if line.startswith("# "):
            if len(fields) != 2:
                raise InputError(f"{where}: cannot read the header line '{line}'")
            header[fields[0][2:]] = fields[1]
            continue
        if fields == COLUMNS:
            columns_seen = True
            continue
        if not columns_seen or len(fields) != len(COLUMNS):
            raise InputError(f"{where}: cannot read the line '{line}'")
        pin, direction = fields[0], fields[1]
        if pin in rows:
            raise InputError(f"{where}: {pin} is given twice")
        figures = {"direction": direction}
        for name, text in zip(COLUMNS[2:], fields[2:]):
            if text == "" and "cap" in name:
                figures[name] = None
                continue
            try:
                figures[name] = float(text)
            except ValueError:
                raise InputError(f"{where}: {name} '{text}' is not a number") from None
        rows[pin] = figures
    for key in ("mode", "corner"):
        if key not in header:
            raise InputError(f"{path}: no '# {key}' line")

    # Refuse a session whose inputs were rewritten after it ran
    for key in ("netlist", "spef", "view", "sdc"):
        if key not in header or f"{key}_time" not in header:
            raise InputError(f"{path}: no '# {key}' or '# {key}_time' line")
        try:
            changed = int(os.path.getmtime(header[key])) != int(header[f"{key}_time"])
        except (OSError, ValueError):
            changed = True
        if changed:
            raise InputError(f"{path}: {header[key]} changed after the session read it, rerun the sessions")
    if header["corner"] not in CORNER_CODES:
        raise InputError(f"{path}: unknown corner '{header['corner']}'")
    if not rows:
        raise InputError(f"{path}: no pins")
    return header, rows


def read_assumed(path):
    """Read one partition session's slews at its inputs."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    header = {}
    slews = {}
    for count, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("# ") and len(fields) == 2:
            header[fields[0][2:]] = fields[1]
        elif fields == ["port", "direction", "slew_max", "slew_min"]:
            continue
        elif len(fields) == 4 and fields[1] == "input":
            try:
                slews[fields[0]] = float(fields[2])
            except ValueError:
                raise InputError(f"{path}:{count}: slew '{fields[2]}' is not a number") from None
        else:
            raise InputError(f"{path}:{count}: cannot read the line '{line}'")
    if header.get("level") != "port" or header.get("corner") not in CORNER_CODES or not slews:
        raise InputError(f"{path}: not a partition session's table of input slews")
    return header, slews


def judge_port(port, direction, budget, sessions, copies):
    """Give one port's worst figures over every copy and its margin, with the pin that sets it."""
    unit = "ps" if direction == "input" else "fF"
    worst = {}
    least = None
    margin = None
    for (mode, corner), rows in sessions.items():
        for copy in copies:
            pin = f"{copy}/{port}"
            figures = rows[pin]
            if direction == "input":
                high, low = figures["slew_max"], figures["slew_min"]
            elif figures["cap_max"] is None:
                raise InputError(f"{pin} has no net at the top in the {mode} session at {corner}")
            else:
                # Take the load outside the partition. The view's pin capacitance is the partition's own
                # side of the net, which its sign-off already carries in its parasitics, not under set_load.
                high = figures["cap_max"] - figures["pin_cap_max"]
                low = figures["cap_min"] - figures["pin_cap_min"]
            if corner not in worst or high > worst[corner][0]:
                worst[corner] = (high, pin)
            if least is None or low < least[0]:
                least = (low, pin)
            ceiling = budget["max"][corner] if isinstance(budget["max"], dict) else budget["max"]
            for side, pin_margin in (("max", ceiling - high), ("min", low - budget["min"])):
                if margin is None or pin_margin < margin[0]:
                    margin = (pin_margin, pin, side, CORNER_CODES[corner])
    return {"worst": worst, "least": least, "margin": margin, "unit": unit}


def span(values, digits):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if low == high else f"{low:.{digits}f} to {high:.{digits}f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(
        description="Compare the slews and loads at every partition pin of the routed top with the "
        "transition and load budgets of the partition's constraints")
    parser.add_argument("--constraints", action="append", required=True, metavar="MODE=FILE",
                        help="the partition's constraints of one mode")
    parser.add_argument("--view", required=True, help="the partition's Liberty view, for its port list")
    parser.add_argument("--pins", action="append", required=True, metavar="FILE",
                        help="one session's pin table, as scripts/boundary.tcl writes it")
    parser.add_argument("--assumed", action="append", default=[], metavar="FILE",
                        help="one partition session's slews at its inputs, as scripts/boundary.tcl writes them, "
                        "which stand for the budget of every input that a driving cell drives")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="corners that must be given")
    parser.add_argument("--copies", type=int, default=8, help="number of copies u_port0 and up")
    parser.add_argument("--not-judged", nargs="*", default=[], metavar="PORT",
                        help="ports held by case analysis in every mode, which carry no budget")
    parser.add_argument("--output", required=True, help="RST file of the class tables")
    options = parser.parse_args()

    # Read the port list and the budgets
    ports = read_ports(options.view)
    print(f"boundary: {len(ports)} ports of xbar_port in {options.view}")
    budgets = {}
    held = {}
    for entry in options.constraints:
        mode, _, path = entry.partition("=")
        if not path or mode in held:
            raise InputError(f"--constraints {entry}: give each mode once as MODE=FILE")
        found, held[mode] = read_constraints(path, ports)
        print(f"boundary: budgets for {len({port for port, _ in found})} ports in {path} ({mode}), "
              f"{len(held[mode])} ports held by case analysis")
        for (port, edge), value in found.items():
            current = budgets.setdefault(port, {}).setdefault(edge, {"value": value, "modes": set()})
            if isinstance(value, str) or isinstance(current["value"], str):
                if value != current["value"]:
                    raise InputError(f"{port} has a driving cell in one mode and another budget in the other")
            elif (value < current["value"]) if edge == "max" else (value > current["value"]):
                current["value"] = value
            current["modes"].add(mode)
    modes = sorted(held)

    # Read every session and check that each is whole
    copies = [f"u_port{index}" for index in range(options.copies)]
    sessions = {}
    netlists = set()
    parasitics = set()
    for path in options.pins:
        header, rows = read_pins(path)
        key = (header["mode"], header["corner"])
        if key in sessions:
            raise InputError(f"{path}: a second session of {key[0]} at {key[1]}")
        expected = {f"{copy}/{port}" for copy in copies for port in ports}
        if set(rows) != expected:
            missing = sorted(expected - set(rows))
            extra = sorted(set(rows) - expected)
            raise InputError(f"{path}: {len(missing)} pins missing {missing[:3]}, {len(extra)} not in the view {extra[:3]}")
        for pin, figures in rows.items():
            if figures["direction"] != ports[pin.split("/", 1)[1]]:
                raise InputError(f"{path}: {pin} is an {figures['direction']} at the top and not in the view")
        sessions[key] = rows
        netlists.add((header["netlist"], header["netlist_time"]))
        parasitics.add(header.get("spef", "unknown parasitics"))
        print(f"boundary: {len(rows)} pins of the {key[0]} session at {key[1]} from {path}")
    missing = [f"{mode} at {corner}" for mode in modes for corner in options.corners if (mode, corner) not in sessions]
    if missing:
        raise InputError(f"sessions missing: {', '.join(missing)}")
    if len(netlists) != 1:
        raise InputError(f"the sessions read different top netlists, rerun them: {sorted(netlists)}")
    netlist = next(iter(netlists))[0]

    # Take each driven input's budget at each corner from the partition's own sessions, the worst mode
    assumed = {}
    for path in options.assumed:
        header, slews = read_assumed(path)
        for port, slew in slews.items():
            if port not in ports:
                raise InputError(f"{path}: {port} is no port of the view")
            key = (port, header["corner"])
            assumed[key] = max(assumed.get(key, slew), slew)
        print(f"boundary: {len(slews)} assumed input slews of the {header['mode']} session at {header['corner']} from {path}")
    for port, budget in budgets.items():
        if isinstance(budget.get("max", {}).get("value"), str):
            absent = [corner for corner in options.corners if (port, corner) not in assumed]
            if absent:
                raise InputError(f"{port} has a driving cell but no assumed slew at {absent[0]}")
            budget["driver"] = budget["max"]["value"]
            budget["max"]["value"] = {corner: assumed[(port, corner)] for corner in options.corners}

    # Judge every port from the sessions of the modes that budget it
    results = {}
    unjudged = []
    failures = []
    for port, direction in ports.items():
        if port in options.not_judged:
            free = [mode for mode in modes if port not in held[mode]]
            if free:
                raise InputError(f"{port} is listed as not judged, but the {free[0]} constraints do not hold it")
            unjudged.append(port)
            continue
        budget = budgets.get(port, {})
        absent = [edge for edge in ("max", "min") if edge not in budget]
        if absent:
            kind = "transition" if direction == "input" else "load"
            failures.append(f"{port} has no -{absent[0]} {kind} budget")
            continue
        sources = budget["max"]["modes"] | budget["min"]["modes"] if direction == "input" else set(modes)
        chosen = {key: rows for key, rows in sessions.items() if key[0] in sources and key[1] in options.corners}
        result = judge_port(port, direction, {edge: budget[edge]["value"] for edge in ("max", "min")}, chosen, copies)
        result.update(direction=direction, budget=budget)
        results[port] = result
    for port in options.not_judged:
        if port not in ports:
            raise InputError(f"{port} is listed as not judged, but is no port of the partition")

    # Gather the ports into classes
    classes = {}
    for port, result in results.items():
        classes.setdefault((result["direction"], re.sub(r"\[\d+\]$", "", port)), []).append(port)
    rows = {"input": [], "output": []}
    misses = 0
    for (direction, name), members in sorted(classes.items()):
        digits = 1 if direction == "input" else 2
        figures = [results[port] for port in members]
        margin = min(result["margin"] for result in figures)
        passed = margin[0] >= 0
        misses += not passed
        worst = {corner: max(result["worst"][corner] for result in figures) for corner in options.corners}
        least = min(result["least"] for result in figures)
        unit = figures[0]["unit"]
        rows[direction].append([
            f"``{name}``", str(len(members) * len(copies)),
            span([max(value.values()) if isinstance(value, dict) else value
                  for value in (result["budget"]["max"]["value"] for result in figures)], 0)
            + (f" ({figures[0]['budget']['driver']})" if "driver" in figures[0]["budget"] else ""),
            span([result["budget"]["min"]["value"] for result in figures], 0),
            *[f"{worst[corner][0]:.{digits}f}" for corner in options.corners],
            f"{least[0]:.{digits}f}", f"{margin[0]:+.{digits}f}", "PASS" if passed else "FAIL",
            f"``{margin[1]}`` ({margin[2]}, {margin[3]})"])
        print(f"boundary: {'PASS' if passed else 'FAIL'} {name}: max "
              + ", ".join(f"{worst[corner][0]:.{digits}f} {unit} at {CORNER_CODES[corner]}" for corner in options.corners)
              + f", least {least[0]:.{digits}f} {unit}, budget {rows[direction][-1][2]}/{rows[direction][-1][3]} {unit}, "
              f"margin {margin[0]:+.{digits}f} {unit} at {margin[1]} ({margin[2]}, {margin[3]})")
    for failure in failures:
        print(f"boundary: FAIL {failure}")
    for port in unjudged:
        print(f"boundary: {port} not judged, held by case analysis in {' and '.join(modes)}")

    # Write the class tables
    corner_heads = [f"Max at {CORNER_CODES[corner]}" for corner in options.corners]
    text = ["Partition boundary budgets", "==========================", "",
            f"Slews and net loads at the pins of {', '.join(copies[:1])} to {copies[-1]} in the top netlist "
            f"{netlist}, timed in {' and '.join(modes)} at {' and '.join(CORNER_CODES[c] for c in options.corners)} "
            f"with the parasitics of {' and '.join(sorted(parasitics))}, against the budgets of "
            + " and ".join(entry.partition("=")[2] for entry in options.constraints) + ".",
            "Each port takes the smallest -max and the largest -min budget of these files. The margin is the "
            "least of the budget less the worst maximum and the least minimum less the -min budget, over every "
            "copy and corner, and the last column gives the pin, side and corner that set it.", ""]
    for direction, title, unit in (("input", "Input transitions", "ps"), ("output", "Output loads", "fF")):
        text += [title, "-" * len(title), "",
                 f"Figures in {unit}. " + ("Each class is read in the sessions of the modes that budget it."
                                           if direction == "input" else
                                           "Each load is the total capacitance of the pin's net at the top, "
                                           "the top's own port loads included, less the partition pin's own "
                                           "capacitance, which stands for the partition's side of the net that "
                                           "its own parasitics already carry."), ""]
        text += rst_table(["Class", "Pins", "Budget max", "Budget min", *corner_heads, "Least min", "Margin",
                           "Status", "Worst pin"], rows[direction]) + [""]
    if unjudged or failures:
        text += ["Ports not judged", "----------------", ""]
        text += rst_table(["Port", "Reason"],
                          [[f"``{port}``", f"held by case analysis in {' and '.join(modes)}, no budget"] for port in unjudged]
                          + [[f"``{failure.split()[0]}``", "FAIL, " + failure.split(" ", 1)[1]] for failure in failures])
        text += [""]
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text("\n".join(text))
    print(f"boundary: tables in {options.output}")

    failed = misses + len(failures)
    total = len(classes) + len(failures)
    print(f"boundary: {'FAIL' if failed else 'PASS'}, {failed} of {total} classes miss their budgets, "
          f"{len(unjudged)} ports not judged")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"boundary: FAIL {error}")
        sys.exit(1)
