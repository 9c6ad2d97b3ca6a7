# Static drop map

import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy as np
import pandas as pd

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="ir folder of a sign-off run")
parser.add_argument("--def", dest="def_file", required=True, help="layout DEF with the placed macros")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--scale-mv", type=float, default=14.0, help="drop drawn in full red")
parser.add_argument("--pixel-um", type=float, default=1.0)
parser.add_argument("--zoom", type=int, default=2, help="screen pixels a map pixel")
args = parser.parse_args()
nets = ("VDD", "VSS")


def fail(message):
    print("ir map: FAIL: " + message)
    sys.exit(1)


# Read the supply and the worst drop that the check itself logged
logged = {}
for net in nets:
    log_file = os.path.join(args.ir, net + ".log")
    if not os.path.exists(log_file):
        fail("no %s" % log_file)
    text = open(log_file).read()
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
    power = re.search(r"Total power\s*:\s*(\S+) W", text)
    if not (supply and worst and power):
        fail("%s lacks the supply, worst drop or power line" % log_file)
    logged[net] = (float(supply.group(1)), float(worst.group(1)), float(power.group(1)))

# The ground net's log gives 0 V: take its share of the power net's supply
rail = logged["VDD"][0]
if rail <= 0:
    fail("VDD supply of %s V" % rail)

# Read macro sizes from the kit's LEF
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
sizes = {}
for lef in sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))):
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Read the die and the placed macros
units = 1000.0
die = None
macros = {}
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) / units for value in re.findall(r"-?\d+", line)][:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = float(x) / units, float(y) / units
                macros[name.replace("\\", "")] = (master, x0, y0, x0 + width, y0 + height)
if die is None or not macros:
    fail("no die or no macros in %s" % args.def_file)
print("ir map: die %.2f x %.2f um, %d macros" % (die[2] - die[0], die[3] - die[1], len(macros)))

# Map each net's worst drop per pixel
columns = int(np.ceil((die[2] - die[0]) / args.pixel_um))
rows = int(np.ceil((die[3] - die[1]) / args.pixel_um))
panels = {}
for net in nets:
    supply, logged_worst, power = logged[net]
    pins = pd.read_csv(os.path.join(args.ir, net + ".voltage.csv"))
    pins.columns = [column.strip() for column in pins.columns]
    drop = (rail - pins["Voltage"]) if net == "VDD" else pins["Voltage"]
    pins = pins.assign(drop=drop * 1e3, name=pins["Instance"].str.replace("\\", "", regex=False))
    worst = pins.loc[pins["drop"].idxmax()]

    # The map must show the drop that the check reported
    if abs(worst["drop"] - logged_worst * 1e3) > 0.1:
        fail("%s: worst pin %.2f mV, log %.2f mV" % (net, worst["drop"], logged_worst * 1e3))
    print("%s: %.2f W, worst %.2f mV (%.2f%% of %.2f V) at %s (%.2f, %.2f), mean %.2f mV"
          % (net, power, worst["drop"], 100 * worst["drop"] / 1e3 / rail, rail, worst["name"],
             worst["X location"], worst["Y location"], pins["drop"].mean()))

    # Split macros from standard cells
    on_macro = pins["name"].isin(macros.keys())
    cells = pins[~on_macro]
    cell = cells.loc[cells["drop"].idxmax()]
    print("  standard cells: worst %.2f mV at %s (%.2f, %.2f); 99.9th percentile %.2f mV"
          % (cell["drop"], cell["name"], cell["X location"], cell["Y location"], cells["drop"].quantile(0.999)))
    macro_drop = pins[on_macro].set_index("name")["drop"]
    for master in sorted(set(value[0] for value in macros.values())):
        names = [name for name, value in macros.items() if value[0] == master]
        values = macro_drop.reindex(names)
        if values.isna().any():
            fail("%s: no pin voltage for %s" % (net, ", ".join(values[values.isna()].index)))
        print("  %-16s %2d macros, worst %.2f mV (%s), least %.2f mV"
              % (master, len(names), values.max(), values.idxmax(), values.min()))

    # Paint cells by pixel, then each macro with its own pin's drop
    column = ((cells["X location"] - die[0]) / args.pixel_um).astype(int).clip(0, columns - 1)
    row = ((cells["Y location"] - die[1]) / args.pixel_um).astype(int).clip(0, rows - 1)
    flat = np.full(rows * columns, -1.0)
    np.maximum.at(flat, (row * columns + column).to_numpy(), cells["drop"].to_numpy())
    image = np.where(flat.reshape(rows, columns) < 0, np.nan, flat.reshape(rows, columns))
    for name, (master, x0, y0, x1, y1) in macros.items():
        c0, c1 = int((x0 - die[0]) / args.pixel_um), int((x1 - die[0]) / args.pixel_um)
        r0, r1 = int((y0 - die[1]) / args.pixel_um), int((y1 - die[1]) / args.pixel_um)
        image[r0:r1, c0:c1] = macro_drop[name]
    panels[net] = image

    # Show which layers carry the current at the worst pin
    segments = pd.read_csv(os.path.join(args.ir, net + ".current.csv"))
    segments.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "current"]
    if worst["name"] in macros:
        _, x0, y0, x1, y1 = macros[worst["name"]]
    else:
        x0, y0 = worst["X location"] - 2.7, worst["Y location"] - 2.7
        x1, y1 = x0 + 5.4, y0 + 5.4
    window = segments[(segments["x0"] >= x0) & (segments["x0"] <= x1) & (segments["y0"] >= y0) & (segments["y0"] <= y1)]
    vias = window[window["layer0"] != window["layer1"]]
    print("  current up through the levels over %s:" % worst["name"])
    for (lower, upper), group in vias.groupby(["layer0", "layer1"]):
        print("    %s-%s %5d vias, %.3f mA in all, %.3f mA at most"
              % (lower, upper, len(group), 1e3 * group["current"].abs().sum(), 1e3 * group["current"].abs().max()))

