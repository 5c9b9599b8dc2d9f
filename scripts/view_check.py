#!/usr/bin/env python3
# Partition views against flat timing

import argparse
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


def judge(item, check_arcs, tolerance):
    """Fill in the explained part, the remainder and the cause of one compared figure."""
    parts = item["parts"]
    derate = parts["derate"] if check_arcs == "plain" else 0.0
    explained = parts["crpr"] + parts["arrival"] + derate
    residual = item["difference"] - explained
    item["explained"] = explained
    item["residual"] = residual
    item["unexplained"] = abs(residual) > tolerance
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
        causes.append((abs(residual) + 1e6, "suspected view fault",
                       f"suspected fault of the view, {residual:+.1f} ps unexplained ({evidence})"))
    elif abs(residual) >= 0.5:
        causes.append((abs(residual), "remainder", f"{residual:+.1f} ps remain, within tolerance"))
    causes.sort(key=lambda cause: -cause[0])
    item["main_cause"] = causes[0][1] if causes else "none"
    item["cause"] = "; ".join(cause[2] for cause in causes) if causes else "equal"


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

    # Settle the check arcs' derates for each corner, since each corner has a view of its own
    corners = sorted({corner for _, corner in pairs}, key=list(CORNER_NAMES).index)
    check_arcs = {}
    for corner in corners:
        in_corner = [item for item in comparisons if item["corner"] == corner]
        chosen, derated, plain = choose_check_arcs(in_corner, options.tolerance)
        if options.check_arcs != "auto":
            chosen = options.check_arcs
        check_arcs[corner] = (chosen, derated, plain)
        print(f"view_check: {CORNER_NAMES[corner]} check arcs taken as {chosen}: {derated} input checks fit "
              f"derated arcs better, {plain} plain ones")
        for item in in_corner:
            judge(item, chosen, options.tolerance)

    # Choose the rows of each class, worst first, and every unexplained figure
    rows = []
    summaries = {}
    unexplained = [item for item in comparisons if item["unexplained"]]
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
        summaries[name] = (largest, remainder, len(in_class), sum(item["unexplained"] for item in in_class))
        rows.append(row_of(largest, "", summary=len(in_class)))

    # Write the page
    lines = header_lines(sessions, pairs, options, check_arcs, corners)
    lines += table(["Class", "Pin", "Corner", "Measure", "View", "Flat", "Difference", "Explained", "Cause"], rows)
    lines.append("")
    lines += summary_lines(summaries, missing, lopsided, unexplained, options)
    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"view_check: wrote {output}")

    for name, (largest, remainder, count, bad) in summaries.items():
        print(f"view_check: {name}: {count} figures compared, largest difference {largest['difference']:+.1f} ps at "
              f"{largest['pin']} ({MEASURES[largest['measure']]}, {CORNER_NAMES[largest['corner']]}), "
              f"{largest['main_cause']}; largest remainder {remainder['residual']:+.1f} ps at {remainder['pin']} "
              f"({MEASURES[remainder['measure']]}, {CORNER_NAMES[remainder['corner']]}); {bad} unexplained")
    for item in sorted(unexplained, key=lambda item: -abs(item["residual"]))[:20]:
        print(f"view_check: FAIL {item['pin']} {MEASURES[item['measure']]} at {CORNER_NAMES[item['corner']]}: view "
              f"{item['view']:.1f} ps, flat {item['flat']:.1f} ps, {item['residual']:+.1f} ps unexplained beyond "
              f"{options.tolerance:g} ps")
    for mode, corner, key, side in lopsided[:20]:
        print(f"view_check: FAIL {key[1]} {MEASURES[key[2]]} at {CORNER_NAMES[corner]}: found only in {side}")
    if unexplained or lopsided:
        print(f"view_check: FAIL {len(unexplained)} of {len(comparisons)} figures differ by more than "
              f"{options.tolerance:g} ps beyond CRPR, top arrivals and derates, {len(lopsided)} found in one "
              "session only")
        return 1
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


def header_lines(sessions, pairs, options, check_arcs, corners):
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


def summary_lines(summaries, missing, lopsided, unexplained, options):
    """Write the closing summary, the figures that were not compared and the verdict."""
    lines = ["Summary by class, where the remainder is the largest part of a difference left unexplained:", ""]
    rows = []
    for name, (largest, remainder, count, bad) in summaries.items():
        rows.append([name, str(count), f"{largest['difference']:+.1f}",
                     f"{largest['pin']}, {MEASURES[largest['measure']]} at {CORNER_NAMES[largest['corner']]}",
                     largest["main_cause"], f"{remainder['residual']:+.1f}",
                     f"{remainder['pin']}, {MEASURES[remainder['measure']]} at {CORNER_NAMES[remainder['corner']]}",
                     str(bad)])
    lines += table(["Class", "Figures", "Largest", "At", "Cause", "Remainder", "At", "Unexplained"], rows)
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
                     f"part and {len(lopsided)} were found in one session only, so the check fails.")
    else:
        lines.append(f"Every compared figure lies within {options.tolerance:g} ps of its explained part.")
    return lines


if __name__ == "__main__":
    sys.exit(main())
