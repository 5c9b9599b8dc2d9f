#!/usr/bin/env python3
# Static IR drop at the partitions' supply pins

import argparse
import bisect
import csv
import json
import os
import re
import sys
import time
import tomllib
from pathlib import Path

# Hold numpy's thread pool to the project's four threads
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = f"{FLOW_HOME}/platforms/asap7"
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"{PLATFORM}/lef/fakeregfile_128x64.lef"]
RAIL = "rail"
STARTED = time.time()


def say(text):
    print(f"ir_pins: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error}")


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    return [" ".join(part.split()) for part in text.split(";")]


# Technology: layers, widths, cut classes and fixed vias

class Technology:
    def __init__(self, path):
        self.order = []
        self.kind = {}
        self.width = {}
        self.cut_classes = {}
        self.sheet = {}
        self.per_cut = {}
        self.vias = {}
        layer = None
        via = None
        for line in read_text(path, "technology LEF").splitlines():
            line = line.split("#")[0].strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None and layer is None:
                layer = words[1]
                self.order.append(layer)
                self.cut_classes[layer] = []
            elif layer and words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif layer and words[0] == "TYPE":
                self.kind[layer] = words[1]
            elif layer and words[0] == "WIDTH" and len(words) == 2 and layer not in self.width:
                self.width[layer] = float(words[1])
            elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
                self.sheet[layer] = float(words[2])
            elif layer and words[0] == "RESISTANCE" and len(words) == 2:
                self.per_cut[layer] = float(words[1])
            elif layer and words[0] == "CUTCLASS" and "WIDTH" in words:
                fields = dict(zip(words[2::2], words[3::2]))
                self.cut_classes[layer].append((float(fields["WIDTH"]), float(fields.get("LENGTH", fields["WIDTH"])),
                                                int(fields.get("CUTS", 1))))
            elif words[0] == "VIA" and len(words) >= 2 and layer is None:
                via = words[1]
                self.vias[via] = []
            elif via and words[0] == "END" and words[1:] == [via]:
                via = None
            elif via and words[0] == "LAYER":
                self.vias[via].append([words[1]])
            elif via and words[0] == "RECT" and self.vias[via]:
                self.vias[via][-1].append(tuple(round(float(value) * 1000) for value in words[1:5]))
        if not self.order:
            fail(f"no layers in {path}")
        self.routing = [name for name in self.order if self.kind.get(name) == "ROUTING"]

    # Count a bar cut as the single cuts that its cut class gives
    def cuts(self, layer, width, length):
        width, length = sorted((width / 1000, length / 1000))
        for class_width, class_length, count in self.cut_classes.get(layer, []):
            if abs(class_width - width) < 1e-4 and abs(class_length - length) < 1e-4:
                return count
        square = self.width.get(layer)
        if square and abs(width - square) < 1e-4 and abs(length - square) < 1e-4:
            return 1
        return None


# Resistance of each layer and cut layer

def read_resistance(technology, set_rc_path, rules_path):
    sheet = dict(technology.sheet)
    per_cut = dict(technology.per_cut)
    source = {layer: "the technology LEF" for layer in [*sheet, *per_cut]}

    # The RC settings give kilohm a micron at the layer's minimum width, and kilohm a cut
    per_length = {}
    for line in read_text(set_rc_path, "RC settings").splitlines():
        words = line.split()
        if words[:1] != ["set_layer_rc"]:
            continue
        fields = dict(zip(words[1::2], words[2::2]))
        if "-resistance" not in fields:
            continue
        if "-layer" in fields and fields["-layer"] not in sheet:
            per_length[fields["-layer"]] = float(fields["-resistance"]) * 1000
            source[fields["-layer"]] = Path(set_rc_path).name
        elif "-via" in fields and fields["-via"] not in per_cut:
            per_cut[fields["-via"]] = float(fields["-resistance"]) * 1000
            source[fields["-via"]] = Path(set_rc_path).name

    # Take the layers that the RC settings leave out from the extraction rules, at the width that they give
    rules = read_text(rules_path, "extraction rules").splitlines()
    for index, line in enumerate(rules):
        match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if not match:
            continue
        name = technology.routing[int(match.group(1)) - 1]
        width = float(rules[index + 1].split()[-1])
        value = float(rules[index + 2].split()[3])
        if name in per_length or name in sheet or value <= 0:
            continue
        per_length[name] = value * 1000 * technology.width[name] / width
        source[name] = Path(rules_path).name

    for name, value in per_length.items():
        sheet[name] = value * technology.width[name]
    return sheet, per_cut, source


# Cell and block abstracts

def read_abstracts(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": None, "rects": []}
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = [round(float(value) * 1000) for value in words[1:5]]
                pin["rects"].append((layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]),
                                     max(box[1], box[3])))
            elif pin and words[0] == "END" and words[1:] == [pin["name"]]:
                if pin["use"] in ("POWER", "GROUND"):
                    master["pins"][pin["name"]] = pin["rects"]
                pin = None
    return masters


def place(orient, size, x, y):
    width, height = size
    return {
        "N": lambda px, py: (x + px, y + py),
        "S": lambda px, py: (x + width - px, y + height - py),
        "FN": lambda px, py: (x + width - px, y + py),
        "FS": lambda px, py: (x + px, y + height - py),
        "W": lambda px, py: (x + height - py, y + px),
        "E": lambda px, py: (x + py, y + width - px),
        "FW": lambda px, py: (x + py, y + px),
        "FE": lambda px, py: (x + height - py, y + width - px),
    }[orient]


