#!/usr/bin/env python3
"""Abstract check against the floorplan's pins"""

import argparse
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PINS = ["VDD", "VSS"]
TOLERANCE = 0.0015


def read_def_pins(path):
    """Return the die size and {pin: (layer, rect)} of the signal pins, in um."""
    units = None
    die = None
    pins = {}
    name = layer = shape = None
    special = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("END PINS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = words[1]
                special = "SPECIAL" in words
                layer = shape = None
            elif words[:2] == ["+", "LAYER"] and not special:
                layer = words[2]
                numbers = [float(value) / units for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                shape = numbers[:4]
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED") and not special and layer:
                x, y = float(words[3]) / units, float(words[4]) / units
                if words[6] != "N":
                    sys.exit("check_abstract: pin %s has orientation %s, only N is read" % (name, words[6]))
                pins[name] = (layer, (x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
    if die is None:
        sys.exit("check_abstract: no DIEAREA in %s" % path)
    return die, pins


def read_lef(path, macro):
    """Return the size, {pin: [(layer, rect)]} and {layer: [rect]} of the obstructions."""
    size = None
    pins = {}
    obstructions = {}
    inside = False
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pins[pin].append((layer, rect))
    if size is None:
        sys.exit("check_abstract: no MACRO %s with a SIZE in %s" % (macro, path))
    return size, pins, obstructions


def read_spacings(path):
    """Return {layer: minimum spacing} of the routing layers in a technology LEF."""
    spacings = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif len(words) == 2 and words[0] == "SPACING" and layer and layer not in spacings:
                spacings[layer] = float(words[1])
    return spacings


def on_edge(rect, size):
    x1, y1, x2, y2 = rect
    return x1 <= TOLERANCE or y1 <= TOLERANCE or x2 >= size[0] - TOLERANCE or y2 >= size[1] - TOLERANCE


def uncovered(rects, pins, size, step, clearance):
    """Return points on rows across the outline that neither an obstruction nor a pin with its clearance covers."""
    shapes = sorted([(rect[1], rect[3], rect[0], rect[2]) for rect in rects]
                    + [(pin[1] - clearance, pin[3] + clearance, pin[0] - clearance, pin[2] + clearance)
                       for pin in pins])
    found = []
    active = []
    next_shape = 0
    y = step / 2
    while y < size[1]:
        # Sweep the rows upwards, keeping the shapes that span the row
        while next_shape < len(shapes) and shapes[next_shape][0] <= y:
            active.append(shapes[next_shape])
            next_shape += 1
        active = [shape for shape in active if shape[1] >= y]
        reach = 0.0
        for _, _, low, high in sorted(active, key=lambda shape: shape[2]):
            if low > reach + TOLERANCE:
                break
            reach = max(reach, high)
        if reach < size[0] - TOLERANCE:
            found.append((reach, y))
        y += step
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' spacing")
    parser.add_argument("--macro", default="tlas")
    parser.add_argument("--step", type=float, default=0.012, help="row pitch of the coverage scan, um")
    args = parser.parse_args()

    print("check_abstract: reading %s" % args.def_file)
    die, def_pins = read_def_pins(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef, args.macro)
    spacings = read_spacings(args.tech)
    failures = []

    # Outline
    if abs(size[0] - die[0]) > TOLERANCE or abs(size[1] - die[1]) > TOLERANCE:
        failures.append("outline %.3f x %.3f, the DEF's die is %.3f x %.3f" % (size + die))

    # Signal pins: present, same layer and place, on the edge
    print("check_abstract: %d signal pins in the DEF, %d pins in the abstract" % (len(def_pins), len(lef_pins)))
    for name, (layer, rect) in sorted(def_pins.items()):
        shapes = lef_pins.get(name)
        if not shapes:
            failures.append("pin %s is missing" % name)
            continue
        layers = sorted({shape_layer for shape_layer, _ in shapes})
        if layers != [layer]:
            failures.append("pin %s is on %s, the floorplan puts it on %s" % (name, ",".join(layers), layer))
            continue
        if not any(all(abs(a - b) <= TOLERANCE for a, b in zip(shape, rect)) for _, shape in shapes):
            failures.append("pin %s is not where the floorplan puts it" % name)
        for _, shape in shapes:
            if not on_edge(shape, size):
                failures.append("pin %s is off the edge at %s" % (name, " ".join("%.3f" % v for v in shape)))
    for name in sorted(set(lef_pins) - set(def_pins) - set(SUPPLY_PINS)):
        failures.append("pin %s is not in the DEF" % name)

    # Supply pins: the straps on M8 and M9
    for name in SUPPLY_PINS:
        layers = {layer for layer, _ in lef_pins.get(name, [])}
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                failures.append("supply pin %s has no shape on %s" % (name, layer))

    # Obstructions: M1 to M7 covered apart from the pins, nothing on M8 and M9
    for layer in SUPPLY_LAYERS:
        if layer in obstructions:
            failures.append("%s is obstructed by %d rectangles, it must stay open to the parent"
                            % (layer, len(obstructions[layer])))
    for layer in SIGNAL_LAYERS:
        pins = [rect for shapes in lef_pins.values() for shape_layer, rect in shapes if shape_layer == layer]
        # A pin may keep the layer's spacing free around it, and no more
        holes = uncovered(obstructions.get(layer, []), pins, size, args.step, spacings[layer] + TOLERANCE)
        if holes:
            failures.append("%s is not obstructed at %d points, the first at (%.3f, %.3f)"
                            % ((layer, len(holes)) + holes[0]))
        else:
            print("check_abstract: %s obstructed over the outline apart from %d pins" % (layer, len(pins)))

    for failure in failures[:40]:
        print("FAIL abstract: %s" % failure)
    if len(failures) > 40:
        print("FAIL abstract: %d more" % (len(failures) - 40))
    if failures:
        return 1
    print("check_abstract PASS: %d pins on their edges and layers, M1 to M7 obstructed, M8 and M9 open"
          % len(def_pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
