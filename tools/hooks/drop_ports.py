#!/usr/bin/env python3
# ============================================================================
# drop_ports.py    Copy of a netlist with output ports made wires
# ============================================================================

import re
import sys


def drop_ports(text, names):
    for name in names:
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("drop_ports: no module header")
        ports = [port.strip() for port in header.group(1).split(",")]
        if name not in ports:
            sys.exit(f"drop_ports: no port {name}")
        kept = ",\n    ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]

        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {name} is not declared as an output")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as copy:
        copy.write(drop_ports(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
