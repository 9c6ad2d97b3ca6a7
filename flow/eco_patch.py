#!/usr/bin/env python3
# Functional ECO patch

import argparse
import gzip
import hashlib
import json
import re
import sys

import numpy


def fail(message):
    print("eco-patch FAIL: %s" % message)
    sys.exit(1)


# Liberty cells: pin directions, output functions, sequential or not

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("bus (")[0])
                pins[pin.group(2)] = {
                    "direction": direction.group(1) if direction else "unknown",
                    "function": function.group(1) if function else None,
                }
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Structural Verilog: ports, instances and their connections

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while position < len(tokens) and tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif keyword == "assign":
                target = self.expression(statement[1:statement.index("=")])
                source = self.expression(statement[statement.index("=") + 1:])
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                self.instance(statement)

    def declare(self, statement):
        keyword = statement[0]
        rest = statement[1:]
        bits = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
            rest = rest[5:]
        names = [clean(token) for token in rest if token != ","]
        for name in names:
            expanded = ["%s[%d]" % (name, bit) for bit in bits] if bits is not None else [name]
            if keyword == "input":
                self.inputs.extend(expanded)
            elif keyword == "output":
                self.outputs.extend(expanded)

    def expression(self, tokens):
        # A list of bit nets, most significant first
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'[bB]", token):
                digits = token.split("'")[1][1:].replace("_", "")
                width = int(token.split("'")[0])
                digits = digits.rjust(width, "0")
                result.extend("1'b" + digit for digit in digits)
                index += 1
                continue
            name = clean(token)
            if index + 3 < len(tokens) + 1 and index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == "]":
                    result.append("%s[%s]" % (name, tokens[index + 2]))
                    index += 4
                    continue
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                result.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                index += 6
                continue
            result.append(name)
            index += 1
        return result

    def instance(self, statement):
        master = statement[0]
        name = clean(statement[1])
        connections = {}
        index = statement.index("(", 2) + 1
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            cursor = index + 2
            while True:
                if statement[cursor] == "(":
                    depth += 1
                elif statement[cursor] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                cursor += 1
            connections[pin] = self.expression(statement[start:cursor])
            index = cursor + 1
        self.instances[name] = (master, connections)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# Bit-parallel evaluation of a netlist from named leaves

def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "ZERO", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONE", expression)
    return compile(expression, function, "eval")


