#!/usr/bin/env python3
# Hold cells of the top by class of path

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

KINDS = ["partition pin", "macro pin", "top port", "top registers"]
MODES = ["func", "shift"]
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHAIN_COLUMNS = ["chain", "kind", "class", "cells", "serves"]
SLACK_COLUMNS = ["chain", "checks", "slack_ps", "delay_ps", "startpoint", "endpoint"]

LIBERTY_ITEM = re.compile(
    r'^[ \t]*(cell|pin|bus|ff|latch|memory|statetable|type)[ \t]*\([ \t]*"?([^")]*?)"?[ \t]*\)'
    r'|^[ \t]*(direction|function|bit_from|bit_to|bus_type)[ \t]*:[ \t]*"?([^";]*?)"?[ \t]*;', re.M)
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as file:
                return file.read()
        return Path(path).read_text()
    except (OSError, EOFError) as error:
        raise InputError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}") from None


def read_liberty(path, cells, partition):
    """Add the cells of one Liberty file: pin directions, output functions, and whether a cell stores state."""
    text = read_text(path)
    types = {}
    cell = pin = bus = kind = None
    found = 0
    for match in LIBERTY_ITEM.finditer(text):
        group, name, attribute, value = match.groups()
        if group == "cell":
            if name in cells and cells[name]["source"] != path:
                raise InputError(f"{path}: cell {name} is also in {cells[name]['source']}")
            cell = cells[name] = {"name": name, "pins": {}, "functions": {}, "state": False, "memory": False,
                                  "partition": partition, "source": path, "buses": {}}
            pin = bus = kind = None
            found += 1
        elif group == "type":
            kind = types.setdefault(name, {})
        elif group in ("ff", "latch", "statetable") and cell:
            cell["state"] = True
        elif group == "memory" and cell:
            cell["memory"] = True
        elif group == "bus" and cell:
            bus = name
            cell["buses"][bus] = {"direction": None, "type": None, "bits": set()}
            pin = None
        elif group == "pin" and cell:
            bit = BIT.match(name)
            if bus and bit and bit.group(1) == bus:
                cell["buses"][bus]["bits"].add(int(bit.group(2)))
                pin = None
            else:
                bus = None
                pin = name
                cell["pins"][pin] = None
        elif attribute in ("bit_from", "bit_to") and kind is not None and not pin and not bus:
            kind[attribute] = int(value)
        elif attribute == "bus_type" and bus:
            cell["buses"][bus]["type"] = value
        elif attribute == "direction" and cell:
            if pin:
                cell["pins"][pin] = value
            elif bus:
                cell["buses"][bus]["direction"] = value
        elif attribute == "function" and pin:
            cell["functions"][pin] = value.strip()
    if not found:
        raise InputError(f"{path}: no cell found")

    # Expand each bus into its bits, from its pin groups or else from its type
    for cell in cells.values():
        if cell["source"] != path:
            continue
        for name, bus in cell.pop("buses").items():
            bits = bus["bits"]
            if not bits:
                kind = types.get(bus["type"], {})
                if "bit_from" not in kind or "bit_to" not in kind:
                    raise InputError(f"{path}: cannot find the width of bus {name} of {cell['name']}")
                low, high = sorted((kind["bit_from"], kind["bit_to"]))
                bits = range(low, high + 1)
            for index in bits:
                cell["pins"][f"{name}[{index}]"] = bus["direction"]
            cell.setdefault("bus_bits", {})[name] = sorted(bits, reverse=True)
        cell.setdefault("bus_bits", {})
        cell["pins"] = {pin: direction for pin, direction in cell["pins"].items() if direction != "internal"}
        unknown = [pin for pin, direction in cell["pins"].items() if direction not in ("input", "output", "inout")]
        if unknown:
            raise InputError(f"{path}: pin {unknown[0]} of {cell['name']} has no direction")
    return found


