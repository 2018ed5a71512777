#!/usr/bin/env python3
# Power-grid current density check

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

BIN = 20.0
TOLERANCE = 0.002
VIA_REACH = 0.5
VIA_SEARCH = 4.0

results = []


def verdict(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


# Read each layer's type and DC current density, and the shapes of each fixed via, from a LEF
def read_tech(path):
    layers = {}
    vias = {}
    layer = None
    via = None
    kind = None
    properties = False
    with open(path) as stream:
        for raw in stream:
            line = raw.split("#")[0].strip()
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2 and layer is None:
                layer = words[1]
                kind = None
                layers[layer] = [None, None]
            elif words[0] == "END" and layer is not None and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "TYPE":
                layers[layer][0] = words[1]
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1] != "AVERAGE":
                    raise ValueError(f"{path}: DCCURRENTDENSITY of {layer} is a table, which is not read")
                layers[layer][1] = float(words[2])
            elif words[0] == "VIA" and len(words) >= 2 and layer is None:
                via = words[1]
                vias[via] = {}
            elif via is not None and words[0] == "END" and len(words) >= 2 and words[1] == via:
                via = None
            elif via is not None and words[0] == "LAYER":
                kind = words[1]
            elif via is not None and words[0] == "RECT" and kind:
                vias[via].setdefault(kind, []).append(tuple(float(value) for value in words[1:5]))
    return {name: tuple(entry) for name, entry in layers.items()}, vias


# Read the size and the supply pin shapes of each macro in LEF files
def read_macro_pins(paths):
    macros = {}
    for path in paths:
        macro = None
        size = (0.0, 0.0)
        shapes = []
        supply = False
        layer = None
        with open(path) as stream:
            for raw in stream:
                words = raw.split("#")[0].replace(";", " ;").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    shapes = []
                elif words[0] == "SIZE" and macro:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    supply = False
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supply = True
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and supply and layer:
                    shapes.append((layer, *(float(value) for value in words[1:5])))
                elif words[0] == "OBS":
                    supply = False
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macros[macro] = (size[0], size[1], shapes)
                    macro = None
    return macros


# Move a macro's shape to its placement, for the orientations that do not rotate it
def place(shape, width, height, x, y, orient):
    layer, x1, y1, x2, y2 = shape
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"macro orientation {orient} is not read")
    return layer, x + x1, y + y1, x + x2, y + y2


# Read the special wiring and vias of each net, and the supply pins of placed macros and cells
def read_def(path, macros, cells, fixed_vias):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    via_rules = {}
    section = re.search(r"\nVIAS\s+\d+\s*;(.*?)\nEND VIAS", text, re.S)
    for entry in (section.group(1).split(" - ")[1:] if section else []):
        words = entry.replace(";", " ").split()
        name = words[0]
        rule = {"rows": 1, "cols": 1}
        for index, word in enumerate(words):
            if word == "CUTSIZE":
                rule["cut"] = (float(words[index + 1]) / units, float(words[index + 2]) / units)
            elif word == "CUTSPACING":
                rule["spacing"] = (float(words[index + 1]) / units, float(words[index + 2]) / units)
            elif word == "LAYERS":
                rule["layers"] = words[index + 1:index + 4]
            elif word == "ROWCOL":
                rule["rows"], rule["cols"] = int(words[index + 1]), int(words[index + 2])
        via_rules[name] = rule

    # Walk the special wiring of every net
    rects = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(list)
    section = re.search(r"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        raise ValueError(f"{path} has no special nets")
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        words = entry.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        net = words[0]
        index = 1
        layer = None
        width = 0.0
        point = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
                layer = words[index + 1]
                width = float(words[index + 2]) / units
                point = None
                index += 3
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
                layer = words[index + 2]
                x1, y1, x2, y2 = (float(words[index + offset]) / units for offset in (4, 5, 8, 9))
                rects[net][layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "rect"))
                index += 11
                continue
            if word == "(" and layer:
                x = words[index + 1]
                y = words[index + 2]
                new = (point[0] if x == "*" and point else float(x) / units,
                       point[1] if y == "*" and point else float(y) / units)
                if point is not None and width > 0:
                    half = width / 2
                    rects[net][layer].append((min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                                              max(point[0], new[0]) + half, max(point[1], new[1]) + half, "wire"))
                point = new
                index += 4
                continue
            if point is not None and (word in via_rules or word in fixed_vias):
                vias[net].append((word, point[0], point[1]))
            index += 1

    # Add the supply pins of placed macros and cells
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    pins = defaultdict(list)
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section.group(1) if section else ""):
        master = found.group(2)
        for views, kind in ((macros, "macro pin"), (cells, "cell pin")):
            if master in views:
                width, height, shapes = views[master]
                for shape in shapes:
                    layer, *corners = place(shape, width, height, int(found.group(3)) / units,
                                            int(found.group(4)) / units, found.group(5))
                    pins[layer].append((*corners, kind))
    return rects, vias, via_rules, pins