class Evaluator:
    def __init__(self, cells, words, seed):
        self.cells = cells
        self.words = words
        self.seed = seed
        self.compiled = {}
        self.zero = numpy.zeros(words, dtype=numpy.uint64)
        self.one = ~self.zero

    def leaf(self, key):
        digest = hashlib.sha256(repr((self.seed, key)).encode()).digest()
        generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
        return generator.integers(0, 2 ** 64, size=self.words, dtype=numpy.uint64)

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return "blackbox"
        return "sequential" if cell["sequential"] else "logic"

    def outputs(self, master, connections):
        cell = self.cells.get(master)
        if cell is None:
            return [pin for pin in connections if pin in BLACKBOX_OUTPUTS.get(master.split("_")[0], ())] or \
                [pin for pin in connections if pin.startswith("rd_out")]
        return [pin for pin in connections if cell["pins"].get(pin, {}).get("direction") == "output"]

    def run(self, netlist):
        values = {"1'b0": self.zero, "1'b1": self.one}
        drivers = {}
        for net in netlist.inputs:
            values[net] = self.leaf(("port", net))
        order = []
        for name, (master, connections) in netlist.instances.items():
            kind = self.kind(master)
            for pin in self.outputs(master, connections):
                for position, net in enumerate(connections[pin]):
                    net = netlist.resolve(net)
                    drivers[net] = (name, pin, position)
                    if kind != "logic":
                        values[net] = self.leaf(("cell", name, pin, position))
            if kind == "logic":
                order.append(name)

        # Evaluate logic cells once their inputs are known
        pending = {}
        readers = {}
        for name in order:
            master, connections = netlist.instances[name]
            cell = self.cells[master]
            inputs = set()
            for pin, nets in connections.items():
                if cell["pins"].get(pin, {}).get("direction") == "input":
                    for net in nets:
                        net = netlist.resolve(net)
                        if net not in values:
                            inputs.add(net)
            pending[name] = len(inputs)
            for net in inputs:
                readers.setdefault(net, []).append(name)
        ready = [name for name in order if pending[name] == 0]
        undriven = set()
        for net in readers:
            if net not in drivers and net not in values:
                undriven.add(net)
                values[net] = self.leaf(("undriven", net))
                for reader in readers[net]:
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        done = 0
        while ready:
            name = ready.pop()
            master, connections = netlist.instances[name]
            cell = self.cells[master]
            pins = {}
            for pin, nets in connections.items():
                if cell["pins"].get(pin, {}).get("direction") == "input" and nets:
                    pins[pin] = values[netlist.resolve(nets[0])]
            for pin, nets in connections.items():
                function = cell["pins"].get(pin, {}).get("function")
                if cell["pins"].get(pin, {}).get("direction") != "output" or not nets:
                    continue
                if function is None:
                    fail("%s (%s) has no function for %s" % (name, master, pin))
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = python_function(function)
                net = netlist.resolve(nets[0])
                values[net] = eval(self.compiled[key], {"pins": pins, "ZERO": self.zero, "ONE": self.one})
                for reader in readers.get(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
            done += 1
        if done != len(order):
            fail("%d logic cells of %d were not evaluated (a loop or an unread input)" % (len(order) - done, len(order)))
        return values, drivers, undriven


BLACKBOX_OUTPUTS = {"fakeram": ("rd_out",), "fakeram7": ("rd_out",)}


def signature(value):
    return value.tobytes()


def balanced(value, words, least):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return least <= ones <= words * 64 - least


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch of a layout netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-twin", default=r"^DFFHQNx([123])_ASAP7_75t_(\w+)$=SDFHx\1_ASAP7_75t_\2")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random patterns")
    parser.add_argument("--least", type=int, default=64, help="fewest ones or zeros for a net to be reused")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="write the edit commands here")
    parser.add_argument("--report", required=True, help="write the patch summary here (JSON)")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    print("eco-patch: %d library cells" % len(cells))
    base = Netlist(args.base)
    new = Netlist(args.new)
    print("eco-patch: base %d instances, new %d instances" % (len(base.instances), len(new.instances)))

    evaluator = Evaluator(cells, args.words, args.seed)
    base_values, base_drivers, base_undriven = evaluator.run(base)
    new_values, new_drivers, new_undriven = evaluator.run(new)
    print("eco-patch: evaluated %d base and %d new nets on %d patterns (undriven: %d base, %d new)"
          % (len(base_values), len(new_values), args.words * 64, len(base_undriven), len(new_undriven)))

    # Nets of the base by signature, logic drivers first
    by_signature = {}
    for net, value in base_values.items():
        if net.startswith("1'b") or net in base_undriven:
            continue
        if not balanced(value, args.words, args.least):
            continue
        driver = base_drivers.get(net)
        rank = 1
        if driver is not None:
            master = base.instances[driver[0]][0]
            rank = 2 if re.match(r"(HB\d|BUF)", master) else 0
        key = signature(value)
        if key not in by_signature or rank < by_signature[key][0]:
            by_signature[key] = (rank, net)

    twin_pattern, twin_replace = args.scan_twin.split("=")

    # Sequential cells of the new netlist: new ones and changed ones
    def data_pins(master, connections):
        cell = cells.get(master)
        if cell is None:
            return [pin for pin in connections if not pin.startswith("rd_out") and pin != "clk"]
        if master.startswith("ICG"):
            return ["ENA"]
        pins = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        return [pin for pin in pins if pin in ("D",) or (pin not in ("CLK", "SE", "SI") and not master.startswith(("DFF", "SDF")))]

    added_sequential = []
    rewired = []
    for name, (master, connections) in sorted(new.instances.items()):
        if evaluator.kind(master) == "logic":
            continue
        if name not in base.instances:
            added_sequential.append(name)
            continue
        base_master, base_connections = base.instances[name]
        for pin in data_pins(master, connections):
            new_nets = [new.resolve(net) for net in connections[pin]]
            base_nets = [base.resolve(net) for net in base_connections.get(pin, [])]
            if len(new_nets) != len(base_nets):
                fail("%s/%s has %d bits in the new netlist and %d in the base" % (name, pin, len(new_nets), len(base_nets)))
            for position, (new_net, base_net) in enumerate(zip(new_nets, base_nets)):
                if signature(new_values[new_net]) != signature(base_values[base_net]):
                    rewired.append((name, pin, position, new_net))
    removed_sequential = sorted(name for name, (master, _) in base.instances.items()
                                if evaluator.kind(master) != "logic" and name not in new.instances
                                and not re.match(r"(scan_lockup_|TAP|FILLER|DECAP)", name)
                                and master.startswith(("DFF", "SDF", "ICG", "fakeram")))

    # Outputs must keep their function
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        new_net = new.resolve(port)
        base_net = base.resolve(port)
        if new_net in new_values and base_net in base_values \
                and signature(new_values[new_net]) != signature(base_values[base_net]):
            fail("output %s changes function; the patch handles registers only" % port)

    print("eco-patch: %d sequential cells added, %d register pins changed, %d base registers gone"
          % (len(added_sequential), len(rewired), len(removed_sequential)))
    if removed_sequential:
        fail("registers of the base are missing from the new netlist: %s" % " ".join(removed_sequential[:10]))

    # Map each needed net of the new netlist onto the base, copying logic where no base net matches
    created_cells = []
    created_nets = []
    mapping = {}
    reused = {}

    def new_net_name():
        name = "eco_net_%d" % len(created_nets)
        created_nets.append(name)
        return name

    for name in added_sequential:
        master, connections = new.instances[name]
        for pin in evaluator.outputs(master, connections):
            for net in connections[pin]:
                mapping[new.resolve(net)] = ("new", new_net_name())

    def map_net(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in mapping:
                stack.pop()
                continue
            if net.startswith("1'b"):
                fail("constant %s on a changed cone; the patch needs a tie cell" % net)
            if net in new.inputs:
                mapping[net] = ("base", base.resolve(net))
                stack.pop()
                continue
            driver = new_drivers.get(net)
            if driver is None:
                fail("net %s of the new netlist has no driver" % net)
            cell_name, pin, position = driver
            master, connections = new.instances[cell_name]
            if evaluator.kind(master) != "logic":
                if cell_name not in base.instances:
                    fail("sequential output %s not mapped" % net)
                base_nets = base.instances[cell_name][1].get(pin)
                if base_nets is None:
                    fail("%s/%s is not connected in the base" % (cell_name, pin))
                mapping[net] = ("base", base.resolve(base_nets[position]))
                stack.pop()
                continue
            value = new_values[net]
            key = signature(value)
            if key in by_signature:
                mapping[net] = ("base", by_signature[key][1])
                reused[net] = by_signature[key][1]
                stack.pop()
                continue
            cell = cells[master]
            inputs = [new.resolve(nets[0]) for pin_name, nets in connections.items()
                      if cell["pins"].get(pin_name, {}).get("direction") == "input" and nets]
            missing = [item for item in inputs if item not in mapping]
            if missing:
                stack.extend(missing)
                continue
            copy = "eco_cell_%d" % len(created_cells)
            pins = {}
            for pin_name, nets in connections.items():
                if not nets:
                    continue
                if cell["pins"].get(pin_name, {}).get("direction") == "input":
                    pins[pin_name] = mapping[new.resolve(nets[0])][1]
                elif cell["pins"].get(pin_name, {}).get("direction") == "output":
                    out = new.resolve(nets[0])
                    if out not in mapping:
                        mapping[out] = ("new", new_net_name())
                    pins[pin_name] = mapping[out][1]
            created_cells.append({"name": copy, "master": master, "pins": pins, "source": cell_name})
            stack.pop()

    for name, pin, position, net in rewired:
        map_net(net)
    sequential_cells = []
    for name in added_sequential:
        master, connections = new.instances[name]
        cell = cells.get(master)
        if cell is None:
            fail("added black box %s" % name)
        pins = {}
        clock = None
        for pin_name, nets in connections.items():
            if not nets:
                continue
            net = new.resolve(nets[0])
            direction = cell["pins"].get(pin_name, {}).get("direction")
            if pin_name in ("CLK",):
                driver = new_drivers.get(net)
                if net in new.inputs:
                    clock = ("port", net)
                elif driver and new.instances[driver[0]][0].startswith("ICG"):
                    clock = ("gate", driver[0])
                else:
                    fail("%s is clocked from %s, neither a port nor a clock gate" % (name, net))
                continue
            if master.startswith("ICG") and pin_name == "SE":
                continue
            if direction == "input":
                map_net(net)
                pins[pin_name] = mapping[net][1]
            elif direction == "output":
                pins[pin_name] = mapping[net][1]
        scan_master = re.sub(twin_pattern, twin_replace, master) if re.match(twin_pattern, master) else master
        if master.startswith("DFF") and scan_master == master:
            fail("added flop %s (%s) has no scan twin" % (name, master))
        sequential_cells.append({"name": name, "master": scan_master, "pins": pins, "clock": clock,
                                 "scan": scan_master != master, "gate": master.startswith("ICG")})

    # Cells of the base that the rewired pins leave without a load
    loads = {}
    for name, (master, connections) in base.instances.items():
        kind = evaluator.kind(master)
        cell = cells.get(master)
        for pin, nets in connections.items():
            if cell is not None:
                if cell["pins"].get(pin, {}).get("direction") != "input":
                    continue
            elif pin.startswith("rd_out"):
                continue
            for net in nets:
                loads.setdefault(base.resolve(net), set()).add((name, pin))
    for port in base.outputs:
        loads.setdefault(base.resolve(port), set()).add(("port", port))
    for name, pin, position, net in rewired:
        old = base.resolve(base.instances[name][1][pin][position])
        loads[old].discard((name, pin))
    for item in created_cells + sequential_cells:
        for pin, net in item["pins"].items():
            if net in base_values:
                loads.setdefault(net, set()).add((item["name"], pin))
    removed = []
    queue = [base.resolve(base.instances[name][1][pin][position]) for name, pin, position, net in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = base_drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        master, connections = base.instances[name]
        if evaluator.kind(master) != "logic" or name in removed:
            continue
        cell = cells[master]
        outputs = [base.resolve(nets[0]) for pin, nets in connections.items()
                   if cell["pins"].get(pin, {}).get("direction") == "output" and nets]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(name)
        for pin, nets in connections.items():
            if cell["pins"].get(pin, {}).get("direction") == "input":
                for net_name in nets:
                    net_name = base.resolve(net_name)
                    loads.get(net_name, set()).discard((name, pin))
                    queue.append(net_name)

    print("eco-patch: %d logic cells copied, %d nets reused, %d base cells left without a load"
          % (len(created_cells), len(set(reused.values())), len(removed)))

    # Edit commands for the layout database
    def tcl_name(text):
        return "{%s}" % text

    lines = ["# Generated by flow/eco_patch.py from %s and %s" % (args.base, args.new)]
    for net in created_nets:
        lines.append("eco_net %s" % tcl_name(net))
    for item in sequential_cells:
        clock = "%s %s" % (item["clock"][0], tcl_name(item["clock"][1])) if item["clock"] else "none {}"
        lines.append("eco_sequential %s %s %s %d %d {%s}" % (
            tcl_name(item["name"]), item["master"], clock, item["scan"], item["gate"],
            " ".join("%s %s" % (pin, tcl_name(net)) for pin, net in sorted(item["pins"].items()))))
    for item in created_cells:
        lines.append("eco_cell %s %s {%s}" % (tcl_name(item["name"]), item["master"],
                                              " ".join("%s %s" % (pin, tcl_name(net)) for pin, net in sorted(item["pins"].items()))))
    for name, pin, position, net in rewired:
        if len(base.instances[name][1][pin]) != 1:
            fail("bus pin %s/%s changed; the patch rewires single pins only" % (name, pin))
        lines.append("eco_rewire %s %s %s" % (tcl_name(name), pin, tcl_name(mapping[net][1])))
    for name in removed:
        lines.append("eco_remove %s" % tcl_name(name))
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = {
        "patterns": args.words * 64,
        "sequential_added": [item["name"] for item in sequential_cells],
        "clock_gates_added": [item["name"] for item in sequential_cells if item["gate"]],
        "pins_rewired": ["%s/%s" % (name, pin) for name, pin, position, net in rewired],
        "logic_cells_added": len(created_cells),
        "logic_cells_by_master": {},
        "nets_reused": len(set(reused.values())),
        "cells_removed": removed,
        "undriven_base": sorted(base_undriven)[:20],
        "undriven_new": sorted(new_undriven)[:20],
    }
    for item in created_cells:
        report["logic_cells_by_master"][item["master"]] = report["logic_cells_by_master"].get(item["master"], 0) + 1
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    for name in report["sequential_added"]:
        print("eco-patch: added %s" % name)
    for pin in report["pins_rewired"]:
        print("eco-patch: changed %s" % pin)
    print("eco-patch PASS: %d cells to add, %d to remove, commands in %s"
          % (len(created_cells) + len(sequential_cells), len(removed), args.tcl))


if __name__ == "__main__":
    main()
