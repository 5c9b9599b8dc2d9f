#!/usr/bin/env python3
# Plane views against flat timing

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_check import EARLY, LATE, InputError, commit, number, table  # noqa: E402

COLUMNS = ["class", "pin", "measure", "clock", "load", "value", "check", "crpr", "arrival", "latency", "startpoint",
           "endpoint"]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLASSES = {
    "lane": "receive lane checks against rx_clk, transmit data, control and forwarded clocks from core_clk",
    "ring": "register ring checks and outputs on ring_clk",
    "fm": "fabric-manager enables, link-up and error bits on core_clk",
    "scan": "scan inputs and outputs on test_clk, in shift only",
}
MEASURES = {
    "setup_rise": "setup slack, rising data",
    "setup_fall": "setup slack, falling data",
    "hold_rise": "hold slack, rising data",
    "hold_fall": "hold slack, falling data",
    "late_rise": "late arrival, rising",
    "late_fall": "late arrival, falling",
    "early_rise": "early arrival, rising",
    "early_fall": "early arrival, falling",
}
CHECKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
KINDS = ("view", "flat", "parts", "handoff")

# Parts of a difference, each the change from one session to the next: the view against the top over the
# partition's views with the hand-off's extraction, that against the same with sign-off's parasitics, and
# that against flat timing
SPLIT = (("view", "handoff", "view writing"), ("handoff", "parts", "hand-off extraction of the top"),
         ("parts", "flat", "partition views"))

# The constraints' output load, which the view script leaves in place while it writes the view
CONSTRAINT_LOAD = 10.0


def read_figures(path):
    """Read one session's figures, as scripts/plane_view_check.tcl writes them."""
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
        for name in ("startpoint", "endpoint"):
            if row[name] == "-":
                row[name] = None
        for name in ("value", "check", "crpr", "arrival", "latency"):
            if name == "value" and row[name] == "none":
                continue
            row[name] = None if row[name] == "-" else number(row[name], where)
        if row["value"] is None:
            raise InputError(f"{where}: no value")
        if (row["measure"] in CHECKS) != (row["load"] == "-"):
            raise InputError(f"{where}: a {row['measure']} figure {'with' if row['load'] != '-' else 'without'} a load")
        row["load"] = None if row["load"] == "-" else number(row["load"], where)
        key = (row["class"], row["pin"], row["measure"], row["clock"], row["load"])
        if key in rows:
            raise InputError(f"{where}: {row['pin']} {row['measure']} is given twice")
        rows[key] = row
    for name in ("kind", "mode", "corner", "slew"):
        if name not in header:
            raise InputError(f"{path}: no '# {name}' line")
    if header["kind"] not in KINDS:
        raise InputError(f"{path}: unknown session kind '{header['kind']}'")
    if header["corner"] not in CORNER_NAMES:
        raise InputError(f"{path}: unknown corner '{header['corner']}'")
    if not rows:
        raise InputError(f"{path}: no figures")
    return header, rows


def derate_of(measure, flat):
    """Estimate the 5% that a check arc lacks when written without the plane's derates."""
    data = flat["arrival"] or 0.0
    clock = flat["latency"] or 0.0
    if measure.startswith("setup"):
        return data * (LATE - 1) / LATE + clock * (1 - EARLY) / EARLY
    return data * (1 - EARLY) / EARLY + clock * (LATE - 1) / LATE


def compare(view_rows, flat_rows, others, mode, corner):
    """Pair the figures of the two sessions of one mode and corner."""
    compared = []
    missing = []
    lopsided = []
    for key in sorted(set(view_rows) ^ set(flat_rows), key=str):
        side = "the view session" if key in view_rows else "flat timing"
        if (view_rows.get(key) or flat_rows.get(key))["value"] != "none":
            lopsided.append((mode, corner, key, side))
    for key in sorted(set(flat_rows) & set(view_rows), key=str):
        view = view_rows[key]
        flat = flat_rows[key]
        if view["value"] == "none" and flat["value"] == "none":
            missing.append((mode, corner, key))
            continue
        if view["value"] == "none" or flat["value"] == "none":
            lopsided.append((mode, corner, key, "the view session" if flat["value"] == "none" else "flat timing"))
            continue
        item = {"class": key[0], "pin": key[1], "measure": key[2], "clock": key[3], "load": key[4], "mode": mode,
                "corner": corner, "view": view["value"], "flat": flat["value"],
                "difference": view["value"] - flat["value"], "view_row": view, "flat_row": flat,
                "crpr": 0.0, "derate": 0.0, "parts": None, "handoff": None}
        for kind, rows in others.items():
            if key not in rows:
                raise InputError(f"{mode} {CORNER_NAMES[corner]}: {key[1]} {key[2]} from {key[3]} is missing from the "
                                 f"{kind} session")
            if rows[key]["value"] != "none":
                item[kind] = rows[key]["value"]
        if key[2] in CHECKS:
            item["crpr"] = (view["crpr"] or 0.0) - (flat["crpr"] or 0.0)
            item["derate"] = derate_of(key[2], flat)
        compared.append(item)
    return compared, missing, lopsided


