# Region picture

import glob
import os
import re
from collections import Counter, defaultdict, deque

import pya

# Take the inputs given with -rd
def_file = globals()["def"]
out_file = globals()["out"]
title = globals().get("title", "")
base_file = globals().get("base", "")
window = [float(value) for value in globals().get("window", "").split(",") if value]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Name the units: key, legend label, colour
categories = [
    ("node", "node cache", "#1f4e9c"),
    ("instance", "instance cache", "#56b4e9"),
    ("miss", "miss trackers (both caches)", "#6a3d9a"),
    ("l1", "L1 port", "#e6ab02"),
    ("table", "ray table", "#e66101"),
    ("stack", "ray stack", "#8c510a"),
    ("transform", "transform (broadcast, side queue, output)", "#b2182b"),
    ("slice0", "FMA slice 0", "#fb8072"),
    ("slice1", "FMA slice 1", "#bc80bd"),
    ("slice2", "FMA slice 2", "#ffff33"),
    ("slice3", "FMA slice 3 and above", "#8dd3c7"),
    ("passthrough", "pass-through", "#1b9e77"),
    ("blas", "BLAS port", "#e7298a"),
    ("csr", "register port", "#66a61e"),
    ("control", "stall, reset synchronizers, top", "#000000"),
    ("clock", "clock tree and clock gates", "#00d0d0"),
    ("hold", "hold buffers", "#b8b8b8"),
    ("repair", "timing repair cells and port buffers", "#707070"),
    ("unknown", "not attributed", "#ff00ff"),
    ("added", "cells that the ECO added", "#ff0000"),
]

units_by_prefix = {
    "u_node_cache": "node",
    "u_instance_cache": "instance",
    "u_l1_port": "l1",
    "u_ray_table": "table",
    "u_ray_stack": "stack",
    "u_transform": "transform",
    "u_passthrough": "passthrough",
    "u_blas_port": "blas",
    "u_csr": "csr",
}
buffer_prefixes = [
    ("clkbuf", "clock"), ("clockgate", "clock"), ("hold", "hold"),
    ("rebuffer", "repair"), ("load_slew", "repair"), ("remap", "repair"), ("split", "repair"),
    ("wire", "repair"), ("gate_clone", "repair"), ("input", "repair"), ("output", "repair"),
    ("scan_out_buffer", "repair"), ("scan_lockup", "control"),
]


# Find a cell's unit from its instance name, or None for logic that synthesis named alone
def unit_of(name):
    match = re.match(r"u_transform\.g_slice\[(\d+)\]", name)
    if match:
        return "slice%d" % min(int(match.group(1)), 3)
    if ".u_miss_tracker." in name:
        return "miss"
    prefix = re.split(r"[.\[]", name, maxsplit=1)[0]
    if prefix in units_by_prefix:
        return units_by_prefix[prefix]
    if prefix.startswith("u_"):
        return "control"
    for start, key in buffer_prefixes:
        if name.startswith(start):
            return key
    if re.match(r"[a-z]\w*\$", name):
        return "control"
    return None


# Label a macro by role, in two short lines that fit a 16.72 um column
def macro_label(name):
    match = re.search(r"g_way\[(\d+)\]\.g_slice\[(\d+)\]", name)
    if name.startswith("u_node_cache") and match:
        return "node", "w%s p%s" % match.groups()
    match = re.search(r"g_tag\[(\d+)\]", name)
    if name.startswith("u_node_cache") and match:
        return "tag", "w%s" % match.group(1)
    match = re.search(r"g_slice\[(\d+)\]", name)
    if name.startswith("u_instance_cache") and match:
        return "inst", "p%s" % match.group(1)
    if name.startswith("u_instance_cache"):
        return "inst", "tag"
    bank = re.search(r"bank\[?(\d+)", name)
    bank = "bank %s" % bank.group(1) if bank else ""
    if ".u_save" in name:
        return "ray save", bank
    if ".u_stack" in name:
        return "short stack", bank
    return name.split(".")[0], ""


# Read cell sizes and output pins from the kit's LEF
sizes = {}
outputs = defaultdict(set)
for lef in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
    master = None
    pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[master].add(pin)
if not sizes:
    raise RuntimeError("region picture: no LEF read under %s" % platform)

# Read die, regions, pins, components and connections from the DEF
units = 1000.0
die = None
regions = []
pins = []
components = {}
net_pins = []
declared = {}
entries = Counter()
section = None
current_net = None
pin_name = None
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
            elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[0] == "-":
            entries[section] += 1
        if section == "REGIONS":
            match = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                regions.append((match.group(1), [float(value) / units for value in match.groups()[1:]]))
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin_name:
                pins.append((pin_name, float(match.group(1)) / units, float(match.group(2)) / units))
        elif section == "NETS":
            if words[0] == "-":
                current_net = []
                net_pins.append(current_net)
            if current_net is not None and not line.lstrip().startswith("+"):
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if not instance.lstrip("-").isdigit():
                        current_net.append((instance.replace("\\", ""), pin))
            if "+" in words or words[-1] == ";":
                current_net = None
