#!/usr/bin/env python3
# Partition views against flat timing

import argparse
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ["class", "pin", "measure", "value", "crpr", "data_from", "data_edge", "data_top", "clock_from", "clock_edge",
           "clock_top", "data_inside", "clock_inside", "check", "slew", "load", "startpoint", "endpoint"]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLASSES = {
    "core": "core_clk to the crosspoint buses, notices and lock ports, and the inputs on core_clk",
    "lane": "core_clk_tx to the transmit lanes and forwarded clocks, at the top's ports",
    "scan": "scan inputs and outputs in shift, on test_clk",
    "ring": "ring and fabric-manager ports",
}
MEASURES = {
    "arrival_max": "late arrival",
    "arrival_min": "early arrival",
    "setup_slack": "setup slack",
    "hold_slack": "hold slack",
    "clock_arrival_max": "late clock arrival",
    "clock_arrival_min": "early clock arrival",
    "clock_driver_max": "late clock at driver",
    "clock_driver_min": "early clock at driver",
}
SLACKS = ("setup_slack", "hold_slack")
LISTED_COLUMNS = ["class", "pin", "check", "corner", "condition", "allowed", "direction", "cause"]
CHECKS = {"setup": ("setup_slack",), "hold": ("hold_slack",), "arrival": ("arrival_max", "arrival_min")}

# The constraints' on-chip variation, set_timing_derate -early and -late
EARLY = 0.95
LATE = 1.05


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def read_figures(path):
    """Read one session's figures, as scripts/view_check.tcl writes them."""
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
        row = dict(zip(COLUMNS, fields))
        if row["class"] not in CLASSES:
            raise InputError(f"{where}: unknown class '{row['class']}'")
        if row["measure"] not in MEASURES:
            raise InputError(f"{where}: unknown measure '{row['measure']}'")
        for name in ("data_from", "data_edge", "clock_from", "clock_edge", "startpoint", "endpoint"):
            if row[name] in ("-", ""):
                row[name] = None
        for name in ("value", "crpr", "data_top", "clock_top", "data_inside", "clock_inside", "check", "slew", "load"):
            if name == "value" and row[name] == "none":
                continue
            row[name] = None if row[name] == "-" else number(row[name], where)
        if row["value"] is None:
            raise InputError(f"{where}: no value")
        key = (row["class"], row["pin"], row["measure"])
        if key in rows:
            raise InputError(f"{where}: {row['pin']} {row['measure']} is given twice")
        rows[key] = row
    for name in ("kind", "mode", "corner"):
        if name not in header:
            raise InputError(f"{path}: no '# {name}' line")
    if header["kind"] not in ("view", "flat"):
        raise InputError(f"{path}: unknown session kind '{header['kind']}'")
    if header["corner"] not in CORNER_NAMES:
        raise InputError(f"{path}: unknown corner '{header['corner']}'")
    if not rows:
        raise InputError(f"{path}: no figures")
    return header, rows


def derate_of(measure, flat):
    """Estimate the 5% that a view's check arc lacks when written without the partition's derates."""
    data = flat["data_inside"] or 0.0
    clock = flat["clock_inside"] or 0.0
    if measure == "setup_slack":
        return data * (LATE - 1) / LATE + clock * (1 - EARLY) / EARLY, data + clock
    return data * (1 - EARLY) / EARLY + clock * (LATE - 1) / LATE, data + clock


def parts_of(measure, view, flat):
    """Split the expected difference of view less flat into CRPR, top arrival and derate parts."""
    parts = {"crpr": 0.0, "arrival": 0.0, "derate": 0.0, "inside": 0.0}
    if measure not in SLACKS:
        return parts
    parts["crpr"] = (view["crpr"] or 0.0) - (flat["crpr"] or 0.0)

    # Count the arrivals at a pin before the partition only where both sessions pass it on the same edge
    sign = -1.0 if measure == "setup_slack" else 1.0
    for side, weight in (("data", sign), ("clock", -sign)):
        if view[f"{side}_from"] and (view[f"{side}_from"], view[f"{side}_edge"]) == \
                (flat[f"{side}_from"], flat[f"{side}_edge"]):
            parts["arrival"] += weight * (view[f"{side}_top"] - flat[f"{side}_top"])
    if flat["data_inside"] is not None or flat["clock_inside"] is not None:
        parts["derate"], parts["inside"] = derate_of(measure, flat)
    return parts