def choose_check_arcs(items, tolerance):
    """Tell from the input checks whether the view's check arcs carry the plane's derates."""
    derated = plain = 0
    for item in items:
        if item["measure"] not in CHECKS or item["derate"] < 2 * tolerance:
            continue
        base = item["difference"] - item["crpr"]
        if abs(base) <= abs(base - item["derate"]):
            derated += 1
        else:
            plain += 1
    return ("derated" if derated >= plain else "plain"), derated, plain


def optimism(item):
    """Return how much more margin the view reads than flat timing, in ps."""
    if item["measure"] in CHECKS:
        return item["difference"]
    if item["measure"].startswith("late"):
        return -item["difference"]
    return item["difference"]


def judge(item, check_arcs, tolerance, rounding, load_pairs):
    """Fill in the explained part, the remainder and the cause of one compared figure."""
    derate = item["derate"] if check_arcs == "plain" else 0.0
    item["explained"] = item["crpr"] + derate
    item["residual"] = item["difference"] - item["explained"]
    item["unexplained"] = abs(item["residual"]) > tolerance
    item["optimism"] = optimism(item)
    item["optimistic"] = item["optimism"] > rounding
    flat = item["flat_row"]
    view = item["view_row"]

    causes = []
    if abs(item["crpr"]) >= 0.05:
        causes.append((abs(item["crpr"]), "CRPR", f"CRPR {flat['crpr']:.1f} ps flat against {view['crpr']:.1f} ps "
                       "through the view, common clock path inside the plane"))
    if abs(derate) >= 0.05:
        causes.append((abs(derate), "derate", f"5% derate on the plane's {flat['arrival']:.1f} ps of data and "
                       f"{flat['latency']:.1f} ps of clock path, {derate:+.1f} ps, which the view's check arc lacks"))
    if item["unexplained"] or item["optimistic"]:
        heavier = load_pairs.get((item["mode"], item["corner"], item["class"], item["pin"], item["measure"],
                                  item["clock"], item["load"]))
        if heavier is not None and abs(item["view"] - heavier) <= tolerance < abs(item["residual"]):
            cause = (f"the view reads like flat timing with {CONSTRAINT_LOAD:g} fF more load "
                     f"({item['view'] - heavier:+.1f} ps against flat at {item['load'] + CONSTRAINT_LOAD:g} fF), "
                     "the constraints' set_load kept while the view was written")
            label = "output load"
        elif item["measure"] in CHECKS:
            # The report shows a setup time negated, as it is taken from the required time
            sign = -1.0 if item["measure"].startswith("setup") else 1.0
            kind = "setup" if sign < 0 else "hold"
            cause = f"view {kind} arc {sign * view['check']:.1f} ps"
            if flat["endpoint"]:
                margin = -sign * (flat["arrival"] - flat["latency"]) + sign * flat["check"]
                cause += (f", flat {margin:.1f} ps from {flat['arrival']:.1f} ps of data and {flat['latency']:.1f} ps "
                          f"of capture clock to {flat['endpoint']}, {kind} {sign * flat['check']:.1f} ps")
            label = "check arc"
        else:
            cause = "clock-to-output arc"
            label = "delay arc"
        split = split_of(item)
        if split:
            cause += "; " + ", ".join(f"{name} {value:+.1f}" for name, value in split)
            label = max(split, key=lambda part: abs(part[1]))[0]
        verdict = []
        if item["unexplained"]:
            verdict.append(f"{item['residual']:+.1f} ps unexplained")
        if item["optimistic"]:
            verdict.append(f"view reads {item['optimism']:.1f} ps more margin")
        causes.append((abs(item["residual"]) + 1e6, label, f"{', '.join(verdict)} ({cause})"))
    elif abs(item["residual"]) >= 0.5:
        causes.append((abs(item["residual"]), "remainder", f"{item['residual']:+.1f} ps remain, within tolerance"))
    causes.sort(key=lambda cause: -cause[0])
    item["main_cause"] = causes[0][1] if causes else "none"
    item["cause"] = "; ".join(cause[2] for cause in causes) if causes else "equal"


