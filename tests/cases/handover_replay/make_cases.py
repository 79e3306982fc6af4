#!/usr/bin/env python3
"""Write the faulty constraints of the hand-over replay's test."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", type=Path, required=True, help="replay log of the handed files")
    parser.add_argument("--sdc", type=Path, required=True, help="the handed SDC")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # Find where the worst setup path starts
    match = re.search(r"^replay: setup \S+ ns at \S+ from (\S+)$", arguments.good.read_text(), re.MULTILINE)
    if match is None:
        print(f"make_cases: {arguments.good} gives no setup figure")
        return 2
    port = match.group(1)
    lines = arguments.sdc.read_text().splitlines(keepends=True)
    target = f"[get_ports {{{port}}}]"

    # Drop that port's budget
    kept = [line for line in lines if not (line.startswith("set_input_delay") and line.rstrip().endswith(target))]
    if len(kept) == len(lines):
        print(f"make_cases: the worst setup path starts at {port}, which has no input budget")
        return 2
    (arguments.out / "dropped_budget").mkdir(parents=True, exist_ok=True)
    (arguments.out / "dropped_budget" / arguments.sdc.name).write_text("".join(kept))
    print(f"make_cases: dropped_budget without the {len(lines) - len(kept)} input delays of {port}")

    # Read the helper again
    (arguments.out / "sourced_sdc").mkdir(parents=True, exist_ok=True)
    (arguments.out / "sourced_sdc" / arguments.sdc.name).write_text(
        lines[0] + "source /opt/signoff/sdc.tcl\n" + "".join(lines[1:]))
    print("make_cases: sourced_sdc reads the sign-off helper")
    return 0


if __name__ == "__main__":
    sys.exit(main())
