#!/usr/bin/env python3
# Timing model comparison

import argparse
import re
import sys


def fail(message):
    print("model-diff FAIL: %s" % message)
    sys.exit(1)


def block_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


# Worst value of each arc, keyed by pin, related pin and arc type
def arcs(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text):
        end = block_end(text, pin.end())
        body = text[pin.end():end]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_end = block_end(body, timing.end())
            arc = body[timing.end():timing_end]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", arc)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
            sense = re.search(r"timing_sense\s*:\s*\"?(\w+)", arc)
            values = []
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{", arc):
                table_body = arc[table.end():block_end(arc, table.end())]
                rows = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if rows:
                    values.extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", rows.group(1)))
            if not values:
                continue
            key = (pin.group(1).strip(), related.group(1).strip() if related else "",
                   (kind.group(1) if kind else "combinational") + ("/" + sense.group(1) if sense else ""))
            found[key] = max(found.get(key, values[0]), max(values))
    if not found:
        fail("no timing arc in %s" % path)
    unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    if not unit:
        fail("no time unit of 1ps or 1ns in %s" % path)
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    return {key: value * scale for key, value in found.items()}


def main():
    parser = argparse.ArgumentParser(description="compare the arcs of two timing models")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--pins", default=".*", help="regular expression of the pins to list")
    args = parser.parse_args()

    before = arcs(args.before)
    after = arcs(args.after)
    pattern = re.compile(args.pins)
    changed = 0
    compared = 0
    largest = 0.0
    for key in sorted(set(before) | set(after)):
        if not pattern.match(key[0]):
            continue
        if key not in before or key not in after:
            print("model-diff: %s from %s (%s) only in %s" % (key[0], key[1], key[2],
                                                             args.after if key in after else args.before))
            changed += 1
            continue
        delta = after[key] - before[key]
        compared += 1
        largest = max(largest, abs(delta))
        if abs(delta) > args.tolerance:
            print("model-diff: %-24s from %-10s %-32s %9.1f -> %9.1f ps (%+.1f)"
                  % (key[0], key[1], key[2], before[key], after[key], delta))
            changed += 1
    if not compared:
        fail("no arc of the pins %s in both models" % args.pins)
    print("model-diff: %d of %d arcs of the pins %s differ by more than %.1f ps, the largest by %.1f ps"
          % (changed, compared, args.pins, args.tolerance, largest))


if __name__ == "__main__":
    main()
