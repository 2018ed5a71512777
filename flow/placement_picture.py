# Placement picture

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by instance-name prefix, in legend order
UNITS = [
    ("tile0", "sequencer tile 0", r"g_seq\[0\]\.", 0x4477AA),
    ("tile1", "sequencer tile 1", r"g_seq\[1\]\.", 0x228833),
    ("tile2", "sequencer tile 2", r"g_seq\[2\]\.", 0xAA3377),
    ("hub", "hub (DMA, tags, crossbar, store)", r"u_(xbar|dma|ctx|tag)\.", 0xEE7733),
    ("receive", "frame receive paths", r"u_rx[01]\.", 0xCCBB44),
    ("transmit", "frame transmit paths", r"u_tx[01]\.", 0xEE6677),
    ("host", "host command and completion", r"u_host\.", 0x66CCEE),
    ("ahb", "AHB slave and control registers", r"u_(ahb|ctrl)\.", 0x7A4A1E),
]
OTHER_COLOR = 0xD4D4D4
MACRO_COLOR = 0x000000
CORE_COLOR = 0x888888

# Cells outside the units: clock tree, repair and scan buffers, top-level reset
OTHER_NAMES = re.compile(
    r"^(clkbuf_|clkload|clock_delay_|sram_clock_|clockgate|.*_flop_root$|rebuffer|fanout|load_slew|hold|"
    r"max_cap|max_length|split|wire|input|output|ANTENNA|scan_enable_buffer|scan_in_buffer|scan_out_gate|"
    r"u_core_reset\.)"
)

# Leave scan, clock and reset pins and wide nets out of the vote, because they cross units
SKIPPED_PINS = {"SCD", "SCE", "CLK", "GATE", "RESET_B", "SET_B", "RESET", "SET"}
LARGEST_NET = 40

ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def unescape(name):
    return name.replace("\\", "")


