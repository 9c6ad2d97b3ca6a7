#!/usr/bin/env python3
"""Copy a flat netlist without some output ports of its top module."""

import re
import sys


def strip(text, top, ports):
    header = re.compile(r"(module\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"strip_ports: no module {top}")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]

    # Turn each declaration into a wire, so that the driving cells stay
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(strip(text, top, ports))
    print(f"strip_ports: {copy} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