# Bin one layer's rectangles on a coarse grid
class Index:

    def __init__(self, entries):
        self.bins = defaultdict(list)
        for entry in entries:
            x1, y1, x2, y2 = entry[:4]
            for i in range(int(math.floor(x1 / BIN)), int(math.floor(x2 / BIN)) + 1):
                for j in range(int(math.floor(y1 / BIN)), int(math.floor(y2 / BIN)) + 1):
                    self.bins[(i, j)].append(entry)

    def covering(self, x1, y1, x2, y2):
        found = []
        for entry in self.bins.get((int(math.floor((x1 + x2) / 2 / BIN)), int(math.floor((y1 + y2) / 2 / BIN))), []):
            if (entry[0] - TOLERANCE <= min(x1, x2) and max(x1, x2) <= entry[2] + TOLERANCE
                    and entry[1] - TOLERANCE <= min(y1, y2) and max(y1, y2) <= entry[3] + TOLERANCE):
                found.append(entry)
        return found


# Describe a placed via by its cut layer, cut count, cut area and the half size of its cut array
def via_shape(name, via_rules, lef_vias, layers):
    rule = via_rules.get(name)
    if rule and "layers" in rule and "cut" in rule:
        space_x, space_y = rule.get("spacing", (0.0, 0.0))
        half_x = (rule["cols"] * rule["cut"][0] + (rule["cols"] - 1) * space_x) / 2
        half_y = (rule["rows"] * rule["cut"][1] + (rule["rows"] - 1) * space_y) / 2
        return rule["layers"][1], rule["rows"] * rule["cols"], rule["cut"][0] * rule["cut"][1], half_x, half_y
    for layer, cuts in lef_vias.get(name, {}).items():
        if layers.get(layer, (None,))[0] == "CUT":
            half_x = max(max(abs(cut[0]), abs(cut[2])) for cut in cuts)
            half_y = max(max(abs(cut[1]), abs(cut[3])) for cut in cuts)
            return layer, len(cuts), min(abs(cut[2] - cut[0]) * abs(cut[3] - cut[1]) for cut in cuts), half_x, half_y
    return None


