# DRC window coverage

import argparse
import glob
import json
import math
import os
import re
import sys

import pya


def fail(message):
    print("drc-windows FAIL: %s" % message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
parser.add_argument("--map", help="write the window map here")
parser.add_argument("--exact", action="store_true", help="count the shapes left out for every window, not only on a close vote")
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

# Split the die as the sign-off does
# The sign-off rounds the number of windows up on each axis, so a window is a
# little under the nominal size (31 x 21 on a 301.32 x 200.88 um die, 30 x 20
# on 294.03 x 196.02 um). Every run's report is held to the same count below.
width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units
columns = math.ceil(width / args.window - 1e-9)
rows = math.ceil(height / args.window - 1e-9)
column_width = width / columns
row_height = height / rows
total = columns * rows
print("drc-windows: die %.2f x %.2f um, %d x %d windows of %.3f x %.3f um"
      % (width, height, columns, rows, column_width, row_height))


# Read the run's own account of its draw
def drc_report(folder):
    path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    try:
        with open(path) as text:
            report = json.load(text)
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("no drc check in %s (%s)" % (path, error))
    for note in check.get("notes", []):
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return path, check.get("status"), int(match.group(1)), int(match.group(2))
    fail("%s gives no window count in its drc notes" % path)


# Place each window of a run on the grid
# A window is cut with a margin, and shapes that it crosses are kept whole
# (cells, rails and straps), so its file holds shapes beyond its own square.
# The boxes of the layers that fit one window vote with their area. Where the
# vote is close, as for a window over a macro whose only cells sit at its
# edge, the window is taken as the one whose square, widened by the reach of a
# cell, leaves out the fewest shapes. A tap cell of the next window can still
# come along, so a few shapes outside are accepted where every other window
# leaves out many more.
reach = 3.0


def place(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (path, len(layout.top_cells())))
    top = layout.top_cells()[0]

    # First guess from the layers that fit one window
    votes = {}
    regions = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty() or box.width() > 1.3 * column_width or box.height() > 1.3 * row_height:
            continue
        window = (int(box.center().x // column_width), int(box.center().y // row_height))
        votes[window] = votes.get(window, 0.0) + box.area()
        region = pya.Region(top.begin_shapes_rec(layer))
        region.merged_semantics = False
        regions.append(region)
    if not votes:
        fail("%s holds no shape that fits one window" % path)
    guess = max(votes, key=votes.get)
    if votes[guess] >= 0.95 * sum(votes.values()) and not args.exact:
        return guess, None

    # Count the shapes left out by each window around the guess
    left_out = {}
    for column in range(guess[0] - 1, guess[0] + 2):
        for row in range(guess[1] - 1, guess[1] + 2):
            if not (0 <= column < columns and 0 <= row < rows):
                continue
            square = pya.DBox(column * column_width - reach, row * row_height - reach,
                              (column + 1) * column_width + reach, (row + 1) * row_height + reach)
            area = pya.Region(square.to_itype(layout.dbu))
            left_out[(column, row)] = sum(region.not_interacting(area).count() for region in regions)
    ranked = sorted(left_out, key=left_out.get)
    best, second = ranked[0], ranked[1]
    if left_out[best] * 4 >= left_out[second]:
        fail("%s fits windows %d,%d and %d,%d alike (%d and %d shapes left out)"
             % (path, best[0], best[1], second[0], second[1], left_out[best], left_out[second]))
    return best, left_out[best]


drawn = {}
seeds = []
for run in args.runs:
    if "=" not in run:
        fail("a run is given as SEED=FOLDER, not %s" % run)
    seed, folder = run.split("=", 1)
    if seed in seeds:
        fail("seed %s is given twice" % seed)
    seeds.append(seed)
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        fail("no window*.gds in %s" % folder)

    # Check the run against its report
    report, status, checked, die_windows = drc_report(folder)
    if status != "pass":
        fail("seed %s: the drc check is '%s' in %s" % (seed, status, report))
    if die_windows != total:
        fail("seed %s: the run split the die into %d windows, not %d" % (seed, die_windows, total))
    if checked != len(files):
        fail("seed %s: the run checked %d windows, but %s holds %d" % (seed, checked, folder, len(files)))

    placed = [place(path) for path in files]
    windows = set(window for window, _ in placed)
    if len(windows) != len(files):
        fail("%s: %d window files give %d distinct windows" % (folder, len(files), len(windows)))
    new = windows - set(drawn)
    for window in windows:
        drawn.setdefault(window, []).append(seed)
    counted = [count for _, count in placed if count is not None]
    print("drc-windows: seed %s, %d windows, %d not drawn before, %d of %d drawn so far, %d placed by shapes left out (at most %d)"
          % (seed, len(windows), len(new), len(drawn), total, len(counted), max(counted, default=0)))

# Map of the die, north up: the number of draws of each window
missing = total - len(drawn)
summary = "%d of %d windows drawn in %d draws (seeds %s), %d never" % (len(drawn), total, len(seeds), " ".join(seeds), missing)
if args.map:
    with open(args.map, "w") as output:
        output.write("%s\n" % summary)
        for row in reversed(range(rows)):
            cells = []
            for column in range(columns):
                count = len(drawn.get((column, row), []))
                cells.append("." if count == 0 else (str(count) if count < 10 else "+"))
            output.write("%2d %s\n" % (row, " ".join(cells)))
        output.write("   " + " ".join(str(column % 10) for column in range(columns)) + "\n")

print("drc-windows: %s" % summary)
if 0 < missing <= 50:
    never = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in drawn)
    print("drc-windows: never drawn (column, row): %s" % " ".join("%d,%d" % window for window in never))
if missing:
    print("drc-windows FAIL: %d windows were never drawn" % missing)
    sys.exit(1)
print("drc-windows PASS")
