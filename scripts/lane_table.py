#!/usr/bin/env python3
# Lane table from flat timing

import argparse
import subprocess
import sys
from pathlib import Path

COLUMNS = ["lane", "direction", "spread_ps", "skew_min_ps", "skew_max_ps", "setup_slack_ps", "hold_slack_ps"]
LANES = {"port": 4, "xbar": 32}
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def read_figures(path):
    """Read one corner's lane figures, as the flat timing session writes them."""
    header = {}
    rows = {}
    columns_seen = False
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{count}"
        if not line.strip():
            continue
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
        lane = int(number(fields[0], where))
        direction = fields[1]
        if direction not in ("rx", "tx"):
            raise InputError(f"{where}: unknown direction '{direction}'")
        if (direction, lane) in rows:
            raise InputError(f"{where}: {direction} lane {lane} is given twice")
        wanted = ["spread_ps"] if direction == "rx" else ["skew_min_ps", "skew_max_ps"]
        wanted += ["setup_slack_ps", "hold_slack_ps"]
        figures = {}
        for name, text in zip(COLUMNS[2:], fields[2:]):
            if name in wanted:
                figures[name] = number(text, where)
            elif text != "-":
                raise InputError(f"{where}: {name} has no meaning for a {direction} lane")
        rows[(direction, lane)] = figures
    for key in ("level", "corner"):
        if key not in header:
            raise InputError(f"{path}: no '# {key}' line")
    level = header["level"]
    if level not in LANES:
        raise InputError(f"{path}: unknown level '{level}'")
    expected = {(direction, lane) for direction in ("rx", "tx") for lane in range(LANES[level])}
    if set(rows) != expected:
        missing = sorted(expected - set(rows))
        extra = sorted(set(rows) - expected)
        raise InputError(f"{path}: lanes missing {missing[:4]}, lanes not in the level {extra[:4]}")
    return header, rows