# Colour: blue at no drop, through green and yellow to red at the scale, white above it
def colour(values):
    share = np.nan_to_num(np.clip(values / args.scale_mv, 0, 1))
    stops = np.array([[40, 60, 170], [40, 170, 90], [240, 220, 40], [215, 30, 30]], float)
    position = share * (len(stops) - 1)
    index = np.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - index)[..., None]
    rgb = stops[index] * (1 - fraction) + stops[index + 1] * fraction
    rgb[values > args.scale_mv] = 255
    rgb[np.isnan(values)] = 200
    return rgb.astype(np.uint8)


# Stack the panels, VDD above VSS, north up, with macro outlines
gap = 12
bar = 16
height = 2 * rows + gap + bar + gap
canvas = np.full((height, columns, 3), 255, np.uint8)
for index, net in enumerate(nets):
    top = index * (rows + gap)
    canvas[top:top + rows] = colour(panels[net])[::-1]
    for master, x0, y0, x1, y1 in macros.values():
        c0 = int((x0 - die[0]) / args.pixel_um)
        c1 = min(int((x1 - die[0]) / args.pixel_um), columns - 1)
        r0 = top + rows - 1 - min(int((y1 - die[1]) / args.pixel_um), rows - 1)
        r1 = top + rows - 1 - int((y0 - die[1]) / args.pixel_um)
        canvas[r0:r1 + 1, [c0, c1]] = 0
        canvas[[r0, r1], c0:c1 + 1] = 0
canvas[2 * rows + 2 * gap:2 * rows + 2 * gap + bar] = colour(np.linspace(0, args.scale_mv * 1.05, columns))[None]

# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


canvas = canvas.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
height, columns = canvas.shape[:2]
raw = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(args.out, "wb") as handle:
    handle.write(png)
print("ir map: wrote %s (%d x %d px, %.2f um a map pixel, full red at %.1f mV)"
      % (args.out, columns, height, args.pixel_um, args.scale_mv))
