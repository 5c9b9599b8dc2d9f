#!/usr/bin/env python3
# Layout figures of a level

import argparse
import os
import re
import sys
from pathlib import Path

STAGES = ("floorplan", "placed", "routed")
VT_FILES = re.compile(r"_28_(SL|L|R)_1x")
SCAN_TWIN = re.compile(r"^DFFHQN(x\d+_ASAP7_75t_\w+)$")


class InputError(Exception):
    pass


def read_lefs(paths):
    """Read each macro's class and size, and each site's size, with the Vt that its file gives."""
    masters = {}
    sites = {}
    for path in paths:
        match = VT_FILES.search(Path(path).name)
        vt = match.group(1) if match else None
        kind = None
        name = None
        record = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                kind, name = words
                record = {"class": "", "size": None, "vt": vt, "file": path}
            elif name is not None and words[0] == "CLASS":
                record["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name is not None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                record["size"] = (float(words[1]), float(words[3]))
            elif name is not None and words == ["END", name]:
                if record["size"] is None:
                    raise InputError(f"{path}: {kind.lower()} {name} has no size")
                (masters if kind == "MACRO" else sites)[name] = record
                name = None
    if not masters:
        raise InputError("no macro read from the LEF files")
    return masters, sites


def read_def(path):
    """Read a DEF's units, die, rows and components."""
    units = None
    die = None
    rows = []
    components = []
    declared = None
    statement = ""
    in_components = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}: cannot read the component '{' '.join(words)}'")
                placement = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        placement = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                components.append((words[1], words[2], placement))
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: cannot read the die '{text}'")
                die = numbers
            elif text.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text)
                if not match:
                    raise InputError(f"{path}: cannot read the row '{text}'")
                rows.append((match.group(1), int(match.group(4)), int(match.group(5))))
            elif text.startswith("COMPONENTS "):
                declared = int(text.split()[1])
                in_components = True
    if units is None or die is None:
        raise InputError(f"{path}: no units or no die")
    if declared is None or declared != len(components):
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return units, die, rows, components


def box(component, masters, units):
    """Give a placed component's outline in microns."""
    name, master, placement = component
    if placement is None:
        raise InputError(f"{name} is not placed")
    x, y, orient = placement
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def channels(blocks):
    """Find the gap between each hard block and the nearest block that faces it east and north."""
    found = []
    for name, (x0, y0, x1, y1) in blocks:
        east = None
        north = None
        for other, (u0, v0, u1, v1) in blocks:
            if other == name:
                continue
            if v1 > y0 and v0 < y1 and u0 >= x1 and (east is None or u0 - x1 < east[0]):
                east = (u0 - x1, other)
            if u1 > x0 and u0 < x1 and v0 >= y1 and (north is None or v0 - y1 < north[0]):
                north = (v0 - y1, other)
        for direction, gap in (("east", east), ("north", north)):
            if gap is not None:
                found.append((gap[0], f"{direction} of {name}, to {gap[1]}"))
    return found


class Judge:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def item(self, passed, name, text):
        if not passed:
            self.failures += 1
        line = f"layout_figures: {'PASS' if passed else 'FAIL'} {name} {text}"
        print(line)
        self.lines.append(line)

    def note(self, text):
        line = f"layout_figures: {text}"
        print(line)
        self.lines.append(line)