if die is None or not components:
    raise RuntimeError("region picture: no die or no components in %s" % def_file)
for name, count in declared.items():
    if entries[name] != count:
        raise RuntimeError("region picture: %s declares %d %s but holds %d" % (def_file, count, name, entries[name]))
print("region picture: %d cells and macros, %d nets, %d pins from %s" % (len(components), len(net_pins), len(pins), def_file))

# Link each cell to the cells it drives
fanout = defaultdict(set)
fanin = defaultdict(set)
for connections in net_pins:
    drivers = [instance for instance, pin in connections
               if instance in components and pin in outputs.get(components[instance][0], ())]
    loads = [instance for instance, pin in connections
             if instance in components and pin not in outputs.get(components[instance][0], ())]
    for driver in drivers:
        fanout[driver].update(loads)
        for load in loads:
            fanin[load].add(driver)

# Give unnamed logic the unit of the nearest named cell that it feeds, else of the nearest that feeds it
# Buffers keep their own colour but pass the search on, so logic behind a repair buffer still finds its unit.
category = {name: unit_of(name) for name in components}
named = {name for name, key in category.items() if key not in (None, "clock", "hold", "repair")}
attributed = {name: category[name] for name in named}
for links in (fanin, fanout):
    queue = deque(sorted(attributed))
    while queue:
        name = queue.popleft()
        for other in sorted(links.get(name, ())):
            if other not in attributed and other not in named:
                attributed[other] = attributed[name]
                queue.append(other)
for name, key in category.items():
    if key is None:
        category[name] = attributed.get(name, "unknown")

# Mark the cells that a base layout lacks, such as those of a functional ECO
if base_file:
    with open(base_file) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    base_names = set(name.replace("\\", "") for name in
                     re.findall(r"^\s*- (\S+) ", text[start:text.index("END COMPONENTS", start)], re.M))
    for name in components:
        if name not in base_names and not components[name][0].startswith(("FILLER", "DECAP")):
            category[name] = "added"
    print("region picture: %d cells are not in %s" % (sum(1 for key in category.values() if key == "added"), base_file))
print("region picture: %d unnamed cells, %d of them attributed by connection"
      % (sum(1 for name in components if unit_of(name) is None),
         sum(1 for name in components if unit_of(name) is None and name in attributed)))


# Report where each unit went: cells, area, median and the box of its middle 80%
def quantile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))]


placed = defaultdict(list)
for name, (master, x, y, orient) in components.items():
    if master.startswith("fakeram"):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    placed[category[name]].append((x + width / 2, y + height / 2, width * height))
print("region picture: %-12s %7s %8s %14s %22s" % ("unit", "cells", "um2", "median x, y", "x 10-90%, y 10-90%"))
for key, label, _ in categories:
    cells = placed.get(key)
    if not cells:
        continue
    xs = [cell[0] for cell in cells]
    ys = [cell[1] for cell in cells]
    print("region picture: %-12s %7d %8.1f %6.1f %6.1f   %5.1f-%5.1f %5.1f-%5.1f" % (
        key, len(cells), sum(cell[2] for cell in cells), quantile(xs, 0.5), quantile(ys, 0.5),
        quantile(xs, 0.1), quantile(xs, 0.9), quantile(ys, 0.1), quantile(ys, 0.9)))

# Sum the half perimeter of each net by the unit of its driver and of most of its loads
pin_places = {name: (x, y) for name, x, y in pins}


def edge_of(x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get) + " pins"


def place_of(instance, pin):
    if instance == "PIN":
        if pin not in pin_places:
            return None
        x, y = pin_places[pin]
        return x, y, edge_of(x, y)
    master, x, y, orient = components[instance]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2, owner[instance]


# Count a buffer with the unit that it serves
owner = {name: attributed.get(name, key) if key in ("clock", "hold", "repair") else key
         for name, key in category.items()}
served = Counter(owner[name] for name, key in category.items() if key == "hold")
print("region picture: hold buffers by unit served: %s" % ", ".join("%s %d" % item for item in served.most_common()))

wire = Counter()
for connections in net_pins:
    points = []
    source = None
    for instance, pin in connections:
        if instance != "PIN" and instance not in components:
            continue
        point = place_of(instance, pin)
        if point is None:
            continue
        driving = instance == "PIN" or pin in outputs.get(components[instance][0], ())
        if driving and source is None:
            source = point[2]
        else:
            points.append(point)
    if source is None or not points:
        continue
    xs = [point[0] for point in points] + [point[0] for point in points[:1]]
    ys = [point[1] for point in points]
    sink = Counter(point[2] for point in points).most_common(1)[0][0]
    driver = [place_of(instance, pin) for instance, pin in connections
              if (instance == "PIN" or instance in components) and place_of(instance, pin)
              and place_of(instance, pin)[2] == source][0]
    xs.append(driver[0])
    ys.append(driver[1])
    wire[(source, sink)] += max(xs) - min(xs) + max(ys) - min(ys)