def split_of(item):
    """Split a difference into the parts of SPLIT, where every session needed was run."""
    if item["parts"] is None or item["handoff"] is None:
        return []
    return [(name, item[later] - item[earlier]) for later, earlier, name in SPLIT]


def measure_text(item):
    text = MEASURES[item["measure"]]
    if item["load"] is not None:
        text += f", {item['load']:g} fF"
    return text


def row_of(item, note=""):
    """Lay out one compared figure as a table row."""
    pin = item["pin"] + (f" ({note})" if note else "")
    return [item["class"], pin, item["mode"], CORNER_NAMES[item["corner"]], measure_text(item), item["clock"],
            f"{item['view']:.1f}", f"{item['flat']:.1f}", f"{item['difference']:+.1f}", f"{item['explained']:+.1f}",
            item["cause"]]


def main():
    parser = argparse.ArgumentParser(description="Compare the plane's timing views with flat timing of the plane")
    parser.add_argument("figures", nargs="+", help="figures.tsv of each view and flat session")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--table", help="tab-separated file to write with every compared figure")
    parser.add_argument("--build", default="build", help="build folder that the inputs come from, for the page")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest unexplained difference, ps")
    parser.add_argument("--rounding", type=float, default=0.05,
                        help="largest extra margin that the view may read, ps, for the rounding of its tables")
    parser.add_argument("--check-arcs", choices=["auto", "derated", "plain"], default="derated",
                        help="whether the view's check arcs carry the plane's derates; auto tells from the checks")
    parser.add_argument("--listed", type=int, default=40, help="failing figures listed on the page")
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
            print(f"plane_view_check: read {len(rows)} figures of the {header['kind']} session, {header['mode']} "
                  f"at {CORNER_NAMES[header['corner']]}, from {path}")
        pairs = sorted({(mode, corner) for mode, corner, _ in sessions})
        for mode, corner, kind in sessions:
            if kind in ("parts", "handoff") and (mode, corner, "view") not in sessions:
                raise InputError(f"a {kind} session of {mode} at {CORNER_NAMES[corner]}, but no view session")
        comparisons = []
        missing = []
        lopsided = []
        load_pairs = {}
        for mode, corner in pairs:
            for kind in ("view", "flat"):
                if (mode, corner, kind) not in sessions:
                    raise InputError(f"no {kind} session of {mode} at {CORNER_NAMES[corner]}")
            view_rows = sessions[(mode, corner, "view")][2]
            flat_rows = sessions[(mode, corner, "flat")][2]
            if sessions[(mode, corner, "view")][1]["slew"] != sessions[(mode, corner, "flat")][1]["slew"]:
                raise InputError(f"{mode} {CORNER_NAMES[corner]}: the two sessions ran at other input slews")
            others = {}
            for kind in ("parts", "handoff"):
                if (mode, corner, kind) in sessions:
                    if sessions[(mode, corner, kind)][1]["slew"] != sessions[(mode, corner, "flat")][1]["slew"]:
                        raise InputError(f"{mode} {CORNER_NAMES[corner]}: the {kind} session ran at another input slew")
                    others[kind] = sessions[(mode, corner, kind)][2]
            found, absent, one_sided = compare(view_rows, flat_rows, others, mode, corner)
            comparisons += found
            missing += absent
            lopsided += one_sided
            for key, row in flat_rows.items():
                if row["load"] is None or row["value"] == "none":
                    continue
                lighter = key[:4] + (row["load"] - CONSTRAINT_LOAD,)
                if lighter in flat_rows:
                    load_pairs[(mode, corner) + lighter] = row["value"]
    except InputError as error:
        print(f"plane_view_check: {error}")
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
        print(f"plane_view_check: {CORNER_NAMES[corner]} check arcs taken as {chosen}: {derated} checks fit derated "
              f"arcs better, {plain} plain ones")
        for item in in_corner:
            judge(item, chosen, options.tolerance, options.rounding, load_pairs)

    # Pick the largest difference of each class, mode, corner and measure, then every failing figure
    rows = []
    summaries = []
    groups = {}
    for item in comparisons:
        groups.setdefault((item["class"], item["mode"], item["corner"], item["measure"], item["load"]), []).append(item)
    for name in CLASSES:
        for key in sorted(groups, key=lambda key: (key[1], list(CORNER_NAMES).index(key[2]), list(MEASURES).index(key[3]),
                                                   key[4] or 0)):
            if key[0] != name:
                continue
            group = groups[key]
            largest = max(group, key=lambda item: (abs(item["difference"]), item["pin"]))
            bad = [item for item in group if item["unexplained"] or item["optimistic"]]
            differences = [item["difference"] for item in group]
            splits = [split_of(item) for item in group if split_of(item)]
            medians = [f"{statistics.median(split[index][1] for split in splits):+.1f}" if splits else "-"
                       for index in range(len(SPLIT))]
            summaries.append([name, key[1], CORNER_NAMES[key[2]], measure_text(largest), str(len(group)),
                              f"{min(differences):+.1f}", f"{statistics.median(differences):+.1f}",
                              f"{max(differences):+.1f}", f"{largest['pin']}", f"{max(item['optimism'] for item in group):+.1f}",
                              *medians, str(len(bad))])
            rows.append(row_of(largest, "largest"))
    failing = [item for item in comparisons if item["unexplained"] or item["optimistic"]]
    failing.sort(key=lambda item: (-max(abs(item["residual"]), item["optimism"]), item["pin"]))
    listed = failing[:options.listed]
    gaining = sorted((item for item in comparisons if item["optimistic"]), key=lambda item: (-item["optimism"], item["pin"]))

    # Compare the outputs with flat timing at the constraints' extra load as well
    load_lines = []
    for mode, corner in pairs:
        for name in CLASSES:
            same = [item["difference"] for item in comparisons
                    if (item["mode"], item["corner"], item["class"]) == (mode, corner, name) and item["load"] is not None]
            heavier = [item["view"] - load_pairs[(mode, corner, name, item["pin"], item["measure"], item["clock"],
                                                  item["load"])]
                       for item in comparisons
                       if (item["mode"], item["corner"], item["class"]) == (mode, corner, name)
                       and (mode, corner, name, item["pin"], item["measure"], item["clock"], item["load"]) in load_pairs]
            if same and heavier:
                load_lines.append([name, mode, CORNER_NAMES[corner], str(len(heavier)),
                                   f"{statistics.median(same):+.1f}", f"{statistics.median(heavier):+.1f}",
                                   f"{min(heavier):+.1f} to {max(heavier):+.1f}"])

    # Write the page
    lines = header_lines(sessions, pairs, options, check_arcs, corners)
    lines += ["Differences by class, mode, corner and measure:", ""]
    lines += table(["Class", "Mode", "Corner", "Measure", "Figures", "Least", "Median", "Most", "Largest at",
                    "Most margin gained", "View writing", "Extraction", "Partition views", "Failing"], summaries)
    lines += ["", "The largest difference of each group:", ""]
    lines += table(["Class", "Pin", "Mode", "Corner", "Measure", "Clock", "View", "Flat", "Difference", "Explained",
                    "Cause"], rows)
    lines.append("")
    if load_lines:
        lines += [f"Output arrivals through the view against flat timing at the same load and at {CONSTRAINT_LOAD:g} fF "
                  "more, as medians over each class. A view written with the constraints' set_load still in place "
                  "matches the second column.", ""]
        lines += table(["Class", "Mode", "Corner", "Outputs", "Same load", f"{CONSTRAINT_LOAD:g} fF more", "Range"],
                       load_lines)
        lines.append("")
    headings = ["Class", "Pin", "Mode", "Corner", "Measure", "Clock", "View", "Flat", "Difference", "Explained", "Cause"]
    if listed:
        lines += [f"The {len(listed)} worst of {len(failing)} failing figures:", ""]
        lines += table(headings, [row_of(item) for item in listed])
        lines.append("")
    if gaining:
        shown = gaining[:options.listed]
        lines += [f"The {len(shown)} of {len(gaining)} figures through which the view reads the most margin over flat "
                  "timing:", ""]
        lines += table(headings, [row_of(item) for item in shown])
        lines.append("")
    if missing:
        grouped = {}
        for mode, corner, key in missing:
            grouped.setdefault((key[0], mode, CORNER_NAMES[corner], MEASURES[key[2]]), []).append(key[1])
        lines += ["Neither session found a path for these figures, so they were not compared:", ""]
        for (name, mode, corner, measure), pins in sorted(grouped.items()):
            lines.append(f"- {name}, {mode} at {corner}, {measure}: {len(pins)} pins, such as {pins[0]}")
        lines.append("")
    if lopsided:
        grouped = {}
        for mode, corner, key, side in lopsided:
            grouped.setdefault((key[0], mode, CORNER_NAMES[corner], MEASURES[key[2]], key[3], side), []).append(key)
        lines += ["These figures were found in one session only, and the check fails on them:", ""]
        rows_one_sided = []
        for (name, mode, corner, measure, clock, side), keys in sorted(grouped.items()):
            pins = sorted({key[1] for key in keys})
            rows_one_sided.append([name, mode, corner, measure, clock, side, str(len(pins)), pins[0]])
        lines += table(["Class", "Mode", "Corner", "Measure", "Clock", "Only in", "Pins", "Such as"], rows_one_sided)
        lines.append("")
    unexplained = sum(item["unexplained"] for item in comparisons)
    optimistic = sum(item["optimistic"] for item in comparisons)
    if failing or lopsided:
        lines.append(f"{unexplained} of {len(comparisons)} figures differ by more than {options.tolerance:g} ps beyond "
                     f"the explained part, {optimistic} read more margin through the view than flat, and "
                     f"{len(lopsided)} were found in one session only, so the check fails.")
    else:
        lines.append(f"Every one of {len(comparisons)} figures lies within {options.tolerance:g} ps of its explained "
                     "part, and none reads more margin through the view than flat.")
    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"plane_view_check: wrote {output}")
    if options.table:
        write_table(Path(options.table), comparisons)
        print(f"plane_view_check: wrote {options.table}")

    # Report the verdict
    for summary in summaries:
        print(f"plane_view_check: {summary[0]} {summary[1]} {summary[2]} {summary[3]}: {summary[4]} figures, "
              f"differences {summary[5]} to {summary[7]} ps, median {summary[6]}, most margin gained {summary[9]} ps, "
              f"split {summary[10]}, {summary[11]}, {summary[12]}, {summary[13]} failing")
    for item in listed[:20]:
        print(f"plane_view_check: FAIL {item['pin']} {measure_text(item)}, {item['mode']} at "
              f"{CORNER_NAMES[item['corner']]}: view {item['view']:.1f} ps, flat {item['flat']:.1f} ps, {item['cause']}")
    for mode, corner, key, side in lopsided[:20]:
        print(f"plane_view_check: FAIL {key[1]} {measure_text(dict(measure=key[2], load=key[4]))} from {key[3]}, "
              f"{mode} at {CORNER_NAMES[corner]}: found only in {side}")
    if lopsided:
        only_view = sum(side == "the view session" for *_, side in lopsided)
        print(f"plane_view_check: FAIL {only_view} figures only in the view session and {len(lopsided) - only_view} "
              "only in flat timing")
    if failing or lopsided:
        print(f"plane_view_check: FAIL {unexplained} of {len(comparisons)} figures differ by more than "
              f"{options.tolerance:g} ps beyond CRPR and derates, {optimistic} read more margin through the view, "
              f"{len(lopsided)} found in one session only")
        return 1
    print(f"plane_view_check: PASS every one of {len(comparisons)} figures within {options.tolerance:g} ps once CRPR "
          "and derates are counted, none reading more margin through the view")
    return 0