def misses_of(direction, figures, limits):
    """List what one lane at one corner misses."""
    misses = []
    if direction == "rx" and figures["spread_ps"] > limits.spread:
        misses.append(f"capture spread {figures['spread_ps']:.1f} ps over {limits.spread:g} ps")
    if direction == "tx":
        for name in ("skew_min_ps", "skew_max_ps"):
            if abs(figures[name]) > limits.window:
                misses.append(f"pin skew {figures[name]:.1f} ps outside {limits.window:g} ps")
    for name, label in (("setup_slack_ps", "setup"), ("hold_slack_ps", "hold")):
        if figures[name] < limits.slack:
            misses.append(f"{label} slack {figures[name]:.1f} ps")
    return misses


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
    parser = argparse.ArgumentParser(description="Build the lane table from the flat timing's lane figures")
    parser.add_argument("figures", nargs="+", help="lanes.tsv of each corner's session")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", required=True, help="name of the run that made the layout and parasitics")
    parser.add_argument("--spread", type=float, default=20.0, help="receive capture spread, ps")
    parser.add_argument("--window", type=float, default=40.0, help="transmit data edges about the clock edge, ps")
    parser.add_argument("--slack", type=float, default=0.0, help="least slack that passes, ps")
    limits = parser.parse_args()

    # Read every corner and check that they describe one level
    corners = {}
    headers = {}
    try:
        for path in limits.figures:
            header, rows = read_figures(path)
            corner = header["corner"]
            if corner in corners:
                raise InputError(f"{path}: a second file for the {corner} corner")
            corners[corner] = rows
            headers[corner] = header
            print(f"lane_table: read {len(rows)} lanes at {corner} from {path}")
        levels = {header["level"] for header in headers.values()}
        if len(levels) != 1:
            raise InputError(f"the files mix the levels {sorted(levels)}")
        for corner in ("slow", "fast"):
            if corner not in corners:
                raise InputError(f"no figures for the {corner} corner")
    except (InputError, OSError) as error:
        print(f"lane_table: {error}")
        return 1
    level = levels.pop()
    order = [corner for corner in ("slow", "typical", "fast") if corner in corners]
    codes = [CORNER_NAMES[corner] for corner in order]

    # Judge each lane at each corner
    lane_misses = {}
    for corner in order:
        for (direction, lane), figures in sorted(corners[corner].items()):
            for miss in misses_of(direction, figures, limits):
                lane_misses.setdefault((direction, lane), []).append(f"{miss} at {CORNER_NAMES[corner]}")

    # Lay out the two tables
    def name(lane):
        return [str(lane), str(lane // 4)] if level == "xbar" else [str(lane)]

    first = ["Lane", "Port"] if level == "xbar" else ["Lane"]
    rx_rows = []
    tx_rows = []
    for lane in range(LANES[level]):
        rx = [corners[corner][("rx", lane)] for corner in order]
        tx = [corners[corner][("tx", lane)] for corner in order]
        rx_rows.append(name(lane)
                       + [f"{figures['spread_ps']:.1f}" for figures in rx]
                       + [f"{figures['setup_slack_ps']:.1f}" for figures in rx]
                       + [f"{figures['hold_slack_ps']:.1f}" for figures in rx]
                       + ["misses" if ("rx", lane) in lane_misses else "met"])
        tx_rows.append(name(lane)
                       + [f"{figures['skew_min_ps']:.1f} to {figures['skew_max_ps']:.1f}" for figures in tx]
                       + [f"{figures['setup_slack_ps']:.1f}" for figures in tx]
                       + [f"{figures['hold_slack_ps']:.1f}" for figures in tx]
                       + ["misses" if ("tx", lane) in lane_misses else "met"])

    inputs = []
    for corner in order:
        header = headers[corner]
        files = [header[key] for key in ("netlist", "spef", "port_netlist", "port_spef") if key in header]
        inputs.append(f"   {CORNER_NAMES[corner]}: {', '.join(files)}")
    scope = "the plane's 64 lanes" if level == "xbar" else "the partition's eight lanes, timed alone"
    lines = [
        "..",
        f"   Generated by scripts/lane_table.py (make lane-table) at commit {commit()}, from the flat timing",
        f"   of run {limits.run}, level {level}. Do not edit by hand. Inputs:",
        *inputs,
        "",
        "Lane timing",
        "===========",
        "",
        "Each port receives on four source-synchronous lanes and sends on four lanes with forwarded clocks. "
        f"This page gives the timing of {scope} at the pins, from flat timing of run {limits.run} at "
        f"{' and '.join(codes)} with 5% OCV on the extracted layout."
        + (" Lane n is lane n mod 4 of port n / 4." if level == "xbar" else ""),
        "",
        "For a receive lane, the capture spread is the spread of the lane clock's late arrival over the "
        f"lane's 17 capture flops, which must stay within {limits.spread:g} ps. Setup and hold slack are "
        "taken against data valid from 300 ps before to 300 ps after the lane clock's rising edge at the pins.",
        "",
        "Receive lanes, in ps:",
        "",
        *table(first + [f"Spread {code}" for code in codes] + [f"Setup {code}" for code in codes]
               + [f"Hold {code}" for code in codes] + ["Status"], rx_rows),
        "",
        "For a transmit lane, the pin skew is each data pin's arrival less the forwarded clock's falling edge "
        "at its pin, both midway between their early and late arrivals, and the table gives its range over "
        f"the lane's 17 pins. It must lie within {limits.window:g} ps. Setup and hold slack are taken against "
        f"the {limits.window:g} ps window with uncertainty, OCV and common-path credit.",
        "",
        "Transmit lanes, in ps:",
        "",
        *table(first + [f"Skew {code}" for code in codes] + [f"Setup {code}" for code in codes]
               + [f"Hold {code}" for code in codes] + ["Status"], tx_rows),
        "",
    ]
    if lane_misses:
        lines += ["These lanes miss:", ""]
        for (direction, lane), misses in sorted(lane_misses.items()):
            kind = "Receive" if direction == "rx" else "Transmit"
            lines.append(f"- {kind} lane {lane}: {'; '.join(misses)}.")
    else:
        lines.append("Every lane meets its limits at every corner shown.")
    lines.append("")

    output = Path(limits.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"lane_table: wrote {output}")

    for (direction, lane), misses in sorted(lane_misses.items()):
        print(f"lane_table: FAIL {direction} lane {lane}: {'; '.join(misses)}")
    lanes = 2 * LANES[level]
    print(f"lane_table: {lanes - len(lane_misses)} of {lanes} lanes met, {len(lane_misses)} missed")
    return 1 if lane_misses else 0


if __name__ == "__main__":
    sys.exit(main())
