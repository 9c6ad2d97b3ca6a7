#!/usr/bin/env python3
"""Reset paths to output ports"""

import argparse
import gzip
import re
import sys
from collections import defaultdict, deque


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        outputs = set()
        inputs = set()
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            if direction and direction.group(1) == "output":
                outputs.add(pin.group(1))
            elif direction:
                inputs.add(pin.group(1))
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)", body):
            outputs.add(bus.group(1))
        sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body)) or "clock_gating_integrated_cell" in body
        asynchronous = bool(re.search(r"\b(clear|preset)\s*:", body))
        cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential, "asynchronous": asynchronous}
    return cells


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL reset-paths: no module {top} in {path}")
    body = module.group(1)
    outputs = set()
    for declaration in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        outputs.update(name.strip() for name in declaration.group(1).split(","))
    instances = []
    statement = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module", "inout", "reg"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", pins, re.S):
            connections[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.strip(), connections))
    aliases = []
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases.append((match.group(1).strip(), match.group(2).strip()))
    return outputs, instances, aliases


def port_of(net):
    return re.sub(r"\s*\[\d+\]$", "", net.lstrip("\\").strip())


def main():
    parser = argparse.ArgumentParser(description="List output ports that an asynchronously reset register reaches through logic alone")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tlas")
    parser.add_argument("--libs", required=True, help="file that lists the Liberty files, one a line")
    parser.add_argument("--allow", nargs="*", default=[], help="output ports that may change with the reset")
    arguments = parser.parse_args()

    cells = {}
    with open(arguments.libs) as handle:
        for line in handle:
            if line.strip():
                cells.update(read_liberty(line.strip()))
    outputs, instances, aliases = read_netlist(arguments.netlist, arguments.top)
    print(f"reset-paths: {len(instances)} instances and {len(cells)} library cells read from {arguments.netlist}")

    # Connect each net to the instance pins that it drives
    loads = defaultdict(list)
    sources = []
    unknown = set()
    for master, name, connections in instances:
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        for pin, net in connections.items():
            if pin in cell["inputs"]:
                loads[net].append((master, name))
        if cell["asynchronous"]:
            sources.append(name)
    if unknown:
        sys.exit(f"FAIL reset-paths: cells missing from the Liberty files: {' '.join(sorted(unknown))}")
    for target, source in aliases:
        loads[source].append(("assign", target))
    if not sources:
        sys.exit("FAIL reset-paths: no register with an asynchronous reset")

    # Walk forward from the reset registers through logic alone
    by_name = {name: (master, connections) for master, name, connections in instances}
    queue = deque()
    seen_nets = set()
    reached = defaultdict(set)
    for name in sources:
        master, connections = by_name[name]
        for pin, net in connections.items():
            if pin in cells[master]["outputs"] and net:
                queue.append((net, name))
    while queue:
        net, origin = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if port_of(net) in outputs:
            reached[port_of(net)].add(origin)
        for master, name in loads.get(net, []):
            if master == "assign":
                queue.append((name, origin))
                continue
            if cells[master]["sequential"]:
                continue
            _, connections = by_name[name]
            for pin, driven in connections.items():
                if pin in cells[master]["outputs"] and driven:
                    queue.append((driven, origin))

    print(f"reset-paths: {len(sources)} registers with an asynchronous reset, {len(seen_nets)} nets behind them without a register")
    failed = False
    for port in sorted(reached):
        allowed = port in arguments.allow
        verdict = "allowed" if allowed else "FAIL"
        print(f"reset-paths: {verdict} {port} from {', '.join(sorted(reached[port]))}")
        failed |= not allowed
    if failed:
        print("FAIL reset-paths: output ports change with the reset between clock edges")
        return 1
    print("reset-paths PASS: no output port depends on a reset register through logic alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