def read_lef_macros(path, macros):
    name = None
    pin = None
    use = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "END" and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and in_port and use in ("SIGNAL", "CLOCK", "ANALOG"):
                macros[name]["pins"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and words[1] == name:
                name = None


def read_site(path):
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        return []
    return text[start.end():end.start()].split(";")


def read_def(path):
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(v) / units for v in corners.groups()]

    rows = []
    row = r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for match in re.finditer(row, text, re.M):
        x, y, columns, lines, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, columns, lines, step_x / units, step_y / units))

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not placed:
            continue
        components[unescape(words[1])] = {
            "master": words[2],
            "x": int(placed.group(2)) / units,
            "y": int(placed.group(3)) / units,
            "orientation": placed.group(4),
        }

    nets = []
    for statement in section(text, "NETS"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        body = words[2] if len(words) > 2 else ""
        if re.search(r"\+\s*USE\s+(CLOCK|POWER|GROUND|SCAN|RESET|TIEOFF)", body):
            continue
        body = body.split("+", 1)[0]
        pins = [(unescape(cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body) if cell != "PIN"]
        nets.append(pins)
    return die, rows, components, nets


def unit_of(name):
    for key, _, pattern, _ in UNITS:
        if re.match(pattern, name):
            return key
    return None


# Spread unit labels from named cells across the nets, nearest first, by majority
def assign_units(components, nets, fixed):
    labels = {name: unit_of(name) for name in components}
    neighbours = defaultdict(list)
    for pins in nets:
        cells = sorted({cell for cell, pin in pins if pin not in SKIPPED_PINS and cell in components})
        if len(cells) < 2 or len(cells) > LARGEST_NET:
            continue
        for cell in cells:
            neighbours[cell].append(cells)

    frontier = [name for name, label in labels.items() if label is None and name not in fixed]
    rounds = 0
    while frontier:
        found = {}
        for name in frontier:
            votes = Counter()
            for cells in neighbours[name]:
                for other in cells:
                    if other != name and labels.get(other):
                        votes[labels[other]] += 1
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        frontier = [name for name in frontier if name not in found]
        rounds += 1
    return labels, rounds, len(frontier)


def pin_edges(macro):
    width, height = macro["size"]
    edges = defaultdict(list)
    tolerance = 0.01
    for x1, y1, x2, y2 in macro["pins"]:
        if y1 <= tolerance:
            edges["south"].append((x1, x2))
        if y2 >= height - tolerance:
            edges["north"].append((x1, x2))
        if x1 <= tolerance:
            edges["west"].append((y1, y2))
        if x2 >= width - tolerance:
            edges["east"].append((y1, y2))
    return {edge: (min(a for a, _ in spans), max(b for _, b in spans)) for edge, spans in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", default=os.environ.get("LAYOUT_DEF"))
    parser.add_argument("picture", nargs="?", default=os.environ.get("PLACEMENT_PICTURE", "doc/placement.png"))
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--sram-lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                               "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    options = parser.parse_args()
    if not options.layout:
        sys.exit("placement picture: give the layout DEF as an argument or in LAYOUT_DEF")

    # Read the layout and the cell views
    print("placement picture: reading %s" % options.layout, flush=True)
    die, rows, components, nets = read_def(options.layout)
    macros = {}
    read_lef_macros(options.cell_lef, macros)
    for master in sorted({c["master"] for c in components.values()} - set(macros)):
        path = os.path.join(options.sram_lef_dir, master + ".lef")
        if os.path.exists(path):
            read_lef_macros(path, macros)
    missing = sorted({c["master"] for c in components.values()} - set(macros))
    if missing:
        sys.exit("placement picture: no LEF for %s" % ", ".join(missing))
    site_width, site_height = read_site(options.cell_lef)
    print("placement picture: %d cells, %d nets" % (len(components), len(nets)), flush=True)

    # Sort the cells into units
    blocks = {name for name, c in components.items() if macros[c["master"]]["class"].startswith("BLOCK")}
    fillers = {name for name, c in components.items()
               if macros[c["master"]]["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")}
    labels, rounds, left_over = assign_units(components, nets, blocks | fillers)
    drawn = Counter()
    for name in components:
        if name in blocks or name in fillers:
            continue
        if OTHER_NAMES.match(name) or labels[name] is None:
            labels[name] = "other"
        drawn[labels[name]] += 1
    named = sum(1 for name in components if unit_of(name))
    print("placement picture: %d cells named by unit, the rest assigned by connection in %d rounds, %d left over"
          % (named, rounds, left_over), flush=True)
    for key, title, _, _ in UNITS + [("other", "other", None, None)]:
        print("  %-36s %6d" % (title, drawn[key]), flush=True)

    # Draw the cells, one layer per unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    for number, key in enumerate(["other"] + [u[0] for u in UNITS] + ["macro", "pin_edge", "core", "die", "text"]):
        layers[key] = layout.layer(number + 1, 0, key)

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    for name, cell in components.items():
        if name in fillers or name in blocks:
            continue
        width, height = macros[cell["master"]]["size"]
        if cell["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers[labels[name]]).insert(box(cell["x"], cell["y"], cell["x"] + width, cell["y"] + height))

    # Outline the SRAMs and mark the edges that carry their signal pins
    text = db.TextGenerator.default_generator()
    edge_depth = 12.0
    for name in sorted(blocks):
        cell = components[name]
        macro = macros[cell["master"]]
        width, height = macro["size"]
        rotation = db.DTrans(ORIENTATIONS[cell["orientation"]], 0, 0)
        outline = rotation * box(0, 0, width, height)
        place = db.DTrans(cell["x"] - outline.left, cell["y"] - outline.bottom) * rotation
        top.shapes(layers["macro"]).insert(place * box(0, 0, width, height))
        for edge, (low, high) in pin_edges(macro).items():
            strip = {
                "south": box(low, 0, high, edge_depth),
                "north": box(low, height - edge_depth, high, height),
                "west": box(0, low, edge_depth, high),
                "east": box(width - edge_depth, low, width, high),
            }[edge]
            top.shapes(layers["pin_edge"]).insert(place * strip)
        label = re.sub(r"\.u_macro$", "", name)
        shape = place * box(0, 0, width, height)
        glyphs = text.text(label, layout.dbu, 30.0)
        extent = glyphs.bbox()
        if extent.width() * layout.dbu > shape.width() - 20.0:
            glyphs = text.text(label, layout.dbu, 30.0 * (shape.width() - 20.0) / (extent.width() * layout.dbu))
            extent = glyphs.bbox()
        centre = shape.center()
        glyphs.move(int(round(centre.x / layout.dbu)) - extent.center().x,
                    int(round(centre.y / layout.dbu)) - extent.center().y)
        top.shapes(layers["text"]).insert(glyphs)

    # Outline the core and the die
    core_left = min(r[0] for r in rows)
    core_bottom = min(r[1] for r in rows)
    core_right = max(r[0] + (r[2] - 1) * r[4] + site_width for r in rows)
    core_top = max(r[1] + (r[3] - 1) * r[5] + site_height for r in rows)
    top.shapes(layers["core"]).insert(box(core_left, core_bottom, core_right, core_top))
    top.shapes(layers["die"]).insert(box(*die))

    # Add the legend below the die
    entries = [(u[0], u[1]) for u in UNITS] + [
        ("other", "other cells (clock tree, buffers)"), ("macro", "SRAM, thick line on pin edge"),
        ("core", "core outline"), ("die", "die outline")]
    columns = 3
    column_width = (die[2] - die[0]) / columns
    line_height = 60.0
    swatch = 36.0
    legend_top = die[1] - 30.0
    for index, (key, title) in enumerate(entries):
        x = die[0] + (index % columns) * column_width
        y = legend_top - (index // columns + 1) * line_height
        if key == "macro":
            top.shapes(layers["macro"]).insert(box(x, y, x + 2 * swatch, y + swatch))
            top.shapes(layers["pin_edge"]).insert(box(x, y, x + 2 * swatch, y + edge_depth * 0.6))
        else:
            top.shapes(layers[key]).insert(box(x, y, x + 2 * swatch, y + swatch))
        glyphs = text.text(title, layout.dbu, 30.0)
        glyphs.move(int(round((x + 2 * swatch + 14.0) / layout.dbu)) - glyphs.bbox().left,
                    int(round((y + swatch / 2) / layout.dbu)) - glyphs.bbox().center().y)
        top.shapes(layers["text"]).insert(glyphs)
    legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * line_height - 10.0

    # Colour the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [("die", 0x000000, None, 2), ("core", CORE_COLOR, None, 1), ("text", 0x000000, 0x000000, 0),
              ("pin_edge", MACRO_COLOR, MACRO_COLOR, 0), ("macro", MACRO_COLOR, None, 2)]
    styles += [(u[0], u[3], u[3], 0) for u in UNITS] + [("other", OTHER_COLOR, OTHER_COLOR, 0)]
    for key, frame, fill, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % layout.get_info(layers[key]).layer
        properties.frame_color = frame
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 20.0
    target = db.DBox(die[0] - margin, legend_bottom - margin, die[2] + margin, die[3] + margin)
    height = int(round(options.width * target.height() / target.width()))
    view.save_image_with_options(options.picture, options.width, height, 0, 1, 0, target, False)
    print("placement picture: wrote %s (%d x %d, %d bytes)" % (options.picture, options.width, height,
                                                              os.path.getsize(options.picture)), flush=True)


if __name__ == "__main__":
    main()
