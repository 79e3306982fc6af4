#!/usr/bin/env python3
"""Partition SPEF with one slow port or instance pin"""

import argparse
import sys

UNITS = {"OHM": 1.0, "KOHM": 1000.0, "MOHM": 1.0e6}


def main():
    parser = argparse.ArgumentParser(description="Copy a partition SPEF with a high resistance on the wires at one port or pin")
    parser.add_argument("source")
    parser.add_argument("target")
    place = parser.add_mutually_exclusive_group(required=True)
    place.add_argument("--port")
    place.add_argument("--pin", help="INSTANCE:PIN")
    parser.add_argument("--ohms", type=float, required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    # Find the resistance unit and the port's or instance's name in the map
    unit = None
    place = arguments.port or arguments.pin
    owner, _, pin = place.rpartition(":") if arguments.pin else (place, "", "")
    names = {place}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "*R_UNIT":
            unit = float(words[1]) * UNITS[words[2].upper()]
        elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and words[1] == owner:
            names.add(f"{words[0]}:{pin}" if arguments.pin else words[0])
        elif words and words[0] == "*D_NET":
            break
    if unit is None:
        sys.exit(f"slow_port: no *R_UNIT in {arguments.source}")

    # Raise every resistor that touches the node
    # A port's node is in its own net, a pin's in whichever net reaches it.
    changed = 0
    inside = False
    section = ""
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "*D_NET":
            inside = arguments.pin is not None or words[1] in names
            section = ""
        elif inside and words and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif inside and words and words[0] == "*END":
            inside = False
        elif inside and section == "*RES" and len(words) == 4 and (words[1] in names or words[2] in names):
            lines[index] = f"{words[0]} {words[1]} {words[2]} {arguments.ohms / unit:g}\n"
            changed += 1
    if changed == 0:
        sys.exit(f"slow_port: no resistor at {place} in {arguments.source}")

    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print(f"slow_port: {changed} resistors at {place} set to {arguments.ohms:g} ohms in {arguments.target}")


if __name__ == "__main__":
    main()