def write_table(path, comparisons):
    """Write every compared figure, one a line."""
    def text(value):
        return "-" if value is None else f"{value:.3f}"
    lines = ["\t".join(["class", "pin", "mode", "corner", "measure", "clock", "load", "view", "flat", "difference",
                        "explained", "remainder", "margin_gained", "handoff", "parts", "verdict", "cause"])]
    for item in sorted(comparisons, key=lambda item: (item["class"], item["mode"], item["corner"], item["pin"],
                                                      item["measure"], item["clock"], item["load"] or 0)):
        verdict = "fail" if item["unexplained"] or item["optimistic"] else "pass"
        lines.append("\t".join([item["class"], item["pin"], item["mode"], CORNER_NAMES[item["corner"]], item["measure"],
                                item["clock"], "-" if item["load"] is None else f"{item['load']:g}", text(item["view"]),
                                text(item["flat"]), text(item["difference"]), text(item["explained"]),
                                text(item["residual"]), text(item["optimism"]), text(item["handoff"]),
                                text(item["parts"]), verdict, item["cause"]]))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def header_lines(sessions, pairs, options, check_arcs, corners):
    """Write the page's head: where the figures come from and how to read them."""
    inputs = []
    for mode, corner in pairs:
        for kind in KINDS:
            if (mode, corner, kind) not in sessions:
                continue
            path, header, _ = sessions[(mode, corner, kind)]
            files = [header[name] for name in ("liberty", "netlist", "spef", "port_netlist", "port_spef", "port_liberty")
                     if name in header]
            inputs.append(f"   {mode} {CORNER_NAMES[corner]} {kind}: {path}, from {', '.join(files)}")
    slews = sorted({header["slew"] for _, header, _ in sessions.values()})
    loads = sorted({key[4] for _, _, rows in sessions.values() for key in rows if key[4] is not None})
    coupling = sorted({sessions[(mode, corner, "flat")][1].get("coupling", "as read") for mode, corner in pairs})
    arcs = []
    for corner in corners:
        chosen, derated, plain = check_arcs[corner]
        how = "as set by --check-arcs" if options.check_arcs != "auto" else \
            f"as {derated} checks fit derated arcs better and {plain} plain ones"
        arcs.append(f"at {CORNER_NAMES[corner]} {'with' if chosen == 'derated' else 'without'} the plane's derates, {how}")
    return [
        f".. Generated by scripts/plane_view_check.py (make plane-view-check) from the build in {options.build}, "
        f"commit {commit()}. Do not edit by hand.",
        "   Inputs:",
        *inputs,
        "",
        "Plane views against flat timing",
        "===============================",
        "",
        "Chip integration times the whole plane, fragaria_xbar, as one block through its Liberty view. This page "
        "compares each arc of that view with flat timing of the plane, which reads the top's netlist and "
        "parasitics and each partition's netlist and parasitics. The view is timed inside a shell that carries the "
        "plane's own ports. Both sessions ran in the open timer with the mode's clocks, uncertainties, case "
        "analysis and derates, and every clock's ideal edge at its port.",
        "",
        f"Every input was given an input slew of {' and '.join(slews)} ps and a zero budget from its clock. A check's "
        "figure is the setup or hold slack of the worst path from one edge of the input into that clock, which "
        "through the view is the view's own check arc. Every output was loaded with "
        f"{' and '.join(f'{load:g}' for load in loads)} fF, and its figure is its early or late arrival for one "
        "edge, counted from the clock's edge at its port. A forwarded clock (tx_clk) is an output that core_clk "
        "reaches, and its rising edge follows the falling edge of core_clk.",
        "",
        "The difference is the view's figure less flat timing's. The explained part is the change in CRPR credit "
        "and, for check arcs written without the derates, 5% of the plane's own data and clock path behind the "
        f"check. The check arcs were taken {'; '.join(arcs)}. A remainder beyond {options.tolerance:g} ps fails the "
        "check, and so does any figure through which the view reads more margin than flat timing: more setup or "
        f"hold slack, a late arrival earlier or an early arrival later, by more than {options.rounding:g} ps.",
        "",
        "Flat timing read the partition's parasitics with its coupling capacitors "
        + ("grounded, as the timer grounds them on every net inside the partition." if coupling == ["grounded"]
           else f"{' and '.join(coupling)}."),
        "",
        *([] if not any(kind == "handoff" for _, _, kind in sessions) else [
            "Two more sessions timed the top's netlist over the partition's views, once with sign-off's parasitics "
            "of the top (parts) and once with the hand-off's own extraction (handoff), which is what the view "
            "script times when it writes the view. They split each difference into three medians: the view "
            "against handoff (view writing), handoff against parts (extraction) and parts against flat timing "
            "(partition views).",
            ""]),
        "The classes of ports:",
        "",
        *table(["Class", "Ports"], [[name, text] for name, text in CLASSES.items()]),
        "",
        "Figures are in ps, loads in fF. Every compared figure, with its difference, its split and its verdict, "
        "is listed in plane_view_check.tsv beside this page.",
        "",
    ]


if __name__ == "__main__":
    sys.exit(main())