def slvt_counts(components, masters):
    """Count the cells by Vt, leaving out taps, fill, decaps and blocks."""
    counts = {}
    for name, master, placement in components:
        record = masters[master]
        if record["class"] != "CORE" and not record["class"].startswith("CORE TIE"):
            continue
        if record["vt"] is None:
            raise InputError(f"{name}: the Vt of {master} is unknown")
        counts[record["vt"]] = counts.get(record["vt"], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization and channels of a level's DEFs")
    parser.add_argument("--level", required=True, choices=("port", "xbar"))
    parser.add_argument("--stage", action="append", default=[], metavar="STAGE=DEF",
                        help=f"a DEF of one stage, among {', '.join(STAGES)}")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEF files")
    parser.add_argument("--partition-def", help="the partition's routed DEF, for the plane's SLVT share")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="SLVT share of the cells, percent")
    parser.add_argument("--utilization-target", type=float, default=58.0, help="partition at the floorplan, percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="points either side of the target")
    parser.add_argument("--channel-limit", type=float, default=12.0, help="widest channel between blocks, um")
    parser.add_argument("--output", help="file for the figures")
    options = parser.parse_args()

    judge = Judge()
    try:
        stages = {}
        for entry in options.stage:
            stage, _, path = entry.partition("=")
            if stage not in STAGES or not path:
                raise InputError(f"cannot read --stage {entry}")
            stages[stage] = path
        if not stages:
            raise InputError("no DEF given")
        for path in list(stages.values()) + options.lef + ([options.partition_def] if options.partition_def else []):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise InputError(f"{path} is missing or empty")
        masters, sites = read_lefs(options.lef)

        for stage in STAGES:
            if stage not in stages:
                continue
            path = stages[stage]
            units, die, rows, components = read_def(path)
            unknown = sorted({master for _, master, _ in components if master not in masters})
            if unknown:
                raise InputError(f"{path}: no LEF for {', '.join(unknown[:5])}")
            judge.note(f"{options.level} {stage}: {path}, {len(components)} components")

            # SLVT share of the cells
            counts = slvt_counts(components, masters)
            cells = sum(counts.values())
            if not cells:
                raise InputError(f"{path}: no standard cell")
            share = 100.0 * counts.get("SL", 0) / cells
            judge.item(share <= options.slvt_limit, f"slvt/{stage}",
                       f"{share:.1f}% of {cells} cells ({counts.get('L', 0)} LVT, {counts.get('R', 0)} RVT, "
                       f"{counts.get('SL', 0)} SLVT), limit {options.slvt_limit:g}%")

            # Plane share, with each partition copy counted
            if options.level == "xbar" and options.partition_def and stage == "routed":
                copies = sum(1 for _, master, _ in components if master == "xbar_port")
                _, _, _, inner = read_def(options.partition_def)
                unknown = sorted({master for _, master, _ in inner if master not in masters})
                if unknown:
                    raise InputError(f"{options.partition_def}: no LEF for {', '.join(unknown[:5])}")
                inner_counts = slvt_counts(inner, masters)
                total = cells + copies * sum(inner_counts.values())
                slow = counts.get("SL", 0) + copies * inner_counts.get("SL", 0)
                judge.item(100.0 * slow / total <= options.slvt_limit, "slvt/plane",
                           f"{100.0 * slow / total:.1f}% of {total} cells, top and {copies} partitions, "
                           f"limit {options.slvt_limit:g}%")

            # Utilization: the cells over the rows, taps, fill and decaps left out
            # The floorplan's netlist has plain flops that the scan stage swaps for scan flops, so at that
            # stage each counts at its scan twin's size, as the outline was sized.
            row_area = 0.0
            for site, count_x, count_y in rows:
                if site not in sites:
                    raise InputError(f"{path}: no LEF for the site {site}")
                width, height = sites[site]["size"]
                row_area += count_x * width * count_y * height
            cell_area = 0.0
            for name, master, placement in components:
                record = masters[master]
                if record["class"] != "CORE" and not record["class"].startswith("CORE TIE"):
                    continue
                if stage == "floorplan":
                    twin = SCAN_TWIN.match(master)
                    if twin and "SDFH" + twin.group(1) in masters:
                        record = masters["SDFH" + twin.group(1)]
                cell_area += record["size"][0] * record["size"][1]
            if row_area == 0:
                raise InputError(f"{path}: no rows")
            utilization = 100.0 * cell_area / row_area
            text = f"{utilization:.1f}%, {cell_area:.1f} um2 of cells in {row_area:.1f} um2 of rows"
            if options.level == "port" and stage == "floorplan":
                low = options.utilization_target - options.utilization_tolerance
                high = options.utilization_target + options.utilization_tolerance
                judge.item(low <= utilization <= high, "utilization/floorplan",
                           f"{text}, scan flops at their own size, target {options.utilization_target:g}% "
                           f"within {options.utilization_tolerance:g} points")
            else:
                judge.note(f"utilization/{stage} {text}")

            # Channels between the hard blocks
            if options.level == "xbar":
                blocks = [(name, box((name, master, placement), masters, units))
                          for name, master, placement in components if masters[master]["class"] == "BLOCK"]
                if not blocks:
                    raise InputError(f"{path}: no hard block at the top")
                gaps = channels(blocks)
                if not gaps:
                    raise InputError(f"{path}: no two blocks face each other")
                width, where = max(gaps)
                over = [gap for gap in gaps if gap[0] > options.channel_limit]
                judge.item(not over, f"channels/{stage}",
                           f"{len(blocks)} blocks, widest channel {width:.2f} um ({where}), "
                           f"{len(over)} over {options.channel_limit:g} um")
                left = min(outline[0] for _, outline in blocks) - die[0] / units
                right = die[2] / units - max(outline[2] for _, outline in blocks)
                bottom = min(outline[1] for _, outline in blocks) - die[1] / units
                top = die[3] / units - max(outline[3] for _, outline in blocks)
                judge.note(f"channels/{stage} blocks stand {left:.2f}, {right:.2f}, {bottom:.2f} and {top:.2f} um "
                           "from the west, east, south and north die edges")
    except (InputError, OSError) as error:
        print(f"layout_figures: {error}")
        return 1

    if options.output:
        Path(options.output).parent.mkdir(parents=True, exist_ok=True)
        Path(options.output).write_text("\n".join(judge.lines) + "\n")
    print(f"layout_figures: {options.level} {'FAIL' if judge.failures else 'PASS'}, {judge.failures} items failed")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