def compare(view_rows, flat_rows, mode, corner):
    """Pair the figures of the two sessions of one mode and corner."""
    only_view = sorted(set(view_rows) - set(flat_rows))
    only_flat = sorted(set(flat_rows) - set(view_rows))
    if only_view or only_flat:
        sample = [f"{key[1]} {key[2]}" for key in (only_view + only_flat)[:4]]
        raise InputError(f"{mode} {CORNER_NAMES[corner]}: {len(only_view)} figures only in the view session and "
                         f"{len(only_flat)} only in the flat one, such as {', '.join(sample)}")
    compared = []
    missing = []
    lopsided = []
    for key in sorted(flat_rows):
        view = view_rows[key]
        flat = flat_rows[key]
        if view["value"] == "none" and flat["value"] == "none":
            missing.append(key)
            continue
        if view["value"] == "none" or flat["value"] == "none":
            lopsided.append((mode, corner, key, "the view session" if flat["value"] == "none" else "flat timing"))
            continue
        compared.append({
            "class": key[0], "pin": key[1], "measure": key[2], "mode": mode, "corner": corner,
            "view": view["value"], "flat": flat["value"], "difference": view["value"] - flat["value"],
            "parts": parts_of(key[2], view, flat), "view_row": view, "flat_row": flat,
        })
    return compared, missing, lopsided


def choose_check_arcs(comparisons, tolerance):
    """Tell from the input checks whether the view's check arcs carry the partition's derates."""
    derated = plain = 0
    for item in comparisons:
        parts = item["parts"]
        if item["measure"] not in SLACKS or parts["derate"] < 2 * tolerance:
            continue
        base = item["difference"] - parts["crpr"] - parts["arrival"]
        if abs(base) <= abs(base - parts["derate"]):
            derated += 1
        else:
            plain += 1
    return ("derated" if derated >= plain else "plain"), derated, plain


def judge(item, check_arcs, tolerance, entries=(), tops=None):
    """Fill in the explained part, the remainder and the cause of one compared figure."""
    parts = item["parts"]
    derate = parts["derate"] if check_arcs == "plain" else 0.0
    explained = parts["crpr"] + parts["arrival"] + derate
    residual = item["difference"] - explained
    item["explained"] = explained
    item["residual"] = residual
    item["unexplained"] = abs(residual) > tolerance
    item["listed"] = None
    reasons = []
    if item["unexplained"] and entries:
        entry, source, reasons = cover(item, entries, tops)
        if entry:
            item["unexplained"] = False
            item["listed"] = (entry, source)
    item["not_listed"] = reasons
    view = item["view_row"]
    flat = item["flat_row"]

    causes = []
    if abs(parts["crpr"]) >= 0.05:
        where = "the partition's own common clock path, which a view cannot carry" \
            if flat["crpr"] > view["crpr"] else "common clock path"
        causes.append((abs(parts["crpr"]), "CRPR",
                       f"CRPR {flat['crpr']:.1f} ps flat against {view['crpr']:.1f} ps through the view, "
                       f"{where}"))
    if abs(derate) >= 0.05:
        causes.append((abs(derate), "derate",
                       f"5% derate on the partition's {parts['inside']:.1f} ps of clock and data path, "
                       f"{derate:+.1f} ps, which the view's check arc lacks"))
    if abs(parts["arrival"]) >= 0.05:
        where = "of data and forwarded clock at the ports" if item["class"] == "lane" else \
            "at the top's pins before the partition"
        causes.append((abs(parts["arrival"]), "arrival", f"arrivals {where} {parts['arrival']:+.1f} ps"))
    if item["unexplained"]:
        if item["measure"] in SLACKS:
            evidence = f"flat path {flat['startpoint']} to {flat['endpoint']}"
            if flat["data_inside"] is not None and flat["clock_inside"] is not None:
                evidence += (f", {flat['data_inside']:.1f} ps of data and {flat['clock_inside']:.1f} ps of clock "
                             "path inside the partition")
            evidence += f"; view path {view['startpoint']} to {view['endpoint']}"
            if view["data_edge"] != flat["data_edge"]:
                evidence += f"; worst edge {flat['data_edge']} flat, {view['data_edge']} through the view"
        else:
            evidence = f"at {flat['endpoint']}"
            if view["slew"] is not None and flat["slew"] is not None:
                evidence += f", slew {view['slew']:.1f} ps through the view against {flat['slew']:.1f} ps flat"
        if view["load"] is not None and flat["load"] is not None:
            evidence += f", boundary net {view['load']:.1f} fF through the view against {flat['load']:.1f} fF flat"
        if reasons:
            evidence += f"; not listed, as {'; '.join(reasons)}"
        causes.append((abs(residual) + 1e6, "suspected view fault",
                       f"suspected fault of the view, {residual:+.1f} ps unexplained ({evidence})"))
    elif item["listed"]:
        entry, source = item["listed"]
        causes.append((abs(residual) + 1e6, "listed",
                       f"listed, {residual:+.1f} ps within {entry['allowed']:g} ps where {source}: {entry['cause']}"))
    elif abs(residual) >= 0.5:
        causes.append((abs(residual), "remainder", f"{residual:+.1f} ps remain, within tolerance"))
    causes.sort(key=lambda cause: -cause[0])
    item["main_cause"] = causes[0][1] if causes else "none"
    item["cause"] = "; ".join(cause[2] for cause in causes) if causes else "equal"


