# Signal wire use by layer

import argparse
import re
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--square-um", type=float, default=10.0)
parser.add_argument("--layers", default="M5 M6 M7")
args = parser.parse_args()

# Track pitches of the kit's routing layers
pitches = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
layers = args.layers.split()
for layer in layers:
    if layer not in pitches:
        print("layer use: FAIL: no pitch for %s" % layer)
        sys.exit(1)

# Sum the routed length of every signal net by layer and square
units = 1000.0
die = None
grids = {}
lengths = {}
inside = False
segment = re.compile(r"(?:ROUTED|NEW) (M\d)(?: \d+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) / units for value in re.findall(r"-?\d+", line)][:4]
            columns = int(np.ceil((die[2] - die[0]) / args.square_um))
            rows = int(np.ceil((die[3] - die[1]) / args.square_um))
            grids = {layer: np.zeros((rows, columns)) for layer in layers}
        elif line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            for match in segment.finditer(line):
                layer, x0, y0, x1, y1 = match.groups()
                x0, y0 = float(x0) / units, float(y0) / units
                x1 = x0 if x1 == "*" else float(x1) / units
                y1 = y0 if y1 == "*" else float(y1) / units
                length = abs(x1 - x0) + abs(y1 - y0)
                lengths[layer] = lengths.get(layer, 0.0) + length
                if layer in grids and length > 0:
                    steps = max(1, int(length))
                    for step in range(steps):
                        x = x0 + (x1 - x0) * (step + 0.5) / steps - die[0]
                        y = y0 + (y1 - y0) * (step + 0.5) / steps - die[1]
                        row = min(int(y / args.square_um), rows - 1)
                        column = min(int(x / args.square_um), columns - 1)
                        grids[layer][row, column] += length / steps
if die is None or not lengths:
    print("layer use: FAIL: no die or no routed signal wire in %s" % args.def_file)
    sys.exit(1)

# Report length by layer, then track use over squares
total = sum(lengths.values())
print("layer use: %.0f um of signal wire in %s" % (total, args.def_file))
for layer in sorted(lengths):
    print("  %-3s %9.0f um  %5.1f%%" % (layer, lengths[layer], 100 * lengths[layer] / total))
for layer in layers:
    use = grids[layer] / (args.square_um / pitches[layer] * args.square_um)
    row, column = np.unravel_index(np.argmax(use), use.shape)
    print("  %s over %.0f um squares: mean %.1f%% of the tracks, at most %.1f%% at x %.0f, y %.0f um; %d squares over 50%%"
          % (layer, args.square_um, 100 * use.mean(), 100 * use.max(), die[0] + column * args.square_um,
             die[1] + row * args.square_um, (use > 0.5).sum()))