def is_buffer(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    return (not cell["partition"] and not cell["state"] and len(inputs) == 1 and len(outputs) == 1
            and cell["functions"].get(outputs[0], "").strip("() ") == inputs[0])


def split_names(text):
    """Split a Verilog expression list at commas, keeping escaped names whole."""
    names = []
    for item in re.findall(r"\\\S+|[^,\s{}]+", text):
        names.append(item[1:] if item.startswith("\\") else item)
    return names


def read_netlist(path, top, cells):
    """Read the top module of a written netlist into instances, port directions and nets."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    body = next((module for name, module in modules if name.lstrip("\\") == top), None)
    if body is None:
        raise InputError(f"{path}: no module {top}")
    ports = {}
    ranges = {}
    instances = {}
    statements = body.split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in split_names(names):
                if high is not None:
                    ranges[name] = range(int(high), int(low) - 1, -1) if int(high) >= int(low) \
                        else range(int(high), int(low) + 1)
                if direction != "wire":
                    bits = [f"{name}[{index}]" for index in ranges[name]] if high is not None else [name]
                    for bit in bits:
                        ports[bit] = direction
            continue
        instance = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance or instance.group(1) == "assign":
            raise InputError(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, connections = instance.groups()
        master = master.lstrip("\\")
        name = name.lstrip("\\")
        if master not in cells:
            raise InputError(f"{path}: instance {name} is of the unknown cell {master}")
        cell = cells[master]
        pins = {}
        for pin, expression in re.findall(r"\.(\\\S+|\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", connections):
            pin = pin.lstrip("\\")
            nets = []
            for item in split_names(expression):
                if item in ranges:
                    nets += [f"{item}[{index}]" for index in ranges[item]]
                else:
                    nets.append(item)
            if not nets:
                continue
            if pin in cell["bus_bits"]:
                bits = cell["bus_bits"][pin]
                if len(nets) != len(bits):
                    raise InputError(f"{path}: {name}/{pin} takes {len(nets)} nets for {len(bits)} bits")
                for index, net in zip(bits, nets):
                    pins[f"{pin}[{index}]"] = net
            elif pin in cell["pins"] and len(nets) == 1:
                pins[pin] = nets[0]
            else:
                raise InputError(f"{path}: {name} ({master}) has no pin {pin} of width {len(nets)}")
        instances[name] = {"cell": cell, "pins": pins}
    if not instances:
        raise InputError(f"{path}: module {top} holds no instance")

    # Gather each net's driver and loads
    drivers = {}
    loads = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(port, []).append(("port", port))
        else:
            loads.setdefault(port, []).append(("port", port))
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            direction = instance["cell"]["pins"][pin]
            if direction == "output":
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    doubled = [net for net, found in drivers.items() if len(found) > 1]
    if doubled:
        raise InputError(f"{path}: net {doubled[0]} has {len(drivers[doubled[0]])} drivers")
    return instances, ports, drivers, loads


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def trace(options):
    for path in [options.netlist, *options.liberty, *options.view]:
        if not Path(path).is_file():
            raise InputError(f"cannot read {path}: no such file")
    cells = {}
    for path in options.liberty:
        count = read_liberty(path, cells, False)
        print(f"hold_cells: {count} cells in {path}")
    for path in options.view:
        count = read_liberty(path, cells, True)
        print(f"hold_cells: {count} partition view cells in {path}")
    instances, ports, drivers, loads = read_netlist(options.netlist, options.top, cells)
    print(f"hold_cells: {len(instances)} instances and {len(ports)} port bits in {options.netlist}")

    # Take the hold cells by name, and check that each is a buffer
    pattern = re.compile(options.pattern)
    holds = {name for name in instances if pattern.fullmatch(name)}
    if not holds:
        raise InputError(f"{options.netlist}: no instance is named as a hold cell ({options.pattern})")
    for name in sorted(holds):
        if not is_buffer(instances[name]["cell"]):
            raise InputError(f"{name} is named as a hold cell, but {instances[name]['cell']['name']} is no buffer")

    def output_net(name):
        cell = instances[name]["cell"]
        pin = next(pin for pin, direction in cell["pins"].items() if direction == "output")
        return instances[name]["pins"].get(pin)

    def input_net(name):
        cell = instances[name]["cell"]
        pin = next(pin for pin, direction in cell["pins"].items() if direction == "input")
        return instances[name]["pins"].get(pin)

    # Join hold cells that drive one another into chains
    owner = {name: name for name in holds}

    def root(name):
        while owner[name] != name:
            owner[name] = owner[owner[name]]
            name = owner[name]
        return name

    for name in holds:
        for load, _ in loads.get(output_net(name), []):
            if load in holds:
                owner[root(load)] = root(name)
    chains = {}
    for name in holds:
        chains.setdefault(root(name), []).append(name)

    # Follow each chain's nets through buffers, downstream to the pins it serves and upstream to its source
    def terminal(name, pin):
        if name == "port":
            return ("top port", pin, pin)
        cell = instances[name]["cell"]
        if cell["partition"]:
            return ("partition pin", pin, f"{name}/{pin}")
        if cell["memory"]:
            return ("macro pin", pin, f"{name}/{pin}")
        return ("top registers", "flop to flop", f"{name}/{pin}")

    def downstream(members):
        found = []
        nets = [output_net(name) for name in members]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if name in members:
                    continue
                if name != "port" and is_buffer(instances[name]["cell"]):
                    nets.append(output_net(name))
                else:
                    found.append(terminal(name, pin))
        return found

    # Upstream, a chain whose source is no pin or port goes on through the top's logic to the registers
    def upstream(members):
        found = []
        nets = [input_net(name) for name in members]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            source = drivers.get(net, [])
            if not source:
                raise InputError(f"the net {net} ahead of the hold cells {' '.join(sorted(members))} has no driver")
            driver, pin = source[0]
            if driver in members:
                continue
            cell = instances[driver]["cell"] if driver != "port" else None
            if cell and not cell["partition"] and not cell["memory"] and not cell["state"]:
                nets += [net for pin, net in instances[driver]["pins"].items() if cell["pins"][pin] == "input"]
            else:
                found.append(terminal(driver, pin))
        return found

    rows = []
    for members in chains.values():
        members = sorted(members, key=lambda name: [int(part) if part.isdigit() else part
                                                    for part in re.split(r"(\d+)", name)])
        below = downstream(set(members))
        above = upstream(set(members))
        if not below:
            raise InputError(f"the hold cells {' '.join(members)} reach no load")
        chosen = None
        for side in (below, above):
            for kind in KINDS[:3]:
                picked = [item for item in side if item[0] == kind]
                if picked:
                    chosen = picked
                    break
            if chosen:
                break
        if not chosen:
            chosen = [("top registers", "flop to flop", item[2]) for item in below]
        kind = chosen[0][0]
        name = ", ".join(sorted({base_name(item[1]) for item in chosen}))
        rows.append([kind, name, " ".join(members), " ".join(sorted({item[2] for item in below}))])
    rows.sort(key=lambda row: (KINDS.index(row[0]), row[1], row[2]))

    with open(options.output, "w") as file:
        file.write(f"# netlist\t{options.netlist}\n# pattern\t{options.pattern}\n# hold_cells\t{len(holds)}\n")
        file.write("\t".join(CHAIN_COLUMNS) + "\n")
        for index, row in enumerate(rows, 1):
            file.write("\t".join([str(index)] + row) + "\n")
    classes = {}
    for kind, name, members, _ in rows:
        classes.setdefault((kind, name), []).append(len(members.split()))
    for (kind, name), sizes in classes.items():
        print(f"hold_cells: {kind} {name}: {sum(sizes)} hold cells in {len(sizes)} chains")
    print(f"hold_cells: {len(holds)} hold cells in {len(rows)} chains, written to {options.output}")


def read_table(path, columns):
    """Read a TSV of '# name<TAB>value' header lines, a column line and rows."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    header = {}
    rows = []
    columns_seen = False
    for count, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("# ") and len(fields) == 2:
            header[fields[0][2:]] = fields[1]
        elif fields == columns and not columns_seen:
            columns_seen = True
        elif columns_seen and len(fields) == len(columns):
            rows.append(dict(zip(columns, fields)))
        else:
            raise InputError(f"{path}:{count}: cannot read the line '{line}'")
    if not columns_seen:
        raise InputError(f"{path}: no column line")
    return header, rows


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return result.stdout.strip()


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def table(options):
    chain_header, chains = read_table(options.chains, CHAIN_COLUMNS)
    for name in ("netlist", "pattern", "hold_cells"):
        if name not in chain_header:
            raise InputError(f"{options.chains}: no '{name}' header line")
    if sum(len(chain["cells"].split()) for chain in chains) != int(chain_header["hold_cells"]):
        raise InputError(f"{options.chains}: the chains do not hold the {chain_header['hold_cells']} hold cells")
    for chain in chains:
        if chain["kind"] not in KINDS:
            raise InputError(f"{options.chains}: chain {chain['chain']} is of the unknown kind '{chain['kind']}'")
    print(f"hold_cells: {len(chains)} chains of {chain_header['hold_cells']} hold cells from {options.chains}")

    # Read each mode's session, which must have timed every chain of this netlist
    sessions = {}
    for entry in options.slacks:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not path or mode in sessions:
            raise InputError(f"--slacks {entry}: give each of {' and '.join(MODES)} once as MODE=FILE")
        header, rows = read_table(path, SLACK_COLUMNS)
        for name in ("mode", "corner", "netlist", "spef", "flat_script", "worst_hold_ps"):
            if name not in header:
                raise InputError(f"{path}: no '{name}' header line")
        if header["mode"] != mode or header["corner"] != options.corner:
            raise InputError(f"{path}: a session of {header['mode']} at {header['corner']}, "
                             f"not {mode} at {options.corner}")
        if header["netlist"] != chain_header["netlist"]:
            raise InputError(f"{path}: timed {header['netlist']}, but the chains are of {chain_header['netlist']}")
        figures = {}
        for row in rows:
            if row["chain"] in figures:
                raise InputError(f"{path}: chain {row['chain']} timed twice")
            if row["checks"] != "0":
                try:
                    row["slack"], row["delay"] = float(row["slack_ps"]), float(row["delay_ps"])
                except ValueError:
                    raise InputError(f"{path}: chain {row['chain']} has no figures") from None
                if row["delay"] <= 0:
                    raise InputError(f"{path}: chain {row['chain']} adds {row['delay']} ps on its worst path")
            figures[row["chain"]] = row
        missing = [chain["chain"] for chain in chains if chain["chain"] not in figures]
        extra = sorted(set(figures) - {chain["chain"] for chain in chains})
        if missing or extra:
            raise InputError(f"{path}: chains {missing[:3]} not timed, chains {extra[:3]} not traced")
        sessions[mode] = (path, header, figures)
        print(f"hold_cells: {len(rows)} chains timed in {mode} at {options.corner} from {path}, "
              f"worst hold of the plane {header['worst_hold_ps']} ps")
    absent = [mode for mode in MODES if mode not in sessions]
    if absent:
        raise InputError(f"sessions missing: {', '.join(absent)}")

    # Judge each chain by the mode that leaves it the least slack without its cells
    classes = {}
    untimed = []
    for chain in chains:
        size = len(chain["cells"].split())
        entry = classes.setdefault((chain["kind"], chain["class"]), {
            "cells": 0, "chains": 0, "asked": 0, "worst": {}, "least": None})
        entry["cells"] += size
        entry["chains"] += 1
        timed = [(mode, sessions[mode][2][chain["chain"]]) for mode in MODES
                 if sessions[mode][2][chain["chain"]]["checks"] != "0"]
        if not timed:
            untimed.append(chain)
            continue
        for mode, row in timed:
            worst = entry["worst"].get(mode)
            if worst is None or row["slack"] < worst["slack"]:
                entry["worst"][mode] = row
        mode, row = min(timed, key=lambda item: item[1]["slack"] - item[1]["delay"])
        without = row["slack"] - row["delay"]
        if entry["least"] is None or without < entry["least"][0]:
            entry["least"] = (without, mode, row)
        if without <= options.margin:
            entry["asked"] += size

    rows = []
    totals = [0, 0, 0]
    for (kind, name), entry in sorted(classes.items(), key=lambda item: (KINDS.index(item[0][0]), item[0][1])):
        figures = []
        for mode in MODES:
            row = entry["worst"].get(mode)
            figures.append(f"{row['slack']:+.1f} ({row['delay']:.1f})" if row else "no check")
        if entry["least"]:
            without, mode, row = entry["least"]
            least = f"{without:+.1f} ({mode})"
            path = f"``{row['startpoint']}`` to ``{row['endpoint']}``"
        else:
            least, path = "no check", "-"
        verdict = "yes" if entry["asked"] == entry["cells"] else "no" if entry["asked"] == 0 else \
            f"{entry['asked']} of {entry['cells']}"
        rows.append([f"``{name}``" if kind != "top registers" else name, kind, str(entry["cells"]),
                     str(entry["chains"]), *figures, least, verdict, path])
        totals[0] += entry["cells"]
        totals[1] += entry["chains"]
        totals[2] += entry["asked"]
        print(f"hold_cells: {kind} {name}: {entry['cells']} cells in {entry['chains']} chains, "
              f"func {figures[0]}, shift {figures[1]}, least without them {least}, asked for: {verdict}")
    rows.append(["All", "", str(totals[0]), str(totals[1]), "", "", "", f"{totals[2]} of {totals[0]}", ""])

    inputs = [f"   chains: {options.chains}, traced in {chain_header['netlist']}"]
    for mode in MODES:
        path, header, _ = sessions[mode]
        inputs.append(f"   {mode} {CORNER_CODES[options.corner]}: {path}, from {header['netlist']}, {header['spef']}, "
                      f"loaded by {header['flat_script']}")
    code = CORNER_CODES[options.corner]
    lines = [
        f".. Generated by scripts/hold_cells.py (make hold-cells) at commit {commit()} from build {options.build}. "
        "Do not edit by hand.",
        "   Inputs:",
        *inputs,
        "",
        "Hold cells of the top",
        "=====================",
        "",
        f"The top's routed netlist holds {chain_header['hold_cells']} cells that its hold repair inserted, "
        f"taken by name: the router names each buffer of its hold repair ``hold`` and a number (pattern "
        f"``{chain_header['pattern']}``), and every such cell must be a buffer. Cells that "
        "drive one another form a chain. A chain's class is the partition pin, macro pin or top port that "
        "the chain's nets reach downstream through buffers, the name taken without its bit index. A chain "
        "that reaches only the top's own registers is classed by its source upstream, through buffers and "
        "the top's logic, and a chain whose sources are all registers of the top is flop to flop.",
        "",
        f"Flat timing read both routed netlists, with the partition's parasitics on each copy, in each "
        f"mode at {code}, as ``make flat-timing`` does. For each chain it took the worst hold path through the "
        "chain's cells and the delay that the chain's own cells add on that path, from each cell's input to "
        "its output. The slack less that delay estimates the slack the path would have without the chain. "
        f"Flat timing asks for a chain where this is {options.margin:g} ps or less in either mode, and does "
        "not ask for it where it stays above in both.",
        "",
        f"The table gives, per class, the worst hold slack at {code} in each mode with the delay of the "
        "class's hold cells on that path in parentheses, the least slack left without them with its mode, "
        "the hold cells that flat timing asks for, and the path that sets the least slack. Figures are in ps. "
        "The worst hold of the whole plane was "
        + " and ".join(f"{sessions[mode][1]['worst_hold_ps']} ps in {mode}" for mode in MODES) + ".",
        "",
        *rst_table(["Class", "Kind", "Cells", "Chains", f"Func hold at {code}", f"Shift hold at {code}",
                    "Least without", "Asked for", "Path of the least"], rows),
        "",
    ]
    if untimed:
        lines += ["Flat timing found no hold check through these chains in either mode:", ""]
        lines += [f"- chain {chain['chain']} ({chain['class']}): {chain['cells']}" for chain in untimed]
        lines.append("")
    lines += ["The estimate leaves out the change in load and wire delay that taking a chain out would make. "
              f"Only {code} was timed, while the router's hold repair may also have seen the other corners.", ""]
    Path(options.output).write_text("\n".join(lines))
    print(f"hold_cells: {totals[2]} of {totals[0]} hold cells asked for by flat timing, table in {options.output}")


def main():
    parser = argparse.ArgumentParser(description="Count the top's hold cells by class of path")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="find the hold cells and the pins that each chain of them serves")
    tracing.add_argument("--netlist", required=True, help="the top's routed netlist")
    tracing.add_argument("--top", default="fragaria_xbar")
    tracing.add_argument("--liberty", action="append", required=True, metavar="FILE",
                         help="a Liberty file of the cells and macros")
    tracing.add_argument("--view", action="append", default=[], metavar="FILE",
                         help="a partition's Liberty view")
    tracing.add_argument("--pattern", default=r"hold\d+", help="names that the router gives its hold cells")
    tracing.add_argument("--output", required=True, help="TSV of the chains")
    judging = commands.add_parser("table", help="write the table of classes from the flat sessions")
    judging.add_argument("--chains", required=True, help="TSV of the chains, as the trace wrote it")
    judging.add_argument("--slacks", action="append", required=True, metavar="MODE=FILE",
                         help="one mode's slacks, as scripts/hold_cells.tcl writes them")
    judging.add_argument("--corner", default="fast", choices=sorted(CORNER_CODES))
    judging.add_argument("--margin", type=float, default=0.0,
                         help="slack in ps at or below which a chain counts as asked for")
    judging.add_argument("--build", required=True, help="the build folder that the inputs come from")
    judging.add_argument("--output", required=True, help="RST file of the table")
    options = parser.parse_args()
    try:
        if options.command == "trace":
            trace(options)
        else:
            table(options)
    except InputError as error:
        print(f"hold_cells: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
