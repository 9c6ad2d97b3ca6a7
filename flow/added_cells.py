#!/usr/bin/env python3
"""Cells added by the layout"""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path
from statistics import mean

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^DL")
TIE = re.compile(r"^TIE")
MACRO = re.compile(r"^fakeram")
SIZE = re.compile(r"x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(SL|L|R)$")

# Added cells by name and master; each entry is (key, label, name pattern, master pattern)
# Clock gates and tie cells are known by their master alone, because the layout names a
# new tie cell after its load. Timing-driven global placement names its buffers as timing
# repair does, so the two share a class.
CLASSES = [
    ("clock_tree", "clock tree buffers and inverters", r"^clk(buf|inv)_", BUFFER),
    ("clock_gates", "clock gates added by the layout", None, GATE),
    ("hold", "hold buffers", r"^hold\d+$", BUFFER),
    ("design_repair", "design repair buffers (slew, load, fanout, wire)", r"^load_slew\d+$", BUFFER),
    ("timing_buffers", "timing buffers and inverters (placement, repair)", r"^rebuffer\d+$", BUFFER),
    ("timing_logic", "logic rebuilt or split by timing repair", r"^remap\d+$", None),
    ("lockup", "scan lockup latches", r"^scan_lockup_\d+$", LATCH),
    ("scan_out", "scan output buffers", r"^scan_out_buffer_\d+$", BUFFER),
    ("tie", "tie cells", None, TIE),
    ("ports", "port buffers", r"^(input|output)\d+$", BUFFER),
]


class InputError(Exception):
    pass