by_unit = Counter()
for (source, sink), length in wire.items():
    by_unit[sink] += length
across = Counter({pair: length for pair, length in wire.items() if pair[0] != pair[1]})
print("region picture: half-perimeter wire length %.0f um" % sum(wire.values()))
print("region picture: wire by unit of the loads (um): %s"
      % ", ".join("%s %.0f" % item for item in by_unit.most_common()))
print("region picture: wire across units (um): %s"
      % ", ".join("%s to %s %.0f" % (source, sink, length) for (source, sink), length in across.most_common(15)))

# Draw cells by unit, macros as labelled outlines, regions dashed, pins as ticks
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tlas")
layers = {key: layout.layer(100 + index, 0) for index, (key, _, _) in enumerate(categories)}
macro_layer = layout.layer(200, 0)
die_layer = layout.layer(201, 0)
text_layer = layout.layer(202, 0)
region_layer = layout.layer(203, 0)
pin_layer = layout.layer(204, 0)
top.shapes(die_layer).insert(pya.DBox(*die))
for name, box in regions:
    top.shapes(region_layer).insert(pya.DBox(*box))
for name, x, y in pins:
    top.shapes(pin_layer).insert(pya.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))

for name, (master, x, y, orient) in components.items():
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        role, detail = macro_label(name)
        centre = box.center()
        top.shapes(text_layer).insert(pya.DText(role, centre.x - 0.85 * len(role), centre.y + 1.5))
        if detail:
            top.shapes(text_layer).insert(pya.DText(detail, centre.x - 0.85 * len(detail), centre.y - 3.5))
        continue
    top.shapes(layers[category[name]]).insert(box)

# Draw the legend east of the die or the window, one swatch a unit
# A window is drawn at 16 pixels a micron, the die at 4.
frame = window if window else die
scale = 16.0 if window else 4.0
unit = 4.0 / scale
legend_x = frame[2] + 8 * unit
legend_y = frame[3] - 6 * unit
step = 9.0 * unit
shown = [(key, label) for key, label, _ in categories if placed.get(key)]
for row, (key, label) in enumerate(shown):
    y = legend_y - row * step
    top.shapes(layers[key]).insert(pya.DBox(legend_x, y - 2.5 * unit, legend_x + 6 * unit, y + 2.5 * unit))
    top.shapes(text_layer).insert(pya.DText("%s (%d)" % (label, len(placed[key])), legend_x + 9 * unit, y - 2 * unit))
y = legend_y - len(shown) * step
top.shapes(macro_layer).insert(pya.DBox(legend_x, y - 2.5 * unit, legend_x + 6 * unit, y + 2.5 * unit))
top.shapes(text_layer).insert(pya.DText("SRAM macro: node data (way w, part p),", legend_x + 9 * unit, y - 2 * unit))
y -= step * 0.8
top.shapes(text_layer).insert(pya.DText("node tag, instance data and tag (inst),", legend_x + 9 * unit, y - 2 * unit))
y -= step * 0.8
top.shapes(text_layer).insert(pya.DText("ray save, short stack", legend_x + 9 * unit, y - 2 * unit))
y -= step
top.shapes(region_layer).insert(pya.DBox(legend_x, y - 2.5 * unit, legend_x + 6 * unit, y + 2.5 * unit))
top.shapes(text_layer).insert(pya.DText("placement region", legend_x + 9 * unit, y - 2 * unit))
y -= step
top.shapes(pin_layer).insert(pya.DBox(legend_x + 2 * unit, y - unit, legend_x + 4 * unit, y + unit))
top.shapes(text_layer).insert(pya.DText("signal pin", legend_x + 9 * unit, y - 2 * unit))
if title:
    top.shapes(text_layer).insert(pya.DText(title, frame[0], frame[3] + 4 * unit))
legend_width = 125.0 * unit

# Render at 4 pixels a micron
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "7")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("tlas").cell_index(), index)


def add_layer(layer, fill, frame, pattern, width=1, line_style=-1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (layer.layer, layer.datatype, index + 1)
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = pattern
    properties.width = width
    if line_style >= 0:
        properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add_layer(layout.get_info(die_layer), "#000000", "#000000", 1, 1)
for key, _, colour in categories:
    add_layer(layout.get_info(layers[key]), colour, colour, 0)
add_layer(layout.get_info(region_layer), "#000000", "#000000", 1, 1, 2)
add_layer(layout.get_info(macro_layer), "#000000", "#000000", 1, 2)
add_layer(layout.get_info(pin_layer), "#000000", "#000000", 0)
add_layer(layout.get_info(text_layer), "#000000", "#000000", 0)
view.max_hier()
box = pya.DBox(frame[0] - 3 * unit, frame[1] - 3 * unit, frame[2] + legend_width, frame[3] + (12 if title else 3) * unit)
view.zoom_box(box)
view.save_image(out_file, int(round(box.width() * scale)), int(round(box.height() * scale)))
print("region picture: wrote %s" % out_file)
