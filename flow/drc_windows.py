# DRC window coverage

import argparse
import glob
import os
import re
import sys

import pya


def fail(message):
    print("drc-windows FAIL: %s" % message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--columns", type=int, default=31)
parser.add_argument("--rows", type=int, default=21)
parser.add_argument("--map", help="write the window map here")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, as SEED=FOLDER")
args = parser.parse_args()

# Read the die from the DEF header
die = None
units = None
try:
    with open(args.def_file) as text:
        for line in text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
except OSError as error:
    fail("cannot read %s: %s" % (args.def_file, error.strerror))
if die is None or units is None:
    fail("no DIEAREA or UNITS in %s" % args.def_file)
width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units
column_width = width / args.columns
row_height = height / args.rows
print("drc-windows: die %.2f x %.2f um, %d x %d windows of %.3f x %.3f um"
      % (width, height, args.columns, args.rows, column_width, row_height))

# Place each window of a run by the centre of its clipped shapes
# A window is cut with a margin, and cells that it crosses keep their full
# outline, so only the boxes of layers that fit a window are used.
drawn = {}
for run in args.runs:
    if "=" not in run:
        fail("a run is given as SEED=FOLDER, not %s" % run)
    seed, folder = run.split("=", 1)
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        fail("no window*.gds in %s" % folder)
    windows = set()
    for path in files:
        layout = pya.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail("cannot read %s: %s" % (path, error))
        if len(layout.top_cells()) != 1:
            fail("%s has %d top cells" % (path, len(layout.top_cells())))
        top = layout.top_cells()[0]
        boxes = []
        for layer in layout.layer_indexes():
            box = top.bbox_per_layer(layer).to_dtype(layout.dbu)
            if not box.empty() and box.width() < 1.3 * column_width and box.height() < 1.3 * row_height:
                boxes.append(box)
        if not boxes:
            fail("%s holds no shape that fits one window" % path)
        centre_x = (min(box.left for box in boxes) + max(box.right for box in boxes)) / 2
        centre_y = (min(box.bottom for box in boxes) + max(box.top for box in boxes)) / 2
        column = int(centre_x // column_width)
        row = int(centre_y // row_height)
        if not (0 <= column < args.columns and 0 <= row < args.rows):
            fail("%s lies outside the die" % path)
        windows.add((column, row))
    if len(windows) != len(files):
        fail("%s: %d window files give %d distinct windows" % (folder, len(files), len(windows)))
    new = windows - set(drawn)
    for window in windows:
        drawn.setdefault(window, []).append(seed)
    print("drc-windows: seed %s, %d windows, %d not drawn before, %d of %d drawn so far"
          % (seed, len(windows), len(new), len(drawn), args.columns * args.rows))

# Map of the die, north up: the number of draws of each window
if args.map:
    with open(args.map, "w") as output:
        for row in reversed(range(args.rows)):
            cells = []
            for column in range(args.columns):
                count = len(drawn.get((column, row), []))
                cells.append("." if count == 0 else (str(count) if count < 10 else "+"))
            output.write("%2d %s\n" % (row, " ".join(cells)))
        output.write("   " + " ".join(str(column % 10) for column in range(args.columns)) + "\n")

missing = args.columns * args.rows - len(drawn)
print("drc-windows: %d of %d windows drawn, %d never" % (len(drawn), args.columns * args.rows, missing))
if missing:
    print("drc-windows FAIL: %d windows were never drawn" % missing)
    sys.exit(1)
print("drc-windows PASS")