def read_listed(path):
    """Read the figures whose difference has a known cause."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    corners = {code: name for name, code in CORNER_NAMES.items()}
    entries = []
    columns_seen = False
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not columns_seen:
            if fields != LISTED_COLUMNS:
                raise InputError(f"{where}: expected the columns {' '.join(LISTED_COLUMNS)}")
            columns_seen = True
            continue
        if len(fields) != len(LISTED_COLUMNS):
            raise InputError(f"{where}: cannot read the line '{line}'")
        entry = dict(zip(LISTED_COLUMNS, fields))
        entry["line"] = count
        if entry["class"] not in CLASSES:
            raise InputError(f"{where}: unknown class '{entry['class']}'")
        if entry["check"] not in CHECKS:
            raise InputError(f"{where}: unknown check '{entry['check']}', expected {', '.join(CHECKS)}")
        if entry["corner"] not in corners:
            raise InputError(f"{where}: unknown corner '{entry['corner']}', expected {', '.join(corners)}")
        entry["corner_name"] = corners[entry["corner"]]
        entry["allowed"] = number(entry["allowed"], where)
        if entry["allowed"] <= 0:
            raise InputError(f"{where}: the allowed difference must be above 0 ps")

        # Refuse an optimistic entry, since a view must never read more margin than the netlist has
        if entry["direction"] != "pessimistic":
            raise InputError(f"{where}: direction '{entry['direction']}' cannot be listed, only 'pessimistic'")
        if not entry["cause"].strip():
            raise InputError(f"{where}: no cause")
        entry["pattern"], names = pin_pattern(entry["pin"], where)

        # Take the condition as a pin of the same copy tied to 0 or 1, or '-' for none
        entry["tie"] = None
        if entry["condition"] != "-":
            found = re.fullmatch(r"(\S+) tied ([01])", entry["condition"])
            if not found:
                raise InputError(f"{where}: cannot read the condition '{entry['condition']}', expected 'PIN tied 0' "
                                 "or 'PIN tied 1'")
            used = set(re.findall(r"\{(\w+)\}", found.group(1)))
            if used - names:
                raise InputError(f"{where}: the condition uses {', '.join(sorted(used - names))}, which the pin "
                                 "pattern does not bind")
            entry["tie"] = (found.group(1), found.group(2))
        entries.append(entry)
    if not columns_seen:
        raise InputError(f"{path}: no column line")
    return entries


def pin_pattern(text, where):
    """Turn a pin pattern into a regular expression, where * is any copy and {name} a bit number."""
    parts = []
    names = set()
    for piece in re.split(r"(\*|\{\w+\})", text):
        if piece == "*":
            parts.append(r"[^/]*")
        elif piece.startswith("{") and piece.endswith("}"):
            if piece[1:-1] in names:
                raise InputError(f"{where}: {piece} is used twice in the pin pattern")
            names.add(piece[1:-1])
            parts.append(rf"(?P<{piece[1:-1]}>\d+)")
        else:
            parts.append(re.escape(piece))
    return re.compile("".join(parts)), names


def split_top_level(text):
    """Split a concatenation's body at the commas outside braces."""
    pieces = []
    depth = 0
    start = 0
    for position, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            pieces.append(text[start:position])
            start = position + 1
    pieces.append(text[start:])
    return [piece.strip() for piece in pieces]


