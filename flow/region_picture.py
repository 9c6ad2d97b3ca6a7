# Region picture

import glob
import os
import re

import pya

# Inputs given with -rd
def_file = globals()["def"]
out_file = globals()["out"]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Region of each top-level instance, with its colour and label
regions = [
    ("node cache", "#2f6fc8", "#b9cdea", ["u_node_cache"]),
    ("centre", "#d9790f", "#f0d2ad", ["u_instance_cache", "u_ray_stack", "u_ray_table", "u_l1_port"]),
    ("corridor", "#1f8a47", "#b5dcc2", ["u_passthrough"]),
    ("transform", "#b8233c", "#ebb8c0", ["u_transform", "u_blas_port"]),
]
other_colour = "#9a9a9a"
macro_colour = "#000000"

# Read the cell and macro sizes from the kit's LEF
sizes = {}
for lef in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# Read the placed components, leaving out fill, decap and taps
units = 1000.0
die = None
components = []
with open(def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
                name, master, x, y, orient = match.groups()
                components.append((name.lstrip("\\"), master, float(x) / units, float(y) / units, orient))
print("region picture: %d cells and macros from %s" % (len(components), def_file))

# Mark the region borders: the corridor from the stage regions, and the node cache's
# east edge midway between its macros and the centre's
corridor = None
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*- tex_stage_\w+ \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
        if match:
            corridor = (float(match.group(1)) / units, float(match.group(2)) / units)
            break
        if line.startswith("COMPONENTS"):
            break
macro_edges = {"node cache": [], "centre": []}
for name, master, x, y, orient in components:
    if master.startswith("fakeram"):
        width = sizes[master][1] if orient in ("E", "W", "FE", "FW") else sizes[master][0]
        if name.startswith("u_node_cache."):
            macro_edges["node cache"].append(x + width)
        elif name.startswith("u_instance_cache.") or name.startswith("u_ray"):
            macro_edges["centre"].append(x)
borders = [(max(macro_edges["node cache"]) + min(macro_edges["centre"])) / 2]
if corridor:
    borders += list(corridor)
# Draw the cells that carry a module's name in its colour, the cells that synthesis and
# repair named alone in their region's pale colour, and the macros as outlines
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tlas")
strong = {}
pale = {}
for index, (label, _, _, _) in enumerate(regions):
    strong[label] = layout.layer(100 + index, 0)
    pale[label] = layout.layer(110 + index, 0)
other_layer = layout.layer(120, 0)
macro_layer = layout.layer(200, 0)
die_layer = layout.layer(201, 0)
label_layer = layout.layer(202, 0)
border_layer = layout.layer(203, 0)
top.shapes(die_layer).insert(pya.DBox(*die))
for x in borders:
    top.shapes(border_layer).insert(pya.DBox(x - 0.25, die[1], x + 0.25, die[3]))
edges = [die[0]] + borders + [die[2]]
for name, master, x, y, orient in components:
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        continue
    layer = None
    for label, _, _, prefixes in regions:
        if any(name.startswith(prefix + ".") or name.startswith(prefix + "[") for prefix in prefixes):
            layer = strong[label]
            break
    if layer is None and not name.startswith("u_"):
        band = sum(1 for edge in edges[1:-1] if x + width / 2 > edge)
        layer = pale[regions[band][0]]
    top.shapes(layer if layer is not None else other_layer).insert(box)

# Label each region at the top of its band
edges = [die[0]] + borders + [die[2]]
for (label, _, _, _), low, high in zip(regions, edges, edges[1:]):
    top.shapes(label_layer).insert(pya.DText(label, (low + high) / 2 - 3.5 * len(label) / 2, die[3] - 9))

# Render: filled cells, open macro outlines, labels in the default font
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("tlas").cell_index(), index)


def add_layer(layer, fill, frame, pattern, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (layer.layer, layer.datatype, index + 1)
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for label, colour, pale_colour, _ in regions:
    add_layer(layout.get_info(pale[label]), pale_colour, pale_colour, 0)
for label, colour, pale_colour, _ in regions:
    add_layer(layout.get_info(strong[label]), colour, colour, 0)
add_layer(layout.get_info(other_layer), other_colour, other_colour, 0)
add_layer(layout.get_info(macro_layer), macro_colour, macro_colour, 1, 2)
add_layer(layout.get_info(die_layer), macro_colour, macro_colour, 1, 1)
add_layer(layout.get_info(border_layer), "#303030", "#303030", 0)
add_layer(layout.get_info(label_layer), "#000000", "#000000", 0)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(out_file, 900, 610)
print("region picture: wrote %s" % out_file)
