#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

# Targets of the specification
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
HALO = 2.0
MIN_CHANNEL = 10.0
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL_LAYERS = {"M2", "M4", "M6"}
VERTICAL_LAYERS = {"M3", "M5", "M7"}
MACROS = {"fakeram_256x128": 12, "fakeram7_256x32": 3, "fakeram7_64x256": 2}
SOUTH_EAST_SPAN = 40.0
CHAINS = 8
CHAIN_BALANCE = 0.02
SYNC_FIRST_STAGE = re.compile(r"sync\.first_stage")
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")

# Port edges: pattern, edge
PORT_EDGES = [
    (r"trv_", "W"),
    (r"l1_", "N"),
    (r"tex_in_data", "N"),
    (r"tex_out_data", "S"),
    (r"blas_", "E"),
    (r"reg_|scan_|test_mode", "SE"),
    (r"clk$|rst_n$", "S centre"),
]

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def plain(name):
    return name.replace("\\", "")


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = layout["dbu"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = [int(value) / dbu for value in die.groups()]
    layout["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append((int(x) / dbu, int(y) / dbu, int(count_x) * int(step_x) / dbu, int(count_y)))
    layout["components"] = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
                component["orient"] = words[index + 5]
                component["status"] = word
            if word == "HALO":
                component["halo"] = [int(value) / dbu for value in words[index + 1:index + 5]]
        layout["components"][plain(words[1])] = component
    layout["pins"] = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"layers": [], "placed": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            if word in ("PLACED", "FIXED", "FIRM") and words[index + 1] == "(":
                pin["placed"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
            if word == "USE":
                pin["use"] = words[index + 1]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
        layout["pins"][plain(words[1])] = pin
    layout["nets"] = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((plain(words[index + 1]), plain(words[index + 2])))
            index += 4
        layout["nets"][plain(words[1])] = connections
    return layout


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def master_area(masters, name):
    width, height = masters[name]["size"]
    return width * height


def check_outline(layout, masters, floorplan_stage):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
          "outline %.3f x %.3f um, width over height %.3f (target %.1f)" % (width, height, ratio, ASPECT_RATIO))
    core_area = sum(length * 0.27 * count for x, y, length, count in layout["rows"])
    rows = layout["rows"]
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] for row in rows)
    core_y1 = max(row[1] + 0.27 * row[3] for row in rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            check(False, "master %s of a component is in no LEF read" % component["master"])
            return
        if not master["class"].startswith("CORE SPACER") and "FILL" not in component["master"]:
            used += master_area(masters, component["master"])
    utilization = 100.0 * used / core_area
    if floorplan_stage:
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              "utilization %.2f%% of the core, cells, taps and macros (target %.0f%% +- %.0f)"
              % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
    else:
        print("info  utilization %.2f%% of the core after placement" % utilization)
    return (core_x0, core_y0, core_x1, core_y1)


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def check_macros(layout, masters, core):
    macros = {name: component for name, component in layout["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    counts = {}
    for component in macros.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    check(counts == MACROS, "macros by master %s (expected %s)" % (counts, MACROS))
    boxes = {}
    unplaced, turned, loose, outside, small_halo = [], [], [], [], []
    for name, component in sorted(macros.items()):
        if component["placed"] is None:
            unplaced.append(name)
            continue
        boxes[name] = macro_box(component, masters)
        if component["orient"] not in ORIENTATIONS:
            turned.append("%s %s" % (name, component["orient"]))
        if component.get("status") not in ("FIXED", "FIRM"):
            loose.append(name)
        if component["halo"] is not None and min(component["halo"]) < HALO - 1e-3:
            small_halo.append(name)
        x0, y0, x1, y1 = boxes[name]
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            outside.append(name)
    check(not unplaced, "every macro is placed %s" % unplaced[:3])
    check(not turned, "macro orientations are R0, MX, MY or R180 %s" % turned[:3])
    check(not loose, "macros are fixed %s" % loose[:3])
    check(not outside, "macros lie inside the core %s" % outside[:3])
    check(not small_halo, "halos written in the layout are at least %.0f um %s" % (HALO, small_halo[:3]))

    # Overlaps and rows inside the keep-out
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if min(boxes[a][2], boxes[b][2]) - max(boxes[a][0], boxes[b][0]) > 1e-3
                and min(boxes[a][3], boxes[b][3]) - max(boxes[a][1], boxes[b][1]) > 1e-3]
    check(not overlaps, "macros overlap nothing %s" % (overlaps[:3] if overlaps else ""))
    intruding = []
    for x, y, length, count in layout["rows"]:
        for name, (x0, y0, x1, y1) in boxes.items():
            if (min(x + length, x1 + HALO) - max(x, x0 - HALO) > 0.06
                    and min(y + 0.27 * count, y1 + HALO) - max(y, y0 - HALO) > 0.06):
                intruding.append(name)
    check(not intruding, "no row within %.0f um of a macro %s" % (HALO, sorted(set(intruding))[:3] if intruding else ""))

    # Channels in front of each macro's pin edge
    channels = {}
    for name in names:
        x0, y0, x1, y1 = boxes[name]
        facing_west = layout["components"][name]["orient"] in ("N", "FS")
        beside = [other for other in names if other != name
                  and min(y1, boxes[other][3]) - max(y0, boxes[other][1]) > 1e-3]
        if facing_west:
            channels[name] = x0 - max([boxes[other][2] for other in beside if boxes[other][2] <= x0 + 1e-3] + [core[0]])
        else:
            channels[name] = min([boxes[other][0] for other in beside if boxes[other][0] >= x1 - 1e-3] + [core[2]]) - x1
    narrow = ["%s %.2f um" % (name, width) for name, width in sorted(channels.items()) if width < MIN_CHANNEL - 1e-3]
    check(not narrow, "macro pins face channels of at least %.0f um (narrowest %.2f) %s"
          % (MIN_CHANNEL, min(channels.values()) if channels else 0.0, narrow[:3]))


def pin_edge(point, die):
    x, y = point
    x0, y0, x1, y1 = die
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    return min(distances, key=distances.get)


def check_pins(layout):
    die = layout["die"]
    x0, y0, x1, y1 = die
    wrong = {}
    bad_layers = []
    unplaced = []
    for name, pin in sorted(layout["pins"].items()):
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            unplaced.append(name)
            continue
        edge = pin_edge(pin["placed"], die)
        for pattern, expected in PORT_EDGES:
            if re.match(pattern, name):
                if expected == "SE":
                    good = edge == "E" and pin["placed"][1] - y0 <= SOUTH_EAST_SPAN + 1e-3
                elif expected == "S centre":
                    good = edge == "S" and abs(pin["placed"][0] - (x0 + x1) / 2) <= 0.05 * (x1 - x0)
                else:
                    good = edge == expected
                if not good:
                    wrong.setdefault(expected, []).append("%s (%s)" % (name, edge))
                break
        else:
            wrong.setdefault("an interface", []).append(name)
        for layer in pin["layers"]:
            allowed = HORIZONTAL_LAYERS if edge in ("W", "E") else VERTICAL_LAYERS
            if layer not in allowed or layer not in SIGNAL_LAYERS:
                bad_layers.append("%s on %s at the %s edge" % (name, layer, edge))
    check(not unplaced, "every signal pin is placed %s" % (unplaced[:3] if unplaced else ""))
    for pattern, expected in PORT_EDGES:
        misplaced = wrong.get(expected, [])
        check(not misplaced, "pins %s on the %s edge %s" % (pattern, expected, misplaced[:3] if misplaced else ""))
    check("an interface" not in wrong, "every pin belongs to an interface %s" % wrong.get("an interface", [])[:3])
    check(not bad_layers, "pins on layers of their edge's direction within M2 to M7 %s" % bad_layers[:3])


def check_settings(settings):
    check(settings.get("signal_layers") == "M2-M7", "signal routing layers %s (M2-M7)" % settings.get("signal_layers"))
    clock = settings.get("clock_layers", "")
    low, _, high = clock.partition("-")
    check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "clock routing layers %s within M2-M7" % clock)
    check(settings.get("target_utilization") == "0.62", "floorplan utilization setting %s (0.62)" % settings.get("target_utilization"))
    check(settings.get("aspect_ratio") == "1.5", "floorplan aspect setting %s (1.5)" % settings.get("aspect_ratio"))
    halo = float(settings.get("macro_halo", "0"))
    check(halo >= HALO, "macro halo setting %.1f um (at least %.0f)" % (halo, HALO))
    channel = float(settings.get("min_channel", "0"))
    check(channel >= MIN_CHANNEL, "channel setting %.1f um (at least %.0f)" % (channel, MIN_CHANNEL))


def trace_back(layout, masters, drivers, inst, pin):
    """Follow a pin's net back through buffers and inverters to its source"""
    for _ in range(64):
        source = drivers.get((inst, pin))
        if source is None:
            return None
        if source[0] == "PIN":
            return source
        master = masters[layout["components"][source[0]]["master"]]
        if PASS_CELLS.match(layout["components"][source[0]]["master"]):
            inputs = [name for name, direction in master["pins"].items() if direction == "INPUT"]
            inst, pin = source[0], inputs[0]
            continue
        return source
    return None


def check_chains(layout, masters, chain_file):
    drivers = {}
    for net, connections in layout["nets"].items():
        source = None
        for inst, pin in connections:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    source = (inst, pin)
            elif inst in layout["components"]:
                direction = masters[layout["components"][inst]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    source = (inst, pin)
        for inst, pin in connections:
            if source and (inst, pin) != source:
                drivers[(inst, pin)] = source

    chains = {}
    with open(chain_file) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, kind, name = line.split()
            chains.setdefault(int(chain), []).append((int(position), kind, plain(name)))
    check(sorted(chains) == list(range(CHAINS)), "%d scan chains listed (%d expected)" % (len(chains), CHAINS))
    lengths = [sum(1 for element in chains[chain] if element[1] == "flop") for chain in sorted(chains)]
    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = (max(lengths) - min(lengths)) / mean
        check(spread <= CHAIN_BALANCE, "chain lengths %s differ by %.2f%% (at most %.0f%%)"
              % (lengths, 100 * spread, 100 * CHAIN_BALANCE))

    scan_flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDFH")}
    listed = {element[2] for chain in chains.values() for element in chain if element[1] == "flop"}
    check(listed == scan_flops, "every scan flop is in exactly one chain (%d listed, %d placed)" % (len(listed), len(scan_flops)))

    broken = []
    for chain, elements in sorted(chains.items()):
        elements.sort()
        expected = ("PIN", "scan_in[%d]" % chain)
        for position, kind, name in elements:
            pin = "SI" if kind == "flop" else "D"
            source = trace_back(layout, masters, drivers, name, pin)
            if source != expected:
                broken.append("chain %d position %d %s.%s from %s" % (chain, position, name, pin, source))
            expected = (name, "QN" if kind == "flop" else "Q")
        out_source = trace_back(layout, masters, drivers, "PIN", "scan_out[%d]" % chain)
        if out_source != expected:
            broken.append("chain %d scan_out from %s, tail %s" % (chain, out_source, expected))
        tail = elements[-1][2]
        check(not SYNC_FIRST_STAGE.search(tail), "chain %d ends on %s, no synchronizer's first stage" % (chain, tail))
    check(not broken, "chains are stitched from scan_in to scan_out as listed %s" % broken[:3])

    enables = [name for name, component in layout["components"].items()
               if component["master"].startswith(("SDFH", "ICG"))]
    off_tree = [name for name in enables
                if trace_back(layout, masters, drivers, name, "SE") != ("PIN", "scan_en")]
    check(not off_tree, "every scan flop and clock gate takes SE from scan_en (%d of %d not) %s"
          % (len(off_tree), len(enables), off_tree[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(platform, name + ".lef") for name in MACROS]
    print("check %s" % args.def_file)
    masters = read_lef_masters(lefs)
    layout = read_def(args.def_file)
    print("read %d components, %d pins, %d nets" % (len(layout["components"]), len(layout["pins"]), len(layout["nets"])))

    core = check_outline(layout, masters, not args.placed)
    if core:
        check_macros(layout, masters, core)
    check_pins(layout)
    check_settings(read_settings(args.settings))
    if args.placed:
        if not args.chains or not os.path.exists(args.chains):
            check(False, "scan chain list %s exists" % args.chains)
        else:
            check_chains(layout, masters, args.chains)

    if failures:
        print("FLOORPLAN CHECK FAILED: %d item(s)" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
