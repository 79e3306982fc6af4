#!/usr/bin/env python3
"""Cases for make view-transitions-test."""

import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C_aged", "fast_1p32V_m40C"]
PORTS = {
    "clk": (0.2576, 0.1412),
    "bin_valid": (0.4805, 0.0740),
    "scan_in[3]": (0.3100, 0.0500),
}
TABLE = {
    "clk": (0.32, 0.12),
    "bin_valid": (0.58, 0.06),
    "scan_in[3]": (0.38, 0.04),
}


def measured_text(corner, ports):
    lines = [f"# corner {corner}, mode func, 4 instances, {len(ports)} inputs"]
    for port, (largest, smallest) in ports.items():
        lines.append(f"{port:<16} {largest:.4f} {smallest:.4f} u_group0/load/A driver/X")
    return "\n".join(lines) + "\n"


def table_text(table, extra=""):
    lines = ["# Partition input transitions", "set input_transitions {"]
    for corner in CORNERS:
        lines.append(f"  {corner} {{")
        for port, (upper, lower) in table.items():
            lines.append(f"    {port} {{{upper:.2f} {lower:.2f}}}")
        lines.append("  }")
    lines.append(extra + "}" if extra else "}")
    return "\n".join(lines) + "\n"


def write_case(root, name, measured, table):
    folder = root / name / "measured"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.txt"):
        stale.unlink()
    for corner, ports in measured.items():
        (folder / f"{corner}.txt").write_text(measured_text(corner, ports))
    (root / name / "table.tcl").write_text(table)
    print(f"make_cases: {name}")


def main():
    root = Path(sys.argv[1])
    good = {corner: dict(PORTS) for corner in CORNERS}
    write_case(root, "good", good, table_text(TABLE))

    # Drive one port more slowly than its view assumes
    above = {corner: dict(PORTS) for corner in CORNERS}
    above["fast_1p32V_m40C"]["scan_in[3]"] = (0.5000, 0.0500)
    write_case(root, "above", above, table_text(TABLE))

    # Give the clock a sharper edge than the hold constraints assume
    below = {corner: dict(PORTS) for corner in CORNERS}
    below["slow_1p08V_125C_aged"]["clk"] = (0.2576, 0.0100)
    write_case(root, "below", below, table_text(TABLE))

    # Lose one corner's measurement
    write_case(root, "missing_corner", {CORNERS[0]: dict(PORTS)}, table_text(TABLE))

    # Break a line of the table
    write_case(root, "unparsed", good, table_text(TABLE, extra="    scan_in[4] 0.38\n"))


if __name__ == "__main__":
    main()