def place_rect(transform, rect):
    layer, x0, y0, x1, y1 = rect
    (ax, ay), (bx, by) = transform(x0, y0), transform(x1, y1)
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# Routed top: vias, components and the supply nets

def read_def(path, technology):
    text = read_text(path, "DEF")
    end = text.find("END SPECIALNETS")
    if end < 0:
        fail(f"{path} has no SPECIALNETS section")
    text = text[:end]
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or units.group(1) != "1000":
        fail(f"{path} is not in 1000 units a micron")

    # Via definitions: layers and cut count
    vias = {}
    for name, shapes in technology.vias.items():
        vias[name] = via_from_shapes(technology, name, shapes)
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in statements(section.group(1)) if section else []:
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unreadable via definition in {path}: {entry[:80]}")
        name = words[1]
        if "VIARULE" in words:
            fields = {}
            for index, word in enumerate(words):
                if word in ("CUTSIZE", "ROWCOL"):
                    fields[word] = (int(words[index + 1]), int(words[index + 2]))
                elif word == "LAYERS":
                    fields[word] = words[index + 1:index + 4]
            bottom, cut, top = fields["LAYERS"]
            rows, columns = fields.get("ROWCOL", (1, 1))
            cuts = technology.cuts(cut, *fields["CUTSIZE"])
            vias[name] = (bottom, cut, top, rows * columns * cuts) if cuts else None
        else:
            shapes = {}
            for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                shapes.setdefault(layer, [layer]).append((int(x0), int(y0), int(x1), int(y1)))
            vias[name] = via_from_shapes(technology, name, list(shapes.values()))

    components = read_components(text, path)

    # Supply nets: wires and via instances
    section = re.search(r"\nSPECIALNETS \d+ ;(.*)", text, re.S)
    nets = {}
    for entry in statements(section.group(1)):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            continue
        if re.search(r"\+ (RECT|POLYGON|VIA) ", entry):
            fail(f"{path}: supply net {name} has RECT, POLYGON or VIA shapes, which this model does not read")
        wires, placed = [], []
        for route in re.split(r" (?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) ", " " + entry)[1:]:
            parse_route(route, wires, placed, path)
        nets[name] = {"wires": wires, "vias": placed}
    if not nets:
        fail(f"{path} has no supply net in SPECIALNETS")
    return vias, components, nets


