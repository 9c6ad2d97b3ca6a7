#!/usr/bin/env python3
"""Unit sizes of the synthesized netlist"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter, defaultdict, deque

ARRAY_BITS = 500


class InputError(Exception):
    pass


def progress(message):
    print(f"unit-sizes: {message}", file=sys.stderr, flush=True)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# Read cell areas, pin directions, clock pins, flops and clock gates
def read_liberty(paths):
    cells = {}
    group = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?$")
    for path in paths:
        stack = []
        cell = None
        pin = None
        try:
            with open_text(path) as text:
                for line in text:
                    line = line.strip()
                    if not line or line[0] == '"' or line.startswith(("values", "index_", "/*", "*")):
                        continue
                    match = group.match(line)
                    if match:
                        kind, name = match.groups()
                        stack.append(kind)
                        if kind == "cell" and len(stack) == 2:
                            cell = cells.setdefault(name, {"area": None, "pins": {}, "clocks": set(),
                                                           "flop": False, "gate": False})
                        elif kind in ("pin", "bus") and cell is not None and len(stack) in (3, 4):
                            pin = re.sub(r"\[.*", "", name)
                        elif kind in ("ff", "ff_bank") and cell is not None:
                            cell["flop"] = True
                        if line.endswith("}"):
                            stack.pop()
                        continue
                    if line.startswith("}"):
                        if not stack:
                            raise InputError(f"unbalanced braces in {path}")
                        kind = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                        elif kind in ("pin", "bus"):
                            pin = None
                        continue
                    match = attribute.match(line)
                    if not match or cell is None:
                        continue
                    name, value = match.group(1), match.group(2).strip()
                    if name == "area" and len(stack) == 2:
                        cell["area"] = float(value)
                    elif name == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif name == "direction" and pin is not None:
                        cell["pins"].setdefault(pin, value)
                    elif name == "clock" and value == "true" and pin is not None:
                        cell["clocks"].add(pin)
        except (OSError, EOFError, UnicodeDecodeError, ValueError) as error:
            raise InputError(f"cannot parse {path}: {error}")
        if stack:
            raise InputError(f"unbalanced braces in {path}")
    if not cells:
        raise InputError("no cells in the Liberty files")
    missing = [name for name, cell in cells.items() if cell["area"] is None]
    if missing:
        raise InputError(f"no area for cell {missing[0]} in the Liberty files")
    return cells


# Read ports and instances of a flat netlist
def read_netlist(path):
    ports = {}
    instances = []
    header = re.compile(r"^  (\S+) +(\\\S+ |\S+) *\($")
    declaration = re.compile(r"^  (input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);")
    connection = re.compile(r"^    \.(\w+)\((.*?)\),?$")
    modules = 0
    ends = 0
    current = None
    with open_text(path) as text:
        try:
            for number, line in enumerate(text, 1):
                line = line.rstrip("\n")
                if line.startswith("module "):
                    modules += 1
                    continue
                if line.startswith("endmodule"):
                    ends += 1
                    continue
                match = declaration.match(line)
                if match:
                    direction, _, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{index}]"] = direction
                    continue
                match = header.match(line)
                if match:
                    current = {"cell": match.group(1), "name": match.group(2).strip().lstrip("\\"), "pins": {}}
                    instances.append(current)
                    continue
                if current is not None and line.startswith("    ."):
                    match = connection.match(line)
                    if not match:
                        raise InputError(f"cannot parse {path} line {number}")
                    nets = match.group(2).strip()
                    if nets.startswith("{"):
                        nets = [net.strip() for net in nets.strip("{} ").split(",")]
                    else:
                        nets = [nets]
                    current["pins"][match.group(1)] = [net.replace(" [", "[") for net in nets if net]
                    continue
                if line == "  );":
                    current = None
        except UnicodeDecodeError as error:
            raise InputError(f"cannot parse {path}: {error}")
    if modules != 1 or ends != 1:
        raise InputError(f"expected one flat module in {path}, found {modules} starts and {ends} ends")
    if not instances:
        raise InputError(f"no instances in {path}")
    return ports, instances


# Read the register record: source, fate, instance, pin, polarity, detail
def read_registers(path):
    registers = []
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"cannot parse {path} line {number}: {len(fields)} fields, not 6")
            registers.append(fields)
    if not registers:
        raise InputError(f"no register bits in {path}")
    return registers


def unit_of(name):
    if name.startswith("_") or name.startswith("clockgate$"):
        return None
    parts = name.split(".")
    if len(parts) == 1 or "reset_sync" in parts[0]:
        return "top level and reset synchronizers"
    if parts[0] == "u_transform" and parts[1].startswith("g_slice["):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


# Give every unnamed cell the unit of the nearest named cell that it feeds, else of the nearest that feeds it
def attribute_cells(instances, units, drivers, readers, library):
    queue = deque(index for index, unit in enumerate(units) if unit is not None)
    while queue:
        index = queue.popleft()
        instance = instances[index]
        pins = library[instance["cell"]]["pins"]
        for pin, nets in instance["pins"].items():
            if pins.get(pin) != "input":
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is not None and units[driver] is None:
                    units[driver] = units[index]
                    queue.append(driver)
    queue = deque(index for index, unit in enumerate(units) if unit is not None)
    while queue:
        index = queue.popleft()
        instance = instances[index]
        pins = library[instance["cell"]]["pins"]
        for pin, nets in instance["pins"].items():
            if pins.get(pin) != "output":
                continue
            for net in nets:
                for reader in readers.get(net, ()):
                    if units[reader] is None:
                        units[reader] = units[index]
                        queue.append(reader)


# Find whether a flop's output comes back to its own data input within a few cells
def recirculates(flop, instances, drivers, library, depth=3):
    cell = library[flop["cell"]]
    outputs = {net for pin, nets in flop["pins"].items() if cell["pins"].get(pin) == "output" for net in nets}
    frontier = set(flop["pins"].get("D", []))
    seen = set()
    for _ in range(depth):
        following = set()
        for net in frontier:
            if net in outputs:
                return True
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            instance = instances[driver]
            pins = library[instance["cell"]]["pins"]
            if library[instance["cell"]]["flop"]:
                continue
            for pin, nets in instance["pins"].items():
                if pins.get(pin) == "input":
                    following.update(nets)
        frontier = following
    return bool(frontier & outputs)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for column, (text, width) in enumerate(zip(row, widths)):
            cells.append(str(text).ljust(width) if column == 0 else str(text).rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--libs", required=True, help="file that lists the Liberty files, one a line")
    parser.add_argument("--out", help="reStructuredText file to write, else standard output")
    args = parser.parse_args()

    # Read the inputs
    with open_text(args.libs) as text:
        paths = [line.strip() for line in text if line.strip()]
    if not paths:
        raise InputError(f"no Liberty files listed in {args.libs}")
    progress(f"reading {len(paths)} Liberty files")
    library = read_liberty(paths)
    progress(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    progress(f"reading {args.registers}")
    registers = read_registers(args.registers)
    with open(args.netlist, "rb") as netlist:
        digest = hashlib.sha256(netlist.read()).hexdigest()

    # Connect the nets
    unknown = sorted({instance["cell"] for instance in instances if instance["cell"] not in library})
    if unknown:
        raise InputError(f"cell {unknown[0]} of the netlist is in no Liberty file")
    drivers = {}
    readers = defaultdict(list)
    for index, instance in enumerate(instances):
        pins = library[instance["cell"]]["pins"]
        for pin, nets in instance["pins"].items():
            direction = pins.get(pin)
            if direction is None:
                raise InputError(f"pin {pin} of {instance['name']} is not in the Liberty of {instance['cell']}")
            for net in nets:
                if direction == "output":
                    drivers[net] = index
                else:
                    readers[net].append(index)

    # Name the unit of each cell
    progress(f"placing {len(instances)} cells in units")
    units = [unit_of(instance["name"]) for instance in instances]
    for index, instance in enumerate(instances):
        cell = library[instance["cell"]]
        if cell["gate"]:
            clocked = Counter()
            for net in instance["pins"].get("GCLK", []):
                clocked.update(units[reader] for reader in readers.get(net, ()) if units[reader])
            if clocked and units[index] is None:
                units[index] = clocked.most_common(1)[0][0]
    attribute_cells(instances, units, drivers, readers, library)
    units = [unit or "unattributed" for unit in units]

    # Count cells, flops, area, gated flops and ungated flops with an enable
    # The enable is read from the mapping tag in the flop's name (DFFE, SDFFE),
    # and the flops whose output comes back to their data input are counted
    # too, as a check on netlists without tags.
    progress("counting flops behind clock gates and flops with an enable")
    tagged = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
    use_tags = any("$_" in instance["name"] for instance in instances if library[instance["cell"]]["flop"])
    counts = defaultdict(Counter)
    area = defaultdict(float)
    enabled = set()
    recirculating = 0
    for index, instance in enumerate(instances):
        cell = library[instance["cell"]]
        unit = units[index]
        if instance["cell"].startswith("fakeram"):
            counts[unit]["macros"] += 1
            continue
        counts[unit]["cells"] += 1
        area[unit] += cell["area"]
        if not cell["flop"]:
            continue
        counts[unit]["flops"] += 1
        clock_nets = [net for pin in cell["clocks"] for net in instance["pins"].get(pin, [])]
        gated = any(drivers.get(net) is not None and library[instances[drivers[net]]["cell"]]["gate"]
                    for net in clock_nets)
        if gated:
            counts[unit]["gated"] += 1
            continue
        loops = recirculates(instance, instances, drivers, library)
        recirculating += loops
        if tagged.search(instance["name"]) if use_tags else loops:
            counts[unit]["enabled"] += 1
            enabled.add(instance["name"])
            if "$_SDFF" in instance["name"]:
                counts[unit]["reset"] += 1

    # Check the netlist against the register record
    kept = [fields for fields in registers if fields[1] == "kept"]
    flops = sum(count["flops"] for count in counts.values())
    if len(kept) != flops:
        raise InputError(f"the register record keeps {len(kept)} bits but the netlist has {flops} flops")

    # Group kept register bits into arrays
    arrays = defaultdict(lambda: {"indices": [], "gated": 0, "enabled": 0, "unread": 0})
    for source, fate, instance, _, _, detail in registers:
        path, _, leaf = source.rpartition(".")
        base = re.sub(r"\[\d+\]", "", leaf)
        key = f"{path}.{base}" if path else base
        entry = arrays[key]
        if fate != "kept":
            entry["unread"] += 1
            continue
        entry["indices"].append(tuple(int(value) for value in re.findall(r"\[(\d+)\]", leaf)))
        if detail.startswith("behind the clock gate"):
            entry["gated"] += 1
        if instance in enabled:
            entry["enabled"] += 1

    # Write the unit table
    order = sorted(counts, key=lambda unit: (-counts[unit]["cells"], unit))
    rows = []
    for unit in order:
        count = counts[unit]
        share = 100.0 * count["gated"] / count["flops"] if count["flops"] else 0.0
        name = unit if " " in unit else f"``{unit}``"
        rows.append([name, f"{count['cells']:,}", f"{count['flops']:,}", f"{area[unit]:,.1f}",
                     f"{share:.0f}%", f"{count['enabled']:,}", f"{count['reset']:,}", count["macros"] or ""])
    total = Counter()
    for count in counts.values():
        total.update(count)
    rows.append(["total", f"{total['cells']:,}", f"{total['flops']:,}", f"{sum(area.values()):,.1f}",
                 f"{100.0 * total['gated'] / total['flops']:.0f}%", f"{total['enabled']:,}",
                 f"{total['reset']:,}", total["macros"]])
    lines = [
        f".. Generated by flow/unit_sizes.py (make unit-sizes) from {args.netlist},",
        f".. sha256 {digest[:12]}, its register record and its Liberty files. Do not edit.",
        "",
    ]
    lines += table(["unit", "cells", "flops", "area (um2)", "gated", "enable", "sync reset", "macros"], rows)

    # Write the arrays of more than ARRAY_BITS kept bits
    rows = []
    for key in sorted(arrays, key=lambda key: (-len(arrays[key]["indices"]), key)):
        entry = arrays[key]
        bits = len(entry["indices"])
        if bits < ARRAY_BITS:
            continue
        shape = []
        if entry["indices"] and all(len(index) == len(entry["indices"][0]) for index in entry["indices"]):
            shape = [len({index[axis] for index in entry["indices"]}) for axis in range(len(entry["indices"][0]))]
        rows.append([f"``{key}``", " x ".join(str(size) for size in shape) or "1", f"{bits:,}",
                     f"{entry['gated']:,}", f"{entry['enabled']:,}", entry["unread"]])
    lines += ["", ""]
    lines += table(["register", "shape", "bits", "gated", "enable", "unread"], rows)
    output = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(output)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(output)
    progress(f"{total['cells']} cells, {total['flops']} flops, {total['gated']} behind clock gates, "
             f"{total['enabled']} ungated with an enable, {recirculating} ungated and fed back, "
             f"{counts['unattributed']['cells']} cells in no unit")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"unit-sizes FAIL: {error}", file=sys.stderr)
        sys.exit(1)