# Judge every segment and via of one net's current file
def check_net(net, path, layers, lef_vias, rects, vias, via_rules, pins, cut_reading):
    if not os.path.exists(path):
        verdict(False, f"{net} currents", f"{path} does not exist")
        return
    wire_index = {layer: Index(entries) for layer, entries in rects.get(net, {}).items()}
    pin_index = {layer: Index(entries) for layer, entries in pins.items()}

    # Bin the net's vias by cut layer and position
    placed_vias = []
    via_bins = defaultdict(lambda: defaultdict(list))
    for name, x, y in vias.get(net, []):
        shape = via_shape(name, via_rules, lef_vias, layers)
        if shape:
            placed_vias.append((name, x, y) + shape)
            via_bins[shape[0]][(math.floor(x), math.floor(y))].append(len(placed_vias) - 1)
    cut_between = {}
    ordered = [name for name in layers if layers[name][0] in ("ROUTING", "CUT")]
    for position, name in enumerate(ordered):
        if layers[name][0] == "CUT" and 0 < position < len(ordered) - 1:
            cut_between[(ordered[position - 1], ordered[position + 1])] = name
            cut_between[(ordered[position + 1], ordered[position - 1])] = name

    # Judge each segment against its layer's density, and sum each via's rows
    worst = {}
    counts = defaultdict(int)
    unmatched = defaultdict(int)
    example = {}
    via_current = defaultdict(float)
    rows = 0

    def miss(key, x0, y0, x1, y1):
        unmatched[key] += 1
        example.setdefault(key, (x0, y0, x1, y1))

    def judge(key, milliamps, limit, where):
        counts[key] += 1
        share = milliamps / limit if limit > 0 else math.inf
        if key not in worst or share > worst[key][0]:
            worst[key] = (share, milliamps, limit, where)

    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            verdict(False, f"{net} currents", f"{path} does not have the seven columns of a current file")
            return
        for row in reader:
            rows += 1
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except (ValueError, IndexError):
                verdict(False, f"{net} currents", f"{path} row {rows + 1} cannot be read: {row}")
                return
            milliamps = abs(amperes) * 1e3

            # Place a via row on the via whose cut array meets the box that its two nodes span
            if layer0 != layer1:
                key = cut_between.get((layer0, layer1))
                if key is None or layers[key][1] is None:
                    miss(key or f"{layer0} to {layer1}", x0, y0, x1, y1)
                    continue
                low_x, high_x = min(x0, x1) - VIA_REACH, max(x0, x1) + VIA_REACH
                low_y, high_y = min(y0, y1) - VIA_REACH, max(y0, y1) + VIA_REACH
                best = None
                if high_x - low_x < 50 and high_y - low_y < 50:
                    for i in range(math.floor(low_x - VIA_SEARCH), math.floor(high_x + VIA_SEARCH) + 1):
                        for j in range(math.floor(low_y - VIA_SEARCH), math.floor(high_y + VIA_SEARCH) + 1):
                            for number in via_bins[key].get((i, j), []):
                                name, x, y, _, _, _, half_x, half_y = placed_vias[number]
                                if x + half_x < low_x or x - half_x > high_x or y + half_y < low_y or y - half_y > high_y:
                                    continue
                                distance = math.hypot(x - (x0 + x1) / 2, y - (y0 + y1) / 2)
                                if best is None or distance < best[0]:
                                    best = (distance, number)
                if best is None:
                    miss(key, x0, y0, x1, y1)
                    continue
                via_current[best[1]] += milliamps
                continue

            # Find the wire or pin shape that holds a segment, and take its width across the segment
            key = layer0
            kind = "wire"
            found = wire_index[layer0].covering(x0, y0, x1, y1) if layer0 in wire_index else []
            if not found and layer0 in pin_index:
                found = pin_index[layer0].covering(x0, y0, x1, y1)
                if not found:
                    # A segment between two shapes of one pin takes the narrower of them
                    ends = [pin_index[layer0].covering(x, y, x, y) for x, y in ((x0, y0), (x1, y1))]
                    if all(ends):
                        narrowest = min((entry for end in ends for entry in end),
                                        key=lambda entry: min(entry[2] - entry[0], entry[3] - entry[1]))
                        size = min(narrowest[2] - narrowest[0], narrowest[3] - narrowest[1])
                        found = [(0.0, 0.0, size, size, narrowest[4])]
                kind = "macro pin" if any(entry[4] == "macro pin" for entry in found) else "cell pin"
                key = f"{layer0} {kind}s"
            density = layers.get(layer0, (None, None))[1]
            if not found or density is None:
                miss(key, x0, y0, x1, y1)
                continue
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            width = max((entry[3] - entry[1]) if horizontal else (entry[2] - entry[0]) for entry in found)
            judge(key, milliamps, density * width,
                  f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide {kind}")

    # Share each via's current among its cuts
    for number, milliamps in via_current.items():
        name, x, y, key, count, area, _, _ = placed_vias[number]
        density = layers[key][1]
        per_cut = milliamps / count
        limit = density * area if cut_reading == "area" else density
        other = per_cut / (density if cut_reading == "area" else density * area)
        judge(key, per_cut, limit, f"({x:.2f}, {y:.2f}), {name}, {count} cuts of {area:.4f} um2, "
              f"{100 * other:.1f}% if read per {'cut' if cut_reading == 'area' else 'um2 of cut'}")

    # Report the worst use of each layer
    verdict(rows > 0, f"{net} currents", f"{rows} segments and vias in {path}")
    for key in sorted(worst, key=lambda name: (ordered.index(name.split()[0]) if name.split()[0] in ordered else 99,
                                               name)):
        share, milliamps, limit, where = worst[key]
        verdict(share <= 1.0, f"{net} {key}",
                f"worst {milliamps * 1e3:.3g} uA of {limit * 1e3:.3g} uA allowed ({100 * share:.1f}%) at {where}, "
                f"{counts[key]} judged")
    for key, count in sorted(unmatched.items()):
        x0, y0, x1, y1 = example[key]
        verdict(False, f"{net} {key} unmatched", f"{count} rows on no shape of the layout or without a density, "
                f"such as ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")


def main():
    parser = argparse.ArgumentParser(description="Hold each grid segment and via to the technology's DC current density")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--cut-reading", choices=("area", "cut"), default="area",
                        help="read a cut layer's density per um2 of cut (area) or per cut")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE")
    options = parser.parse_args()

    for path in [options.layout, options.tech_lef] + options.macro_lef + options.cell_lef:
        if not os.path.exists(path):
            verdict(False, "inputs", f"{path} does not exist")
            return finish()
    try:
        layers, lef_vias = read_tech(options.tech_lef)
        rects, vias, via_rules, pins = read_def(options.layout, read_macro_pins(options.macro_lef),
                                                read_macro_pins(options.cell_lef), lef_vias)
    except (OSError, ValueError, AttributeError) as error:
        verdict(False, "inputs", str(error))
        return finish()
    limits = ", ".join(f"{name} {density:g}" for name, (kind, density) in layers.items() if density is not None)
    unit = "um2 of cut" if options.cut_reading == "area" else "cut"
    print(f"DC current densities from {options.tech_lef} (mA per um of width, mA per {unit}): {limits}", flush=True)
    for entry in options.current:
        net, path = entry.split("=", 1)
        print(f"Reading {net} currents", flush=True)
        check_net(net, path, layers, lef_vias, rects, vias, via_rules, pins, options.cut_reading)
    return finish()


def finish():
    passed = sum(1 for ok in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    return 1 if passed != len(results) or not results else 0


if __name__ == "__main__":
    sys.exit(main())