def read_components(text, path):
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for entry in statements(section.group(1)):
        if not entry:
            continue
        match = pattern.match(entry)
        if not match:
            if "UNPLACED" in entry:
                continue
            fail(f"unreadable component in {path}: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return components


def via_from_shapes(technology, name, shapes):
    layers = [shape[0] for shape in shapes]
    cut = [layer for layer in layers if technology.kind.get(layer) == "CUT"]
    metal = [layer for layer in layers if technology.kind.get(layer) == "ROUTING"]
    if len(cut) != 1 or len(metal) != 2:
        return None
    counts = [technology.cuts(cut[0], box[2] - box[0], box[3] - box[1])
              for shape in shapes if shape[0] == cut[0] for box in shape[1:]]
    if None in counts:
        return None
    bottom, top = sorted(metal, key=technology.order.index)
    return bottom, cut[0], top, sum(counts)


def parse_route(route, wires, placed, path):
    words = route.split()
    if len(words) < 2:
        fail(f"unreadable route in {path}: {route[:80]}")
    layer, width = words[0], int(words[1])
    shape = "STRIPE"
    rest = words[2:]
    while rest and rest[0] == "+":
        if rest[1] == "SHAPE":
            shape = rest[2]
            rest = rest[3:]
        elif rest[1] == "MASK":
            rest = rest[3:]
        else:
            fail(f"unsupported route option {rest[1]} in {path}: {route[:80]}")
    points = []
    index = 0
    while index < len(rest):
        if rest[index] == "+" and points:
            break
        if rest[index] == "(":
            close = rest.index(")", index)
            x, y = rest[index + 1], rest[index + 2]
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = close + 1
        else:
            if not points:
                fail(f"via without a point in {path}: {route[:80]}")
            placed.append((rest[index], points[-1], shape))
            index += 1
    if shape == "DRCFILL":
        return
    for start, end in zip(points, points[1:]):
        wires.append((layer, width, start, end, shape))


# Conductors and nodes of one net's grid

class Grid:
    def __init__(self, sheet, rail_ohms_per_um):
        self.sheet = sheet
        self.rail_ohms_per_um = rail_ohms_per_um
        self.conductors = []
        self.lines = {}
        self.node_index = {}
        self.node_place = []
        self.edges = []
        self.loads = []
        self.sources = set()
        self.merged = []

    # Take a wire by its centre line and width, or a pin by its rectangle
    def add_conductor(self, layer, x0, y0, x1, y1, width, owner=None):
        if width is None:
            width = min(x1 - x0, y1 - y0)
            if x1 - x0 >= y1 - y0:
                y0 = y1 = (y0 + y1) // 2
            else:
                x0 = x1 = (x0 + x1) // 2
        if y0 == y1:
            key, line, low, high = (layer, "H"), y0, min(x0, x1), max(x0, x1)
        elif x0 == x1:
            key, line, low, high = (layer, "V"), x0, min(y0, y1), max(y0, y1)
        else:
            fail(f"diagonal wire on {layer} from ({x0}, {y0}) to ({x1}, {y1})")
        self.conductors.append([key, line, low, high, width, owner, set()])

    # Join the touching pieces of one line
    def merge_collinear(self):
        groups = {}
        for conductor in self.conductors:
            groups.setdefault((conductor[0], conductor[1], conductor[5]), []).append(conductor)
        joined = []
        for pieces in groups.values():
            pieces.sort(key=lambda piece: piece[2])
            current = pieces[0]
            for piece in pieces[1:]:
                if piece[2] <= current[3]:
                    current[3] = max(current[3], piece[3])
                    current[4] = min(current[4], piece[4])
                else:
                    joined.append(current)
                    current = piece
            joined.append(current)
        self.conductors = joined
        self.lines = {}
        for index, conductor in enumerate(joined):
            self.lines.setdefault(conductor[0], []).append((conductor[1], index))
        self.widest = {}
        for key, entries in self.lines.items():
            entries.sort()
            self.widest[key] = max(self.conductors[index][4] for _, index in entries)

    # Find the conductor under a point, and the point's place along it
    def find(self, layer, x, y, owner=None):
        for direction in ("H", "V"):
            entries = self.lines.get((layer, direction))
            if not entries:
                continue
            across, along = (y, x) if direction == "H" else (x, y)
            reach = self.widest[(layer, direction)] // 2
            start = bisect.bisect_left(entries, (across - reach, -1))
            best = None
            for line, index in entries[start:]:
                if line > across + reach:
                    break
                conductor = self.conductors[index]
                half = conductor[4] // 2
                if owner is not None and conductor[5] != owner:
                    continue
                if abs(line - across) <= half and conductor[2] - half <= along <= conductor[3] + half:
                    distance = abs(line - across)
                    if best is None or distance < best[0]:
                        best = (distance, index, min(max(along, conductor[2]), conductor[3]))
            if best:
                return best[1], best[2]
        return None

    def node(self, layer, x, y, owner=None, free=False):
        found = self.find(layer, x, y, owner)
        if found is None:
            if not free:
                return None
            key = ("free", layer, x, y)
            place = (layer, x, y)
        else:
            index, along = found
            self.conductors[index][6].add(along)
            key = (index, along)
            conductor = self.conductors[index]
            place = (layer, along, conductor[1]) if conductor[0][1] == "H" else (layer, conductor[1], along)
        if key not in self.node_index:
            self.node_index[key] = len(self.node_place)
            self.node_place.append(place)
        return self.node_index[key]

    def wire_edges(self):
        for index, conductor in enumerate(self.conductors):
            (layer, _), _, _, _, width, _, alongs = conductor
            ohms_per_dbu = (self.rail_ohms_per_um / 1000 if layer == RAIL else self.sheet[layer] / width)
            ordered = sorted(alongs)
            for first, second in zip(ordered, ordered[1:]):
                self.edges.append((self.node_index[(index, first)], self.node_index[(index, second)],
                                   ohms_per_dbu * (second - first)))


# Sparse solve

def solve(grid, label, tolerance, iterations_limit):
    count = len(grid.node_place)
    representative = numpy.arange(count)
    for group in grid.merged:
        representative[group] = group[0]
    edges = numpy.array([(first, second, 1.0 / ohms) for first, second, ohms in grid.edges])
    first = representative[edges[:, 0].astype(int)]
    second = representative[edges[:, 1].astype(int)]
    conductance = edges[:, 2]
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]

    # Keep the part of the grid that the sources reach
    label_of = numpy.arange(count)
    while True:
        low = numpy.minimum(label_of[first], label_of[second])
        updated = label_of.copy()
        numpy.minimum.at(updated, first, low)
        numpy.minimum.at(updated, second, low)
        while (updated[updated] != updated).any():
            updated = updated[updated]
        if (updated == label_of).all():
            break
        label_of = updated
    fixed = numpy.zeros(count, bool)
    fixed[representative[sorted(grid.sources)]] = True
    fed = numpy.isin(label_of, numpy.unique(label_of[fixed]))
    current = numpy.zeros(count)
    for node, amperes in grid.loads:
        numpy.add.at(current, representative[node], amperes)
    stranded = (current != 0) & ~fed
    if stranded.any():
        where = [grid.node_place[index] for index in numpy.flatnonzero(stranded)[:3]]
        fail(f"{label}: {int(stranded.sum())} loaded nodes have no path to a bump, first at "
             + ", ".join(f"{layer} ({x / 1000:.3f}, {y / 1000:.3f})" for layer, x, y in where))

    unknown = fed & ~fixed & (representative == numpy.arange(count))
    position = numpy.full(count, -1)
    position[unknown] = numpy.arange(int(unknown.sum()))
    size = int(unknown.sum())
    diagonal = numpy.zeros(size)
    for ends in (first, second):
        inside = unknown[ends]
        numpy.add.at(diagonal, position[ends[inside]], conductance[inside])
    both = unknown[first] & unknown[second]
    rows, columns, values = position[first[both]], position[second[both]], conductance[both]

    def apply(vector):
        result = diagonal * vector
        result -= numpy.bincount(rows, values * vector[columns], size)
        result -= numpy.bincount(columns, values * vector[rows], size)
        return result

    # Conjugate gradients with a diagonal preconditioner
    right = current[unknown]
    solution = numpy.zeros(size)
    residual = right.copy()
    inverse = 1.0 / diagonal
    step = inverse * residual
    direction = step.copy()
    product = residual @ step
    norm = numpy.linalg.norm(right)
    iterations = 0
    while numpy.linalg.norm(residual) > tolerance * norm:
        if iterations >= iterations_limit:
            fail(f"{label}: the solver did not converge in {iterations} iterations "
                 f"(residual {numpy.linalg.norm(residual) / norm:.2e})")
        applied = apply(direction)
        alpha = product / (direction @ applied)
        solution += alpha * direction
        residual -= alpha * applied
        step = inverse * residual
        updated = residual @ step
        direction = step + (updated / product) * direction
        product = updated
        iterations += 1

    # Check the balance of the bumps against the loads
    drop = numpy.zeros(count)
    drop[unknown] = solution
    drop = drop[representative]
    to_source = fixed[first] ^ fixed[second]
    supplied = float((conductance[to_source] * numpy.abs(drop[first[to_source]] - drop[second[to_source]])).sum())
    drawn = float(current[fed].sum())
    if abs(supplied - drawn) > 1e-6 * max(drawn, 1e-12):
        fail(f"{label}: the bumps supply {supplied * 1e3:.6f} mA against {drawn * 1e3:.6f} mA of load")
    say(f"{label}: {size} nodes, {len(rows)} branches, {iterations} iterations, "
        f"{drawn * 1e3:.2f} mA from {len(grid.sources)} bumps")
    return drop


