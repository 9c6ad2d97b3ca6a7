#!/usr/bin/env python3
# Nets changed by an ECO

import argparse
import re
import sys


def fail(message):
    print("FAIL net-changes: %s" % message)
    sys.exit(1)


# Each net of a DEF's NETS section: its pins and its wiring
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("%s has no NETS section" % path)
    declared = int(text[start:].split()[1])
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+) (.*?);", text[start:end], re.S):
        body = match.group(2)
        head, _, wiring = body.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
        nets[match.group(1)] = (pins, "USE CLOCK" in head, " ".join(wiring.split()))
    if len(nets) != declared:
        fail("%s declares %d nets and holds %d" % (path, declared, len(nets)))
    return nets


def main():
    parser = argparse.ArgumentParser(description="count the nets that an ECO changed and check its clock nets")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--limit", type=int, default=1000, help="most nets that may change")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rewired = []
    rerouted = []
    for name in sorted(set(start) & set(final)):
        if start[name][0] != final[name][0]:
            rewired.append(name)
        elif start[name][2] != final[name][2]:
            rerouted.append(name)
    print("net-changes: %d nets added, %d removed, %d with changed pins, %d routed anew with the same pins"
          % (len(added), len(removed), len(rewired), len(rerouted)))

    # A clock net may change only where its pins changed
    clock_rewired = [name for name in rewired if start[name][1]]
    clock_moved = [name for name in rerouted if start[name][1]]
    print("net-changes: clock nets with changed pins: %d (%s)" % (len(clock_rewired), " ".join(clock_rewired)))
    failed = False
    if clock_moved:
        print("FAIL net-changes: %d clock nets were routed anew with the same pins: %s"
              % (len(clock_moved), " ".join(clock_moved[:20])))
        failed = True
    changed = len(added) + len(rewired) + len(rerouted)
    if changed > args.limit:
        print("FAIL net-changes: %d nets changed, more than %d" % (changed, args.limit))
        failed = True
    if failed:
        sys.exit(1)
    print("net-changes PASS: %d nets changed, at most %d; no clock net moved without a new pin" % (changed, args.limit))


if __name__ == "__main__":
    main()