def progress(message):
    print(f"added-cells: {message}", file=sys.stderr, flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# Read cell sizes and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO "):
                master = masters.setdefault(words[1], {"area": None, "pins": {}})
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif master is not None and words[1] in masters and masters[words[1]] is master:
                    master = None
    missing = [name for name, master in masters.items() if master["area"] is None]
    if not masters or missing:
        raise InputError(f"no SIZE for {missing[0] if missing else 'any cell'} in the LEF files")
    return masters


# Read the instances of the synthesized netlist
def read_netlist(path):
    instances = {}
    header = re.compile(r"^  (\w+) +(\\\S+ |\S+) *\($")
    for line in read_text(path).splitlines():
        match = header.match(line)
        if match and match.group(1) not in ("input", "output", "wire"):
            instances[plain(match.group(2).strip())] = match.group(1)
    if not instances:
        raise InputError(f"no instances in {path}")
    return instances


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


# Read the components of a DEF, and its nets if asked
def read_def(path, with_nets=False):
    components = {}
    nets = {}
    declared = None
    section = None
    net = None
    progress(f"reading {path}")
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                declared = int(words[1])
            elif words[0] == "NETS" and with_nets:
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                if words[1] == "NETS" or not with_nets:
                    break
                section = None
            elif section == "components" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    net = nets.setdefault(plain(words[1]), [])
                    words = words[2:]
                elif words[0] in ("+", "NEW") or net is None:
                    net = None
                    continue
                text = " ".join(words)
                for match in re.finditer(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
                    net.append((plain(match.group(1)), plain(match.group(2))))
                if "+" in words or words[-1] == ";":
                    net = None
    if declared is None or declared != len(components):
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    if with_nets and not nets:
        raise InputError(f"{path}: no NETS section")
    return components, nets


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def stage_name(path):
    return re.sub(r"^\d+_", "", Path(path).stem)


def classify(name, master, synthesized):
    for key, _, name_pattern, master_pattern in CLASSES:
        if name_pattern is None:
            if name not in synthesized and master_pattern.match(master):
                return key
            continue
        if re.match(name_pattern, name):
            return key if master_pattern is None or master_pattern.match(master) else None
    return None


# Split a master name into function, drive and threshold
def split_master(master):
    match = SIZE.search(master)
    if not match:
        return master, "", ""
    return master[:match.start()], match.group(1) + match.group(2), match.group(3)


def scan_twin(master):
    match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def resize_kind(before, after):
    function_before, drive_before, vt_before = split_master(before)
    function_after, drive_after, vt_after = split_master(after)
    if function_before != function_after:
        return "function"
    if drive_before != drive_after and vt_before != vt_after:
        return "size and threshold"
    return "size" if drive_before != drive_after else "threshold"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def count(value):
    return f"{value:,}" if value else ""


def area(value):
    return f"{value:,.1f}"


# Follow a clock pin back to a clock gate or a port
def clock_origin(instance, pin, graph):
    for _ in range(64):
        net = graph["pin_nets"].get((instance, pin))
        if net is None:
            return None
        driver = graph["drivers"].get(net)
        if driver is None:
            return "port" if any(item[0] == "PIN" for item in graph["nets"][net]) else None
        instance, _ = driver
        master = graph["components"][instance]
        if GATE.match(master):
            return "gated"
        if not BUFFER.match(master):
            return None
        pin = "A"
    return None


def connectivity(components, nets, masters):
    pin_nets = {}
    drivers = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                continue
            if instance not in components:
                raise InputError(f"net {net} reaches {instance}, which is not a component")
            direction = masters[components[instance]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction == "INPUT":
                loads[net].append((instance, pin))
    return {"pin_nets": pin_nets, "drivers": drivers, "loads": loads, "nets": nets, "components": components}


# Hold buffers by the endpoints that their chains reach, through logic where a chain feeds logic
def hold_endpoints(graph, classes, masters):
    components = graph["components"]

    def fanout(instance):
        pins = set()
        for pin, direction in masters[components[instance]]["pins"].items():
            net = graph["pin_nets"].get((instance, pin))
            if direction != "OUTPUT" or net is None:
                continue
            pins.update(item for item in graph["nets"][net] if item[0] == "PIN")
            pins.update(graph["loads"][net])
        return pins

    def is_endpoint(instance):
        master = components.get(instance, "")
        return instance == "PIN" or any(kind.match(master) for kind in (MACRO, GATE, FLOP, LATCH))

    cones = {}

    def cone(instance):
        if instance not in cones:
            cones[instance] = set()
            reached = set()
            for load in fanout(instance):
                reached |= {load} if is_endpoint(load[0]) else cone(load[0])
            cones[instance] = reached
        return cones[instance]

    chains = {}
    for name, key in classes.items():
        if key != "hold":
            continue
        ends = set()
        logic = False
        seen = set()
        pending = [name]
        while pending:
            buffer = pending.pop()
            if buffer in seen:
                continue
            seen.add(buffer)
            for instance, pin in fanout(buffer):
                if classes.get(instance) == "hold":
                    pending.append(instance)
                elif is_endpoint(instance):
                    ends.add((instance, pin))
                else:
                    ends |= cone(instance)
                    logic = True
        chains[name] = (ends, logic)

    kinds = {}
    for ends, _ in chains.values():
        for instance, pin in ends:
            if (instance, pin) in kinds:
                continue
            master = components.get(instance, "")
            if instance == "PIN":
                kind = "output ports"
            elif MACRO.match(master):
                kind = "macro input pins"
            elif GATE.match(master):
                kind = "clock gate enables"
            elif LATCH.match(master):
                kind = "scan lockup latch"
            else:
                origin = clock_origin(instance, "CLK", graph)
                kind = {"gated": "gated flops", "port": "ungated flops"}.get(origin, "flops of unknown clock")
                if pin == "SI":
                    kind += ", scan input"
            kinds[(instance, pin)] = kind
    return chains, kinds


# Read clock arrivals and hold slacks from the sign-off's timing facts
def read_timing(folder, final_def):
    report = Path(folder) / "report.json"
    facts = Path(folder) / "timing" / "func" / "FF" / "sta.tsv"
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the inputs of {report}: {error}")
    if not any(value.startswith(digest(final_def)) for value in inputs.values()):
        raise InputError(f"{report} was not run on {final_def}")
    arrivals = {}
    holds = {}
    for line in read_text(facts).splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            arrivals[fields[2]] = float(fields[3]) * 1000
        elif fields[0] == "slack" and fields[1] == "min" and len(fields) == 7:
            holds[fields[5]] = (float(fields[4]) * 1000, fields[6])
    if not arrivals or not holds:
        raise InputError(f"no clock sinks or hold slacks in {facts}")
    return arrivals, holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--counts", required=True, help="synthesis counts with cells and macros")
    parser.add_argument("--defs", required=True, nargs="+", help="stage DEFs in flow order, the final one last")
    parser.add_argument("--summary", required=True, help="the final stage's summary with std_cells")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--signoff", help="sign-off folder of the final DEF, for clock arrivals")
    parser.add_argument("--out", help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        lines = report(args)
    except InputError as error:
        print(f"FAIL added-cells: {error}")
        sys.exit(1)
    except FailedCheck as failure:
        print("\n".join(failure.lines))
        for message in failure.failures:
            print(f"FAIL added-cells: {message}")
        sys.exit(1)
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
        progress(f"wrote {args.out}")
    print("added-cells PASS")


class FailedCheck(Exception):
    def __init__(self, failures, lines):
        super().__init__("; ".join(failures))
        self.failures = failures
        self.lines = lines


def report(args):
    masters = read_lef(args.lef)
    synthesized = read_netlist(args.netlist)
    synthesized = {name: master for name, master in synthesized.items() if not MACRO.match(master)}
    counts = read_figures(args.counts)
    summary = read_figures(args.summary)
    try:
        expected_synth = int(counts["cells"]) - int(counts["macros"])
        expected_final = int(summary["std_cells"])
        expected_area = float(summary["std_cell_area_um2"])
    except (KeyError, ValueError) as error:
        raise InputError(f"missing figure {error} in {args.counts} or {args.summary}")
    unknown = sorted({master for master in synthesized.values() if master not in masters})
    if unknown:
        raise InputError(f"no LEF view of {unknown[0]}")

    # Find the stage that first holds each instance
    stages = [stage_name(path) for path in args.defs]
    first_stage = {}
    last_stage = {}
    for position, path in enumerate(args.defs):
        last = position == len(args.defs) - 1
        components, nets = read_def(path, with_nets=last)
        for name in components:
            first_stage.setdefault(name, stages[position])
            last_stage[name] = position
    final = {name: master for name, master in components.items()
             if not PHYSICAL.match(master) and not MACRO.match(master)}
    unknown = sorted({master for master in final.values() if master not in masters})
    if unknown:
        raise InputError(f"no LEF view of {unknown[0]}")
    physical = Counter(re.sub(r"x.*|_ASAP7.*", "", master) for master in components.values() if PHYSICAL.match(master))

    # Classify added cells, and those of synthesis that the layout removed or changed
    classes = {}
    unclassified = []
    for name, master in final.items():
        if name in synthesized:
            continue
        key = classify(name, master, synthesized)
        if key is None:
            unclassified.append((name, master))
        else:
            classes[name] = key
    removed = [name for name in synthesized if name not in final]
    kept = [name for name in synthesized if name in final]
    progress(f"{len(synthesized):,} synthesized cells, {len(final):,} in {args.defs[-1]}, "
             f"{len(classes):,} added, {len(removed):,} removed")

    # Tabulate classes by stage
    rows = []
    added_count = Counter()
    added_area = Counter()
    by_stage = defaultdict(Counter)
    for name, key in classes.items():
        added_count[key] += 1
        added_area[key] += masters[final[name]]["area"]
        by_stage[key][first_stage[name]] += 1
    total_stage = Counter()
    for key in by_stage:
        total_stage.update(by_stage[key])
    stray = Counter(first_stage[name] for name, _ in unclassified)
    removed_stage = Counter(stages[last_stage.get(name, -1) + 1] for name in removed)
    columns = [stage for stage in stages if total_stage[stage] or stray[stage] or removed_stage[stage]]
    header = ["class"] + columns + ["cells", "area (um2)"]
    for key, label, _, _ in CLASSES:
        rows.append([label] + [count(by_stage[key][stage]) for stage in columns]
                    + [f"{added_count[key]:,}", area(added_area[key])])
    if unclassified:
        rows.append(["unclassified"] + [count(stray[stage]) for stage in columns]
                    + [f"{len(unclassified):,}", area(sum(masters[master]["area"] for _, master in unclassified))])
    removed_area = sum(masters[synthesized[name]]["area"] for name in removed)
    rows.append(["synthesized cells removed"] + [count(-removed_stage[stage]) for stage in columns]
                + [f"{-len(removed):,}", area(-removed_area)])

    scan_area = 0.0
    resize_area = 0.0
    resized = Counter()
    resized_area = Counter()
    scanned = 0
    for name in kept:
        before = synthesized[name]
        twin = scan_twin(before)
        after = final[name]
        if twin != before:
            scanned += 1
            scan_area += masters[twin]["area"] - masters[before]["area"]
        if after != twin:
            kind = resize_kind(twin, after)
            resized[kind] += 1
            resized_area[kind] += masters[after]["area"] - masters[twin]["area"]
            resize_area += masters[after]["area"] - masters[twin]["area"]
    rows.append(["flops swapped for scan flops"] + [""] * len(columns) + ["", area(scan_area)])
    rows.append(["synthesized cells resized"] + [""] * len(columns) + ["", area(resize_area)])

    net_count = len(classes) - len(removed)
    synth_area = sum(masters[master]["area"] for master in synthesized.values())
    final_area = sum(masters[master]["area"] for master in final.values())
    net_area = sum(added_area.values()) - removed_area + scan_area + resize_area
    rows.append(["total"] + [count(total_stage[stage] - removed_stage[stage]) for stage in columns]
                + [f"{net_count:,}", area(net_area)])
    lines = [".. Generated by flow/added_cells.py (make added-cells) from the synthesized netlist, sha256",
             f".. {digest(args.netlist)}, and the stage DEFs {', '.join(stages)}, the last with sha256",
             f".. {digest(args.defs[-1])}. Do not edit.", ""]
    lines += table(header, rows)

    # Check the sums against the netlist and the flow's own counts
    failures = []
    if unclassified:
        examples = ", ".join(f"{name} ({master})" for name, master in unclassified[:5])
        failures.append(f"{len(unclassified):,} added cells unclassified, such as {examples}")
    if len(synthesized) != expected_synth:
        failures.append(f"synthesized cells {len(synthesized):,}, synthesis counts {expected_synth:,}")
    if len(final) != expected_final:
        failures.append(f"final cells {len(final):,}, stage summary {expected_final:,}")
    if net_count != len(final) - len(synthesized):
        failures.append(f"classes add up to {net_count:,}, the difference is {len(final) - len(synthesized):,}")
    if abs(synth_area + net_area - final_area) > 0.05 or abs(final_area - expected_area) > 0.05:
        failures.append(f"areas: synthesized {synth_area:.1f} + classes {net_area:.1f} um2, "
                        f"final {final_area:.1f}, stage summary {expected_area:.1f} um2")

    lines += ["", f"synthesized: {len(synthesized):,} cells, {synth_area:,.1f} um2; "
              f"final: {len(final):,} cells, {final_area:,.1f} um2; "
              f"difference {len(final) - len(synthesized):,} cells, {final_area - synth_area:,.1f} um2",
              "not counted: " + ", ".join(f"{number:,} {kind}" for kind, number in sorted(physical.items())), ""]

    rows = [[kind, f"{resized[kind]:,}", area(resized_area[kind])]
            for kind in ("size", "threshold", "size and threshold", "function") if resized[kind]]
    rows.append(["total", f"{sum(resized.values()):,}", area(resize_area)])
    lines += table(["synthesized cells resized", "cells", "area (um2)"], rows)
    lines += ["", f"{scanned:,} flops swapped one for one for scan flops, {len(kept) - scanned - sum(resized.values()):,} "
              "synthesized cells unchanged", ""]

    if failures:
        raise FailedCheck(failures, lines)

    # Hold buffers by endpoint, with the clock skew where timing facts are given
    graph = connectivity(components, nets, masters)
    chains, kinds = hold_endpoints(graph, classes, masters)
    buffers = Counter()
    buffer_area = Counter()
    through_logic = Counter()
    endpoints = defaultdict(set)
    for name, (ends, logic) in chains.items():
        labels = {kinds[end] for end in ends}
        label = labels.pop() if len(labels) == 1 else "more than one kind" if labels else "no endpoint"
        buffers[label] += 1
        buffer_area[label] += masters[final[name]]["area"]
        through_logic[label] += logic
        endpoints[label] |= ends
    rows = [[label, f"{buffers[label]:,}", area(buffer_area[label]), f"{len(endpoints[label]):,}",
             count(through_logic[label])] for label in sorted(buffers, key=lambda label: -buffers[label])]
    rows.append(["total", f"{sum(buffers.values()):,}", area(sum(buffer_area.values())),
                 f"{len(set().union(*endpoints.values())):,}", count(sum(through_logic.values()))])
    lines += table(["hold buffers by endpoint", "buffers", "area (um2)", "endpoints", "through logic"], rows)

    if args.signoff:
        arrivals, holds = read_timing(args.signoff, args.defs[-1])
        lines += [""] + skew_table(chains, kinds, arrivals, holds, graph)
    else:
        lines += ["", "skew: not computed, no sign-off folder given"]

    return lines


# Hold-buffered flop endpoints by the clocks of launch and capture
def skew_table(chains, kinds, arrivals, holds, graph):
    served = defaultdict(set)
    for name, (ends, _) in chains.items():
        for end in ends:
            served[end].add(name)
    groups = defaultdict(list)
    group_buffers = defaultdict(set)
    missing = 0
    for end, buffers in served.items():
        kind = kinds[end]
        if not kind.startswith(("gated", "ungated")):
            continue
        instance, pin = end
        if f"{instance}/{pin}" not in holds:
            missing += 1
            continue
        slack, start = holds[f"{instance}/{pin}"]
        start_instance = start.rsplit("/", 1)[0] if "/" in start else None
        if start_instance is None or start_instance not in graph["components"]:
            source = "input port"
        else:
            origin = clock_origin(start_instance, "CLK", graph)
            source = {"gated": "gated", "port": "ungated"}.get(origin, "other")
        target = kind.split(",")[0].replace(" flops", "")
        capture = arrivals.get(f"{instance}/CLK")
        launch = arrivals.get(f"{start_instance}/CLK")
        skew = capture - launch if capture is not None and launch is not None else None
        key = (source, target, "SI" if pin == "SI" else pin)
        groups[key].append((skew, slack))
        group_buffers[key] |= buffers
    rows = []
    for key, items in sorted(groups.items(), key=lambda item: -len(group_buffers[item[0]])):
        source, target, pin = key
        skews = [skew for skew, _ in items if skew is not None]
        rows.append([f"{source} to {target}, {pin}", f"{len(items):,}", f"{len(group_buffers[key]):,}",
                     f"{mean(skews):.1f}" if skews else "", f"{min(skews):.1f}" if skews else "",
                     f"{max(skews):.1f}" if skews else "", f"{min(slack for _, slack in items):.1f}"])
    lines = table(["launch to capture, pin", "endpoints", "buffers", "mean skew (ps)", "least", "most",
                   "least hold slack (ps)"], rows)
    if missing:
        lines.append(f"{missing:,} endpoints have no hold slack in the timing facts")

    # Mean clock arrival of every gated and ungated flop
    means = defaultdict(list)
    for pin, arrival in arrivals.items():
        instance = pin.rsplit("/", 1)[0]
        if instance in graph["components"]:
            means[clock_origin(instance, "CLK", graph)].append(arrival)
    lines.append("")
    lines.append(f"clock arrival at FF: gated flops {mean(means['gated']):.1f} ps mean over {len(means['gated']):,}, "
                 f"ungated {mean(means['port']):.1f} ps over {len(means['port']):,}")
    return lines


if __name__ == "__main__":
    main()