# Inputs from the sign-off runs

def read_config(path):
    try:
        config = tomllib.loads(Path(path).read_text())
        if "include" in config:
            included = tomllib.loads(Path(config["include"]).read_text())
            for table, values in included.items():
                if isinstance(values, dict):
                    config.setdefault(table, {})
                    for key, value in values.items():
                        config[table].setdefault(key, value)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read sign-off configuration {path}: {error}")
    return config


def read_power(path):
    power = {}
    try:
        with open(path) as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            for row in rows:
                power[row["instance"]] = (row["cell"], float(row["total_w"]))
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read instance power {path}: {error}")
    if not power:
        fail(f"{path} holds no instance power")
    return power


def read_partition_run(folder):
    path = f"{folder}/report.json"
    try:
        report = json.loads(Path(path).read_text())
        power_mw = float(report["figures"]["power_mw"])
        own = {}
        for item in report["checks"]["ir"]["items"]:
            match = re.match(r"([\d.]+) %", item.get("text", ""))
            if item["name"].startswith("drop/") and match:
                own[item["name"][5:]] = float(match.group(1))
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read the partition's power and drop from {path}: {error}")
    return power_mw, own


# Share the partition's current by the cuts under its pins in its own drop run, where the pins were ideal
def pin_current_split(folder, net, pin_rects, expected):
    path = f"{folder}/ir/{net}.current.csv"
    layer = pin_rects[0][0]
    split = {}
    along_pins = 0.0
    try:
        with open(path) as handle:
            header = handle.readline().strip().split(",")
            if header[:1] != ["Node0 Layer"] or header[-1:] != ["Current"]:
                return None, [f"{path} has no branch currents"]
            for line in handle:
                fields = line.split(",")
                if fields[0] != layer and fields[3] != layer:
                    continue
                amperes = abs(float(fields[6]))
                if fields[0] == layer and fields[3] == layer:
                    along_pins += amperes
                    continue
                top = 0 if fields[0] == layer else 3
                point = (round(float(fields[top + 1]) * 1000), round(float(fields[top + 2]) * 1000))
                split[point] = split.get(point, 0.0) + amperes
    except (OSError, ValueError, IndexError) as error:
        return None, [f"cannot read {path}: {error}"]

    # Trust the split only where it accounts for the run's whole current on the pin shapes
    total = sum(split.values())
    problems = []
    if not split:
        problems.append(f"no cut under the pins in {path}")
    off_pins = [point for point in split if not any(
        x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for _, x0, y0, x1, y1 in pin_rects)]
    if off_pins:
        problems.append(f"{len(off_pins)} cuts off the pin shapes in {path}")
    bare = [rect for rect in pin_rects if not any(
        rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for x, y in split)]
    if split and bare:
        problems.append(f"{len(bare)} pin shapes without current in {path}")
    if total and abs(total - expected) > 0.01 * expected:
        problems.append(f"{total * 1e3:.3f} mA through the cuts in {path} against {expected * 1e3:.3f} mA "
                        "from the run's power")
    if total and along_pins > 1e-3 * total:
        problems.append(f"{along_pins * 1e3:.3f} mA along the pins in {path}, which that run holds ideal")
    if problems:
        return None, problems
    say(f"{net}: partition current split by its own pin currents, {len(split)} cuts under {len(pin_rects)} "
        f"pin shapes carrying {total * 1e3:.3f} mA ({path})")
    return {point: amperes / total for point, amperes in split.items()}, []


