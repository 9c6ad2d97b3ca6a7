#!/usr/bin/env python3
# Flow gate for CI

import argparse
import fnmatch
import pathlib
import sys

# Figures that must be zero, and figures that must not be negative
ZERO = ["unconstrained_*", "unmatched_*", "illegal_macros", "unconnected_supply_pins",
        "unrouted_nets", "router_drc*", "overflow*"]
NOT_NEGATIVE = ["setup_wns_*", "hold_wns_*"]


def read_pending(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}:{number}: expected 'key value', got '{line}'")
        key, value = parts
        if value == "none":
            continue
        figures[key] = float(value)
    return figures


def listed(key, pending):
    # A row flow_KEY, with * allowed, lists a miss of this project's own gate
    return any(fnmatch.fnmatchcase("flow_" + key, row) for row in pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", required=True, help="last stage that ran, e.g. 2_place")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    summary = pathlib.Path(args.reports) / f"{args.stage}_summary.txt"
    if not summary.is_file():
        print(f"FAIL {summary} is missing, so the stage cannot be judged")
        return 1
    try:
        figures = read_summary(summary)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    # Require the figures that the gate exists for
    failures = 0
    for pattern in ["unconstrained_*", "unmatched_*", "setup_wns_*"]:
        if not any(fnmatch.fnmatchcase(key, pattern) for key in figures):
            print(f"FAIL {summary.name} has no figure {pattern}")
            failures += 1

    # Judge each figure
    for key, value in sorted(figures.items()):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in ZERO):
            bad = value != 0
        elif any(fnmatch.fnmatchcase(key, pattern) for pattern in NOT_NEGATIVE):
            bad = value < 0
        else:
            print(f"note {key} {value:g}")
            continue
        if not bad:
            print(f"pass {key} {value:g}")
        elif listed(key, pending):
            print(f"open {key} {value:g} (listed in {args.pending})")
        else:
            print(f"FAIL {key} {value:g} is not listed in {args.pending}")
            failures += 1

    print(f"flow gate at {args.stage}: {'FAIL' if failures else 'PASS'} ({failures} unlisted)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