class TopNetlist:
    """The top's gate-level netlist, read far enough to tell which partition pins are tied."""

    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read the top netlist {path}: {error.strerror}") from None
        self.path = path
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.modules = {}
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                module = None
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                name = statement.split(None, 2)[1].split("(")[0]
                module = {"instances": {}, "vectors": {}, "assigns": {}}
                self.modules[name] = module
                continue
            if module is None:
                raise InputError(f"{path}: a statement outside a module, '{statement[:60]}'")
            if word in ("input", "output", "inout", "wire"):
                declared = re.fullmatch(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, flags=re.S)
                if declared and declared.group(1) is not None:
                    for name in declared.group(3).split(","):
                        module["vectors"][name.strip()] = (int(declared.group(1)), int(declared.group(2)))
                continue
            if word == "assign":
                assigned = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                if not assigned:
                    raise InputError(f"{path}: cannot read '{statement[:60]}'")
                module["assigns"][assigned.group(1).strip()] = assigned.group(2).strip()
                continue
            instance = re.fullmatch(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
            if not instance:
                raise InputError(f"{path}: cannot read '{statement[:60]}'")
            connections = {}
            for pin, expression in re.findall(r"\.\s*(\\\S+|[\w$]+)\s*\(([^()]*)\)", instance.group(3)):
                connections[pin] = expression.strip()
            module["instances"][instance.group(2).strip()] = (instance.group(1), connections)

    def module_of(self, copy):
        holders = [name for name, module in self.modules.items() if copy in module["instances"]]
        if len(holders) != 1:
            raise InputError(f"{self.path}: {'no' if not holders else 'more than one'} module holds the instance "
                             f"{copy}")
        return self.modules[holders[0]]

    def bits(self, module, expression):
        """Expand a connection into its bits, the most significant first, as constants or net bits."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{") and expression.endswith("}"):
            body = expression[1:-1].strip()
            repeated = re.fullmatch(r"(\d+)\s*(\{.*\})", body, flags=re.S)
            if repeated:
                return int(repeated.group(1)) * self.bits(module, repeated.group(2))
            return [bit for piece in split_top_level(body) for bit in self.bits(module, piece)]
        constant = re.fullmatch(r"(\d+)?\s*'\s*([bBhHoOdD])\s*([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            base = {"b": 2, "o": 8, "h": 16, "d": 10}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if set(digits.lower()) & set("xz"):
                raise InputError(f"{self.path}: cannot read the constant {expression}")
            width = int(constant.group(1) or 32)
            return [("constant", bit) for bit in format(int(digits, base), "b").zfill(width)[-width:]]
        selected = re.fullmatch(r"(\\\S+|[\w$]+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", expression)
        if selected:
            first = int(selected.group(2))
            last = int(selected.group(3)) if selected.group(3) is not None else first
            step = -1 if first >= last else 1
            return [("net", f"{selected.group(1)}[{index}]") for index in range(first, last + step, step)]
        if expression in module["vectors"]:
            first, last = module["vectors"][expression]
            step = -1 if first >= last else 1
            return [("net", f"{expression}[{index}]") for index in range(first, last + step, step)]
        if re.fullmatch(r"\\\S+|[\w$]+", expression):
            return [("net", expression)]
        raise InputError(f"{self.path}: cannot read the connection '{expression}'")

    def ties(self, module):
        """Find every net bit that a tie cell drives, by the cells' names in the ASAP7 kit."""
        if "ties" not in module:
            module["ties"] = {}
            for name, (cell, connections) in module["instances"].items():
                tied = re.match(r"TIE(HI|LO)", cell)
                if not tied:
                    continue
                for expression in connections.values():
                    for kind, bit in self.bits(module, expression):
                        if kind == "net":
                            module["ties"][bit] = ("1" if tied.group(1) == "HI" else "0", f"{cell} {name}")
        return module["ties"]

    def value(self, copy, pin, bit_order):
        """Tell the constant on one pin of a copy, with where it comes from, or None and what is there."""
        module = self.module_of(copy)
        connections = module["instances"][copy][1]
        selected = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        port = selected.group(1) if selected else pin
        if port not in connections:
            return None, f"{copy}/{port} is not connected"
        bits = self.bits(module, connections[port])
        order = bit_order(port) if selected else [None]
        if len(bits) != len(order):
            raise InputError(f"{self.path}: {copy}/{port} has {len(bits)} bits connected, the view {len(order)}")
        index = int(selected.group(2)) if selected else None
        if index not in order:
            return None, f"{copy} has no pin {pin}"
        kind, bit = bits[order.index(index)]
        seen = []
        while kind == "net":
            ties = self.ties(module)
            if bit in ties:
                return ties[bit][0], f"{bit}, {ties[bit][1]}"
            if bit not in module["assigns"] or bit in seen:
                return None, f"{copy}/{pin} is on {bit}, which no tie cell drives"
            seen.append(bit)
            assigned = self.bits(module, module["assigns"][bit])
            if len(assigned) != 1:
                raise InputError(f"{self.path}: cannot follow the assignment to {bit}")
            kind, bit = assigned[0]
        return bit, f"the constant {bit}"


def bus_order(liberty):
    """Give a bus pin's bit numbers in the view, the leftmost of its declaration first."""
    try:
        text = Path(liberty).read_text()
    except OSError as error:
        raise InputError(f"cannot read the view {liberty}: {error.strerror}") from None
    found = {}

    def order(port):
        if port not in found:
            bus = re.search(r'\bbus\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{\s*bus_type\s*:\s*"?([\w$]+)"?',
                            text)
            if not bus:
                raise InputError(f"{liberty}: no bus {port}")
            kind = re.search(r'\btype\s*\(\s*"?' + re.escape(bus.group(1)) + r'"?\s*\)\s*\{([^}]*)\}', text)
            first = re.search(r"bit_from\s*:\s*(\d+)", kind.group(1)) if kind else None
            last = re.search(r"bit_to\s*:\s*(\d+)", kind.group(1)) if kind else None
            if not (first and last):
                raise InputError(f"{liberty}: no bit range of the bus type {bus.group(1)}")
            first, last = int(first.group(1)), int(last.group(1))
            step = -1 if first >= last else 1
            found[port] = list(range(first, last + step, step))
        return found[port]
    return order


def pessimistic(item):
    """Tell whether the remainder leaves the view with less margin, or a later or earlier arrival, than flat."""
    if item["measure"] == "arrival_max":
        return item["residual"] > 0
    return item["residual"] < 0


def cover(item, entries, tops):
    """Find the listed entry that covers an unexplained figure, or say why the matching ones do not."""
    reasons = []
    for entry in entries:
        if entry["class"] != item["class"] or entry["corner_name"] != item["corner"] or \
                item["measure"] not in CHECKS[entry["check"]]:
            continue
        match = entry["pattern"].fullmatch(item["pin"])
        if not match:
            continue
        where = f"line {entry['line']} of the listed causes"
        if not pessimistic(item):
            reasons.append(f"{where} covers the pessimistic side only")
            continue
        if abs(item["residual"]) > entry["allowed"]:
            reasons.append(f"{where} allows {entry['allowed']:g} ps")
            continue
        if entry["tie"] is None:
            return entry, "", reasons
        netlist, bit_order = tops(item["mode"], item["corner"])
        pin = entry["tie"][0].format(**match.groupdict())
        copy = item["pin"].split("/")[0]
        value, source = netlist.value(copy, pin, bit_order)
        if value != entry["tie"][1]:
            shown = f"is tied {value} ({source})" if value is not None else f"is not tied ({source})"
            reasons.append(f"{where} needs {copy}/{pin} tied {entry['tie'][1]}, and it {shown}")
            continue
        return entry, f"{copy}/{pin} tied {value} by {source}", reasons
    return None, "", reasons


def pick(items, worst):
    """Take the worst few by the flat figure and one typical figure."""
    if items[0]["measure"].startswith("clock_driver"):
        return [(max(items, key=lambda item: (abs(item["difference"]), item["pin"])), "largest difference")]
    reverse = items[0]["measure"].endswith("_max") and items[0]["measure"] not in SLACKS
    ranked = sorted(items, key=lambda item: (item["flat"], item["pin"]), reverse=reverse)
    chosen = [(item, "") for item in ranked[:worst]]
    rest = ranked[worst:]
    if rest:
        chosen.append((ranked[max(len(ranked) // 2, worst)], "typical"))
    return chosen


def table(headings, rows):
    """Write a reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Compare the partition's timing views with flat timing")
    parser.add_argument("figures", nargs="+", help="figures.tsv of each view and flat session")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest unexplained difference, ps")
    parser.add_argument("--worst", type=int, default=3, help="worst pins shown for each class, measure and corner")
    parser.add_argument("--check-arcs", choices=["auto", "derated", "plain"], default="auto",
                        help="whether the view's check arcs carry the partition's derates; auto tells from the "
                        "input checks")
    parser.add_argument("--listed", help="table of figures whose difference has a known cause")
    options = parser.parse_args()

    # Read every session and pair the two kinds of each mode and corner
    sessions = {}
    try:
        for path in options.figures:
            header, rows = read_figures(path)
            key = (header["mode"], header["corner"], header["kind"])
            if key in sessions:
                raise InputError(f"{path}: a second {header['kind']} session of {header['mode']} at {header['corner']}")
            sessions[key] = (path, header, rows)
            print(f"view_check: read {len(rows)} figures of the {header['kind']} session, {header['mode']} at "
                  f"{CORNER_NAMES[header['corner']]}, from {path}")
        pairs = sorted({(mode, corner) for mode, corner, _ in sessions})
        for mode, corner in pairs:
            for kind in ("view", "flat"):
                if (mode, corner, kind) not in sessions:
                    raise InputError(f"no {kind} session of {mode} at {CORNER_NAMES[corner]}")
        entries = read_listed(options.listed) if options.listed else []
        if options.listed:
            print(f"view_check: read {len(entries)} listed causes from {options.listed}")
        comparisons = []
        missing = []
        lopsided = []
        for mode, corner in pairs:
            found, absent, one_sided = compare(sessions[(mode, corner, "view")][2],
                                               sessions[(mode, corner, "flat")][2], mode, corner)
            comparisons += found
            missing += [(mode, corner, key) for key in absent]
            lopsided += one_sided
    except InputError as error:
        print(f"view_check: {error}")
        return 1

    # Read a listed condition's tie from the top netlist and the view that the view session timed
    netlists = {}
    bus_orders = {}

    def tops(mode, corner):
        header = sessions[(mode, corner, "view")][1]
        for name in ("netlist", "liberty"):
            if name not in header:
                raise InputError(f"{sessions[(mode, corner, 'view')][0]}: no '# {name}' line, which a listed "
                                 "condition needs")
        if header["netlist"] not in netlists:
            netlists[header["netlist"]] = TopNetlist(header["netlist"])
            print(f"view_check: read the top netlist {header['netlist']} for the listed conditions")
        if header["liberty"] not in bus_orders:
            bus_orders[header["liberty"]] = bus_order(header["liberty"])
        return netlists[header["netlist"]], bus_orders[header["liberty"]]

    # Settle the check arcs' derates for each corner, since each corner has a view of its own
    corners = sorted({corner for _, corner in pairs}, key=list(CORNER_NAMES).index)
    check_arcs = {}
    try:
        for corner in corners:
            in_corner = [item for item in comparisons if item["corner"] == corner]
            chosen, derated, plain = choose_check_arcs(in_corner, options.tolerance)
            if options.check_arcs != "auto":
                chosen = options.check_arcs
            check_arcs[corner] = (chosen, derated, plain)
            print(f"view_check: {CORNER_NAMES[corner]} check arcs taken as {chosen}: {derated} input checks fit "
                  f"derated arcs better, {plain} plain ones")
            for item in in_corner:
                judge(item, chosen, options.tolerance, entries, tops)
    except InputError as error:
        print(f"view_check: {error}")
        return 1

    # Choose the rows of each class, worst first, and every unexplained figure
    rows = []
    summaries = {}
    unexplained = [item for item in comparisons if item["unexplained"]]
    listed = [item for item in comparisons if item["listed"]]
    for name in CLASSES:
        in_class = [item for item in comparisons if item["class"] == name]
        if not in_class:
            continue
        for corner in corners:
            for measure in MEASURES:
                group = [item for item in in_class if item["corner"] == corner and item["measure"] == measure]
                if not group:
                    continue
                chosen = pick(group, options.worst)
                shown = {id(item) for item, _ in chosen}
                bad = [item for item in group if item["unexplained"] and id(item) not in shown]
                chosen += [(item, "unexplained") for item in sorted(bad, key=lambda item: -abs(item["residual"]))[:5]]
                for item, note in chosen:
                    rows.append(row_of(item, note))
        largest = max(in_class, key=lambda item: (abs(item["difference"]), item["pin"]))
        remainder = max(in_class, key=lambda item: (abs(item["residual"]), item["pin"]))
        summaries[name] = (largest, remainder, len(in_class), sum(item["unexplained"] for item in in_class),
                           sum(item["listed"] is not None for item in in_class))
        rows.append(row_of(largest, "", summary=len(in_class)))

    # Write the page
    lines = header_lines(sessions, pairs, options, check_arcs, corners, len(entries))
    lines += table(["Class", "Pin", "Corner", "Measure", "View", "Flat", "Difference", "Explained", "Cause"], rows)
    lines.append("")
    lines += summary_lines(summaries, missing, lopsided, unexplained, listed, options)
    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"view_check: wrote {output}")

    for name, (largest, remainder, count, bad, covered) in summaries.items():
        print(f"view_check: {name}: {count} figures compared, largest difference {largest['difference']:+.1f} ps at "
              f"{largest['pin']} ({MEASURES[largest['measure']]}, {CORNER_NAMES[largest['corner']]}), "
              f"{largest['main_cause']}; largest remainder {remainder['residual']:+.1f} ps at {remainder['pin']} "
              f"({MEASURES[remainder['measure']]}, {CORNER_NAMES[remainder['corner']]}); {covered} listed, "
              f"{bad} unexplained")
    for entry in entries:
        under = [item for item in listed if item["listed"][0] is entry]
        if under:
            worst = max(under, key=lambda item: (abs(item["residual"]), item["pin"]))
            print(f"view_check: listed {len(under)} figure{'' if len(under) == 1 else 's'} under line "
                  f"{entry['line']} of {options.listed} "
                  f"({entry['class']} {entry['pin']} {entry['check']} at {entry['corner']}), largest remainder "
                  f"{worst['residual']:+.1f} ps at {worst['pin']} of {entry['allowed']:g} ps allowed")
    for item in sorted(unexplained, key=lambda item: -abs(item["residual"]))[:20]:
        reasons = f"; not listed, as {'; '.join(item['not_listed'])}" if item["not_listed"] else ""
        print(f"view_check: FAIL {item['pin']} {MEASURES[item['measure']]} at {CORNER_NAMES[item['corner']]}: view "
              f"{item['view']:.1f} ps, flat {item['flat']:.1f} ps, {item['residual']:+.1f} ps unexplained beyond "
              f"{options.tolerance:g} ps{reasons}")
    for mode, corner, key, side in lopsided[:20]:
        print(f"view_check: FAIL {key[1]} {MEASURES[key[2]]} at {CORNER_NAMES[corner]}: found only in {side}")
    if unexplained or lopsided:
        print(f"view_check: FAIL {len(unexplained)} of {len(comparisons)} figures differ by more than "
              f"{options.tolerance:g} ps beyond CRPR, top arrivals and derates, {len(lopsided)} found in one "
              f"session only{f', {len(listed)} listed with a known cause' if options.listed else ''}")
        return 1
    if listed:
        print(f"view_check: PASS {len(comparisons) - len(listed)} of {len(comparisons)} figures within "
              f"{options.tolerance:g} ps once CRPR, top arrivals and derates are counted, and {len(listed)} beyond "
              "it listed with a known cause")
        return 0
    print(f"view_check: PASS every one of {len(comparisons)} figures within {options.tolerance:g} ps once CRPR, "
          f"top arrivals and derates are counted")
    return 0


def row_of(item, note, summary=0):
    """Lay out one compared figure as a table row."""
    pin = item["pin"] + (f" ({note})" if note else "")
    measure = MEASURES[item["measure"]]
    if summary:
        pin = f"{item['pin']}, largest of {summary}"
        measure = f"{measure} (summary)"
    return [item["class"], pin, CORNER_NAMES[item["corner"]], measure, f"{item['view']:.1f}", f"{item['flat']:.1f}",
            f"{item['difference']:+.1f}", f"{item['explained']:+.1f}", item["cause"]]


def header_lines(sessions, pairs, options, check_arcs, corners, entries):
    """Write the page's head: where the figures come from and how to read them."""
    inputs = []
    for mode, corner in pairs:
        for kind in ("view", "flat"):
            path, header, _ = sessions[(mode, corner, kind)]
            files = [header[name] for name in ("liberty", "netlist", "spef", "port_netlist", "port_spef")
                     if name in header]
            inputs.append(f"   {mode} {CORNER_NAMES[corner]} {kind}: {path}, from {', '.join(files)}")
    coupling = sorted({sessions[(mode, corner, "flat")][1].get("coupling", "as read") for mode, corner in pairs})
    arcs = []
    for corner in corners:
        chosen, derated, plain = check_arcs[corner]
        how = "as set by --check-arcs" if options.check_arcs != "auto" else \
            f"as {derated} input checks fit derated arcs better and {plain} plain ones"
        arcs.append(f"at {CORNER_NAMES[corner]} {'with' if chosen == 'derated' else 'without'} the partition's "
                    f"derates, {how}")
    return [
        "..",
        f"   Generated by scripts/view_check.py (make view-check) at commit {commit()}. Do not edit by hand.",
        "   Inputs:",
        *inputs,
        "",
        "Partition views against flat timing",
        "===================================",
        "",
        "The top times each partition copy u_port0 to u_port7 through the partition's Liberty view. This page "
        "compares that with flat timing, which reads both routed netlists and gives each copy the partition's "
        "parasitics. Both sessions ran in the open timer on the same top netlist, parasitics and constraints, "
        "with the port budgets counted from sign-off's reference registers.",
        "",
        "An output's figure is its late or early arrival at the top's load pins of the net that it drives, the "
        "latest or earliest over them. An input's figure is the setup or hold slack of the worst path through "
        "it, which ends at the view's check arc or at a register inside the partition. A transmit lane is "
        "taken at the top's ports, by the slack of its window against the forwarded clock and by the arrivals "
        "of data and clock there. The clock rows give the top's arrival at the driver of each partition clock "
        "pin, which the view's pin capacitance loads.",
        "",
        "The difference is the view's figure less flat timing's. The explained part adds the change in CRPR "
        "credit, the change in arrival at the top's pin just before the partition where both sessions pass "
        "the same pin, and, for a view whose check arcs lack the partition's derates, 5% of the partition's "
        "own clock and data path behind the check. A difference whose remainder exceeds "
        f"{options.tolerance:g} ps is a suspected fault of the view and fails the check. The check arcs were "
        f"taken {'; '.join(arcs)}.",
        "",
        *([f"A figure beyond that is excused only where one of the {entries} entries of {options.listed} lists it "
           "by class, pin, check and corner, its remainder is pessimistic and within the entry's limit, and the "
           "entry's condition holds in the top netlist. Pessimistic means less setup or hold slack, a later late "
           "arrival or an earlier early arrival through the view than flat. Such figures are listed apart "
           "below with their cause.", ""] if options.listed else []),
        "Flat timing read the partition's parasitics with its coupling capacitors "
        + ("grounded, as the timer grounds them on every net inside the partition, since read with -path it "
           "loses those of the nets that cross the boundary." if coupling == ["grounded"] else
           f"{' and '.join(coupling)}. Read with -path, the timer loses the coupling capacitors of the "
           "partition's nets that cross its boundary, so flat timing then sees less load on those nets than "
           "the view."),
        "",
        "The classes of boundary path:",
        "",
        *table(["Class", "Paths"], [[name, text] for name, text in CLASSES.items()]),
        "",
        f"For each class, corner and measure the table shows the {options.worst} worst pins by flat timing and "
        "one typical pin, the median, then every figure left unexplained, up to five. A clock pin's row is its "
        "largest difference alone. The last row of a class is its largest difference over every compared "
        "figure. Figures are in ps, loads in fF.",
        "",
    ]


def summary_lines(summaries, missing, lopsided, unexplained, listed, options):
    """Write the closing summary, the figures that were not compared and the verdict."""
    lines = ["Summary by class, where the remainder is the largest part of a difference left unexplained:", ""]
    rows = []
    for name, (largest, remainder, count, bad, covered) in summaries.items():
        rows.append([name, str(count), f"{largest['difference']:+.1f}",
                     f"{largest['pin']}, {MEASURES[largest['measure']]} at {CORNER_NAMES[largest['corner']]}",
                     largest["main_cause"], f"{remainder['residual']:+.1f}",
                     f"{remainder['pin']}, {MEASURES[remainder['measure']]} at {CORNER_NAMES[remainder['corner']]}",
                     str(covered), str(bad)])
    lines += table(["Class", "Figures", "Largest", "At", "Cause", "Remainder", "At", "Listed", "Unexplained"], rows)
    lines.append("")
    if listed:
        lines += [f"These {len(listed)} figures differ by more than {options.tolerance:g} ps beyond the explained "
                  f"part, and {options.listed} lists them with their cause:", ""]
        rows = []
        order = list(CORNER_NAMES)
        for item in sorted(listed, key=lambda item: (item["class"], order.index(item["corner"]),
                                                     -abs(item["residual"]), item["pin"])):
            entry, source = item["listed"]
            rows.append([item["class"], item["pin"], CORNER_NAMES[item["corner"]], MEASURES[item["measure"]],
                         f"{item['view']:.1f}", f"{item['flat']:.1f}", f"{item['residual']:+.1f}",
                         f"{entry['allowed']:g}", source or "-", entry["cause"]])
        lines += table(["Class", "Pin", "Corner", "Measure", "View", "Flat", "Remainder", "Allowed", "Condition",
                        "Cause"], rows)
        lines.append("")
    if missing:
        groups = {}
        for mode, corner, key in missing:
            groups.setdefault((key[0], MEASURES[key[2]], CORNER_NAMES[corner]), []).append(key[1])
        lines += ["Neither session found a top load pin or a path for these figures, so they were not compared:", ""]
        for (name, measure, corner), pins in sorted(groups.items()):
            lines.append(f"- {name}, {measure} at {corner}: {len(pins)} pins, such as {pins[0]}")
        lines.append("")
    if lopsided:
        lines += ["These figures were found in one session only, and the check fails on them:", ""]
        for mode, corner, key, side in lopsided:
            lines.append(f"- {key[1]}, {MEASURES[key[2]]} at {CORNER_NAMES[corner]}: only in {side}")
        lines.append("")
    if unexplained or lopsided:
        lines.append(f"{len(unexplained)} figures differ by more than {options.tolerance:g} ps beyond the explained "
                     f"part{' without a listed cause' if options.listed else ''} and {len(lopsided)} were found in one "
                     "session only, so the check fails.")
    elif listed:
        lines.append(f"Every other compared figure lies within {options.tolerance:g} ps of its explained part.")
    else:
        lines.append(f"Every compared figure lies within {options.tolerance:g} ps of its explained part.")
    return lines


if __name__ == "__main__":
    sys.exit(main())