# Share the partition's current by the area of the cells nearest each pin
def area_split(def_path, masters, pin_rects, net):
    components = read_components(read_text(def_path, "partition DEF"), def_path)
    bin_size = 540
    split = {}
    for name, (master, x, y, orient) in components.items():
        abstract = masters.get(master)
        if abstract is None:
            fail(f"no LEF for {master} of {name} in {def_path}")
        if abstract["class"] != "CORE":
            continue
        width, height = abstract["size"]
        centre_x, centre_y = x + width // 2, y + height // 2
        best = None
        for _, x0, y0, x1, y1 in pin_rects:
            if y1 - y0 >= x1 - x0:
                point = ((x0 + x1) // 2, min(max(round(centre_y / bin_size) * bin_size, y0), y1))
            else:
                point = (min(max(round(centre_x / bin_size) * bin_size, x0), x1), (y0 + y1) // 2)
            distance = abs(point[0] - centre_x) + abs(point[1] - centre_y)
            if best is None or distance < best[0]:
                best = (distance, point)
        split[best[1]] = split.get(best[1], 0.0) + width * height
    if not split:
        fail(f"{def_path} places no cell to share the partition's current by")
    total = sum(split.values())
    say(f"{net}: partition current split by the area of the cells nearest each pin, {len(split)} points on "
        f"{len(pin_rects)} pin shapes ({def_path})")
    return {point: area / total for point, area in split.items()}


def read_voltages(path):
    voltages = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltages[row["Instance"]] = (float(row["Voltage"]), float(row["X location"]), float(row["Y location"]))
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read sign-off's voltages {path}: {error}")
    if not voltages:
        fail(f"{path} holds no voltages")
    return voltages


# Build one net's grid with its loads

def build_grid(net, design, options, partition_loads, macro_mode):
    technology, sheet, per_cut, vias, components, nets, masters, config, power = design
    grid = Grid(sheet, options.rail_ohms_per_um)
    routes = nets.get(net)
    if routes is None:
        fail(f"{options.def_file} has no supply net {net}")

    # Wires of the supply net, the rails lumped into one conductor
    for layer, width, (x0, y0), (x1, y1), shape in routes["wires"]:
        if layer in ("M1", "M2") and shape == "FOLLOWPIN":
            layer = RAIL
        elif layer not in sheet:
            fail(f"no resistance for layer {layer}")
        grid.add_conductor(layer, x0, y0, x1, y1, width)

    # Supply pins of the macros and partitions
    blocks = {}
    for name, (master, x, y, orient) in components.items():
        abstract = masters.get(master)
        if abstract is None:
            fail(f"no LEF for {master} of {name}")
        if abstract["class"] != "BLOCK":
            continue
        rects = abstract["pins"].get(net)
        if not rects:
            fail(f"{master} has no {net} pin in its LEF")
        transform = place(orient, abstract["size"], x, y)
        blocks[name] = [place_rect(transform, rect) for rect in rects]
        for layer, x0, y0, x1, y1 in blocks[name]:
            grid.add_conductor(layer, x0, y0, x1, y1, None, owner=name)
    grid.merge_collinear()

    # Vias, each a branch between its two metal layers
    for name, (x, y), shape in routes["vias"]:
        if name not in vias:
            fail(f"via {name} is not defined in the DEF or the technology LEF")
        definition = vias[name]
        if definition is None:
            fail(f"via {name} has a cut that matches no cut class of the technology LEF")
        bottom, cut, top, cuts = definition
        if bottom in ("M1", "M2") and top in ("M1", "M2") and shape == "FOLLOWPIN":
            continue
        if cut not in per_cut:
            fail(f"no resistance for cut layer {cut}")
        lower = grid.node(RAIL if bottom == "M2" and grid.find(RAIL, x, y) else bottom, x, y, free=True)
        upper = grid.node(top, x, y, free=True)
        grid.edges.append((lower, upper, per_cut[cut] / cuts))

    # Bumps
    for layer, x, y in config["power"]["sources"][net]:
        node = grid.node(layer, round(x * 1000), round(y * 1000))
        if node is None:
            fail(f"{net} bump at ({x}, {y}) on {layer} lands on no {net} strap")
        grid.sources.add(node)

    # Cells of the top on their rails
    cells = {}
    for name, (master, x, y, orient) in components.items():
        abstract = masters[master]
        if abstract["class"] == "BLOCK":
            continue
        watts = power.get(name, (None, None))[1]
        if not watts:
            continue
        width, height = abstract["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = x + width // 2
        node = None
        for line in (y, y + height):
            found = grid.find(RAIL, centre, line)
            if found and grid.conductors[found[0]][1] == line:
                node = grid.node(RAIL, centre, line)
                break
        if node is None:
            fail(f"cell {name} at ({x / 1000:.3f}, {y / 1000:.3f}) sits on no {net} rail")
        grid.loads.append((node, watts / options.supply))
        cells[name] = [node]

    # Macros: each pin shape takes an equal share at its centre, or all centres tied as one node
    macro_power = config["power"].get("macro_mw", {})
    macros = {}
    for name, rects in blocks.items():
        master = components[name][0]
        if master == options.partition_master:
            continue
        amperes = (power.get(name, (None, 0.0))[1] + macro_power.get(master, 0.0) / 1000) / options.supply
        centres = [grid.node(layer, (x0 + x1) // 2, (y0 + y1) // 2, owner=name) for layer, x0, y0, x1, y1 in rects]
        for node in centres:
            grid.loads.append((node, amperes / len(centres)))
        if macro_mode == "tied":
            grid.merged.append(numpy.array(centres))
        macros[name] = centres

    # Partitions
    pins = {}
    for name, rects in blocks.items():
        if components[name][0] != options.partition_master:
            continue
        master, x, y, orient = components[name]
        transform = place(orient, masters[master]["size"], x, y)
        loads = partition_loads(transform)
        nodes = []
        for (px, py), amperes in loads["points"]:
            node = grid.node(rects[0][0], px, py, owner=name)
            if node is None:
                fail(f"{name}: load point ({px / 1000:.3f}, {py / 1000:.3f}) lies on no {net} pin")
            grid.loads.append((node, amperes))
            nodes.append(node)
        if loads.get("tied"):
            grid.merged.append(numpy.array(nodes))
        pins[name] = [index for index, conductor in enumerate(grid.conductors) if conductor[5] == name]

    grid.wire_edges()
    return grid, cells, macros, pins


def worst_on(grid, drop, conductor_indices):
    best = (-1.0, None)
    for index in conductor_indices:
        for along in grid.conductors[index][6]:
            node = grid.node_index[(index, along)]
            if drop[node] > best[0]:
                best = (float(drop[node]), grid.node_place[node])
    return best


def worst_of(grid, drop, groups):
    name = max(groups, key=lambda key: drop[groups[key]].max())
    node = groups[name][int(numpy.argmax(drop[groups[name]]))]
    return name, float(drop[node]), grid.node_place[node]


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top's grid at the partitions' supply pins")
    parser.add_argument("--run", action="store_true", help="run the analysis")
    parser.add_argument("--def", dest="def_file", default="build/xbar/final.def", help="routed top DEF")
    parser.add_argument("--tech-lef", default=f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--lef", action="append", help="cell and macro LEFs, once each (default: the kit's)")
    parser.add_argument("--partition-lef", default="build/port/views/xbar_port.lef")
    parser.add_argument("--partition-def", default="build/port/final.def", help="routed partition, for the area split")
    parser.add_argument("--partition-master", default="xbar_port")
    parser.add_argument("--set-rc", default=f"{PLATFORM}/setRC.tcl", help="the platform's layer RC settings")
    parser.add_argument("--rc-rules", default=f"{PLATFORM}/rcx_patterns.rules", help="the kit's extraction rules")
    parser.add_argument("--config", default="signoff/xbar.toml", help="top sign-off configuration with the bumps")
    parser.add_argument("--power", default="build/signoff/xbar/power/instances.tsv", help="top's instance power")
    parser.add_argument("--partition-run", default="build/signoff/port", help="the partition's sign-off run")
    parser.add_argument("--signoff-run", default="build/signoff/xbar", help="the top's sign-off run, for calibration")
    parser.add_argument("--split", choices=("auto", "current", "area"), default="auto",
                        help="share the partition's current by its own pin currents, by cell area, or by pin "
                        "currents where they can be used and by area elsewhere")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--pin-limit", type=float, help="pin drop limit in percent (default: the top's ir_drop_pct)")
    parser.add_argument("--total-limit", type=float, default=3.0, help="limit on pin drop plus the partition's own")
    parser.add_argument("--stale-limit", type=float, default=1.0,
                        help="percent of the top's cells that may lack a power figure before the power run counts "
                        "as stale")
    parser.add_argument("--calibrate", action="store_true", help="also load the partitions as sign-off does and compare")
    parser.add_argument("--calibration-tolerance", type=float, default=10.0,
                        help="largest disagreement with sign-off at the partitions' load nodes, in percent of its drop")
    parser.add_argument("--tolerance", type=float, default=1e-10, help="solver's relative residual")
    parser.add_argument("--iterations", type=int, default=20000)
    parser.add_argument("--out", default="build/irpins")
    options = parser.parse_args()
    if not options.run:
        parser.print_help()
        return 2
    options.lef = options.lef or CELL_LEFS

    # Technology and resistance
    technology = Technology(options.tech_lef)
    sheet, per_cut, source = read_resistance(technology, options.set_rc, options.rc_rules)
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        if layer not in sheet:
            fail(f"no resistance for {layer} in {options.set_rc} or {options.rc_rules}")
        say(f"{layer}: {sheet[layer]:.4f} ohm a square at width {technology.width[layer]:g} um, from {source[layer]}")
    for layer, ohms in per_cut.items():
        say(f"{layer}: {ohms:.2f} ohm a cut, from {source[layer]}")
    if not technology.sheet and not technology.per_cut:
        say(f"{Path(options.tech_lef).name} gives no resistance for any layer or cut")
    options.rail_ohms_per_um = 1.0 / sum(technology.width[layer] / sheet[layer] for layer in ("M1", "M2"))
    say(f"rails: M1 and M2 lumped into one conductor of {options.rail_ohms_per_um:.2f} ohm/um")

    # Design and its inputs
    masters = read_abstracts(options.lef + [options.partition_lef])
    if options.partition_master not in masters:
        fail(f"{options.partition_lef} has no {options.partition_master}")
    config = read_config(options.config)
    if not config.get("power", {}).get("sources"):
        fail(f"{options.config} has no [power] sources")
    pin_limit = options.pin_limit if options.pin_limit is not None else config.get("limits", {}).get("ir_drop_pct")
    if pin_limit is None:
        fail(f"no drop limit: give --pin-limit or [limits] ir_drop_pct in {options.config}")
    power = read_power(options.power)
    partition_mw, own_drop = read_partition_run(options.partition_run)
    for net in ("VDD", "VSS"):
        if net not in own_drop:
            fail(f"{options.partition_run}/report.json gives no drop/{net}")
    partition_amperes = partition_mw / 1000 / options.supply
    say(f"partition: {partition_mw:.2f} mW, {partition_amperes * 1e3:.2f} mA at {options.supply:g} V, own drop "
        + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(own_drop.items()))
        + f" ({options.partition_run})")
    say(f"reading {options.def_file}")
    vias, components, nets = read_def(options.def_file, technology)
    partitions = sorted(name for name, entry in components.items() if entry[0] == options.partition_master)
    if not partitions:
        fail(f"{options.def_file} places no {options.partition_master}")

    # Power figures of the top's own cells; a cell that the power run lacks takes its master's largest
    own = [name for name, entry in components.items() if masters.get(entry[0], {}).get("class") != "BLOCK"]
    missing = [name for name in own if name not in power]
    if len(missing) > options.stale_limit / 100 * len(own):
        fail(f"{len(missing)} of {len(own)} cells of the top have no power figure in {options.power}: "
             "the power run is older than the layout")
    drawing = []
    for name in missing:
        master = components[name][0]
        power[name] = (master, max((watts for cell, watts in power.values() if cell == master), default=0.0))
        if power[name][1] or not any(cell == master for cell, _ in power.values()):
            drawing.append(name)
    if missing:
        say(f"{len(missing)} cells of the layout have no power figure in {options.power}, "
            f"{len(drawing)} of them of a master that draws power ({', '.join(drawing[:4]) or 'none'})")
    unknown = [name for name in drawing if not any(cell == components[name][0] for cell, _ in power.values())]
    if unknown:
        fail(f"{len(unknown)} cells of the layout are of a master that the power run lacks ({', '.join(unknown[:4])})")
    design = (technology, sheet, per_cut, vias, components, nets, masters, config, power)
    macro_mw = config["power"].get("macro_mw", {})
    top_watts = sum(watts + macro_mw.get(components[name][0], 0.0) / 1000 for name, (_, watts) in power.items()
                    if name in components and components[name][0] != options.partition_master)
    say(f"top: {len(components)} instances, {len(partitions)} partitions, {top_watts * 1e3:.2f} mW "
        f"({top_watts / options.supply * 1e3:.2f} mA) in the top's own cells and macros, the macros with "
        + ", ".join(f"{mw:g} mW for each {master}" for master, mw in macro_mw.items()))

    # Share of the partition's current at each point of its pins
    pin_rects = masters[options.partition_master]["pins"]
    splits = {}
    for net in ("VDD", "VSS"):
        if net not in pin_rects:
            fail(f"{options.partition_lef} has no {net} pin")
        problems = []
        if options.split in ("auto", "current"):
            splits[net], problems = pin_current_split(options.partition_run, net, pin_rects[net], partition_amperes)
            if problems and options.split == "current":
                fail(f"{net}: the partition's pin currents cannot be used: " + "; ".join(problems))
        if options.split == "area" or problems:
            if problems:
                say(f"{net}: the partition's pin currents cannot be used (" + "; ".join(problems) + "), so its "
                    "current is shared by cell area")
            splits[net] = area_split(options.partition_def, masters, pin_rects[net], net)

    def split_loads(net):
        def loads(transform):
            return {"points": [(transform(*point), share * partition_amperes)
                               for point, share in sorted(splits[net].items())]}
        return loads

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    rows = []
    solutions = {}
    for net in ("VDD", "VSS"):
        say(f"{net}: building the grid")
        grid, cells, macros, pins = build_grid(net, design, options, split_loads(net), "pins")
        drop = solve(grid, net, options.tolerance, options.iterations)
        solutions[net] = (grid, cells, macros, drop)

        # Judge each partition's pins
        for name in partitions:
            worst, (layer, x, y) = worst_on(grid, drop, pins[name])
            percent = 100 * worst / options.supply
            total = percent + own_drop[net]
            passed = percent <= pin_limit and total <= options.total_limit
            failed += not passed
            rows.append((name, net, percent, x / 1000, y / 1000, own_drop[net], total, passed))
            say(f"{'PASS' if passed else 'FAIL'} pins/{net}/{name} {percent:.2f}% at ({x / 1000:.3f}, {y / 1000:.3f}) "
                f"against {pin_limit:g}%; with the partition's own {own_drop[net]:.2f}%, {total:.2f}% against "
                f"{options.total_limit:g}%")

        # Report the top's own cells and macros
        for kind, groups in (("cells", cells), ("macros", macros)):
            name, worst, (layer, x, y) = worst_of(grid, drop, groups)
            say(f"{net}: top's own {kind} at worst {100 * worst / options.supply:.2f}% at {name} "
                f"({x / 1000:.3f}, {y / 1000:.3f}), over {len(groups)}, not judged here")

    with open(out / "pins.tsv", "w") as handle:
        handle.write(f"# written by scripts/ir_pins.py from {options.def_file}\n")
        handle.write("partition\tnet\tpin_drop_pct\tx_um\ty_um\town_drop_pct\tsum_pct\tstatus\n")
        for name, net, percent, x, y, own_percent, total, passed in rows:
            handle.write(f"{name}\t{net}\t{percent:.3f}\t{x:.3f}\t{y:.3f}\t{own_percent:.3f}\t{total:.3f}\t"
                         f"{'pass' if passed else 'fail'}\n")

    if options.calibrate:
        failed += calibrate(options, design, partitions, partition_amperes, solutions, out)

    say(f"{'FAIL' if failed else 'PASS'}, {failed} items missed, {time.time() - STARTED:.0f} s")
    return 1 if failed else 0


# Calibration against sign-off's own loading of the partitions

def calibrate(options, design, partitions, partition_amperes, solutions, out):
    components, masters = design[4], design[6]
    pin_rects = masters[options.partition_master]["pins"]
    failed = 0
    lines = []
    for net in ("VDD", "VSS"):
        voltages = read_voltages(f"{options.signoff_run}/ir/{net}.voltage.csv")
        signed = {name: (options.supply - value if net == "VDD" else value, x, y)
                  for name, (value, x, y) in voltages.items()}
        missing = [name for name in partitions if name not in signed]
        if missing:
            fail(f"{options.signoff_run}/ir/{net}.voltage.csv has no node of {', '.join(missing)}")
        centres = sorted(((x0 + x1) // 2, (y0 + y1) // 2) for _, x0, y0, x1, y1 in pin_rects[net])
        middle = centres[len(centres) // 2]

        def tied(transform):
            return {"points": [(transform(*point), partition_amperes / len(centres)) for point in centres],
                    "tied": True}

        def single(transform):
            return {"points": [(transform(*middle), partition_amperes)]}

        for mode, loads in (("centres of all pin shapes, tied", tied), ("centre of the middle pin shape", single)):
            say(f"{net}: calibration with each partition at the {mode}, the macros at their pin centres tied")
            grid, cells, macros, pins = build_grid(net, design, options, loads, "tied")
            drop = solve(grid, f"{net} calibration", options.tolerance, options.iterations)
            reported = {}
            for name in partitions:
                master, x, y, orient = components[name]
                point = place(orient, masters[master]["size"], x, y)(*middle)
                reported[name] = float(drop[grid.node(pin_rects[net][0][0], *point, owner=name)])
                lines.append((net, mode, name, 100 * signed[name][0] / options.supply,
                              100 * reported[name] / options.supply))
            worst_signoff = max(partitions, key=lambda name: signed[name][0])
            worst_model = max(partitions, key=lambda name: reported[name])
            gaps = {name: 100 * abs(reported[name] - signed[name][0]) / signed[name][0] for name in partitions}
            widest = max(gaps, key=gaps.get)
            say(f"{net}: partitions at the {mode}: worst load node {100 * reported[worst_model] / options.supply:.2f}% "
                f"at {worst_model} here, {100 * signed[worst_signoff][0] / options.supply:.2f}% at {worst_signoff} in "
                f"sign-off ({options.signoff_run}); the load nodes {gaps[widest]:.1f}% apart at most, at {widest}")
            if loads is tied:
                if gaps[widest] > options.calibration_tolerance:
                    failed += 1
                    say(f"FAIL calibration/{net}: the load nodes {gaps[widest]:.1f}% apart, more than "
                        f"{options.calibration_tolerance:g}%")
                compare_stripes(net, grid, drop, options, worst_signoff, components, masters, centres, lines)
                compare_cells(f"{net}, sign-off's loading, cells", grid, cells, drop, signed, options, lines)
                compare_cells(f"{net}, sign-off's loading, macros", grid, macros, drop, signed, options, lines)
        grid, cells, macros, drop = solutions[net]
        compare_cells(f"{net}, pin split, cells", grid, cells, drop, signed, options, lines)
        compare_cells(f"{net}, pin split, macros", grid, macros, drop, signed, options, lines)

    with open(out / "calibration.tsv", "w") as handle:
        handle.write(f"# written by scripts/ir_pins.py, against {options.signoff_run}/ir\n")
        handle.write("net\tcase\tnode\tsignoff\tmodel\n")
        for net, mode, name, reference, model in lines:
            handle.write(f"{net}\t{mode}\t{name}\t{reference:.4g}\t{model:.4g}\n")
    return failed


def compare_cells(label, grid, groups, drop, signed, options, lines):
    # Leave out the cells that moved since sign-off's run
    common = []
    moved = 0
    for name in groups:
        if name not in signed:
            continue
        x, y = signed[name][1] * 1000, signed[name][2] * 1000
        if min(abs(grid.node_place[node][1] - x) + abs(grid.node_place[node][2] - y) for node in groups[name]) > 2000:
            moved += 1
            continue
        common.append(name)
    if not common:
        fail(f"{label}: none in sign-off's voltages")
    reference = numpy.array([signed[name][0] for name in common])
    model = numpy.array([drop[groups[name]].max() for name in common])
    difference = (model - reference) * 1e3
    order = numpy.argsort(-reference)
    say(f"{label}: {len(common)} against sign-off ({moved} moved since its run left out), model minus sign-off {difference.mean():+.2f} mV on average, "
        f"{difference.min():+.2f} to {difference.max():+.2f} mV; sign-off's worst three "
        + ", ".join(f"{common[index]} {100 * reference[index] / options.supply:.2f}% "
                    f"(here {100 * model[index] / options.supply:.2f}%)" for index in order[:3]))
    net, case = label.split(", ", 1)
    for index in order[:5]:
        lines.append((net, case + ", drop %", common[index], 100 * reference[index] / options.supply,
                      100 * model[index] / options.supply))


# Compare the current at each pin shape's centre of one partition with sign-off's branch currents
def compare_stripes(net, grid, drop, options, name, components, masters, centres, lines):
    master, x, y, orient = components[name]
    transform = place(orient, masters[master]["size"], x, y)
    layer = masters[master]["pins"][net][0][0]
    points = [transform(*point) for point in centres]
    nodes = {grid.node(layer, *point, owner=name): point for point in points}
    model = {point: 0.0 for point in points}
    for first, second, ohms in grid.edges:
        for end, other in ((first, second), (second, first)):
            if end in nodes and other not in nodes:
                model[nodes[end]] += abs(drop[other] - drop[end]) / ohms
    reference = {point: 0.0 for point in points}
    keys = {(f"{px / 1000:.4f}", f"{py / 1000:.4f}"): (px, py) for px, py in points}
    path = f"{options.signoff_run}/ir/{net}.current.csv"
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split(",")
                if fields[0] != layer or fields[3] != layer:
                    continue
                for key in ((fields[1], fields[2]), (fields[4], fields[5])):
                    if key in keys:
                        reference[keys[key]] += abs(float(fields[6]))
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read sign-off's branch currents {path}: {error}")
    if not all(reference.values()):
        fail(f"{path} has no current at some pin shape centre of {name}")
    ratios = [model[point] / reference[point] for point in points]
    say(f"{net}: current from each of {name}'s {len(points)} pin shape centres, sign-off "
        f"{min(reference.values()) * 1e3:.3f} to {max(reference.values()) * 1e3:.3f} mA, here "
        f"{min(model.values()) * 1e3:.3f} to {max(model.values()) * 1e3:.3f} mA, ratio {min(ratios):.3f} to "
        f"{max(ratios):.3f}")
    for point in points:
        lines.append((net, f"{name} pin shape current mA", f"({point[0] / 1000:.3f}, {point[1] / 1000:.3f})",
                      reference[point] * 1e3, model[point] * 1e3))


if __name__ == "__main__":
    sys.exit(main())
