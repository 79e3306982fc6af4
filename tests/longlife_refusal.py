#!/usr/bin/env python3
# Long-life refusal test

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "longlife_refusal"
PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
SLOW_VIEW = "sg13g2_stdcell_slow_1p08V_125C.lib"
CORNER = "slow_1p08V_125C_aged"


def make_platform(case, doctor):
    """Copy the kit's platform folder as links, with one doctored slow view."""
    platform = WORK / case / "platform"
    shutil.rmtree(WORK / case, ignore_errors=True)
    (platform / "lib").mkdir(parents=True)
    (platform / "lef").symlink_to(PLATFORM / "lef")
    for view in (PLATFORM / "lib").iterdir():
        if view.name != SLOW_VIEW:
            (platform / "lib" / view.name).symlink_to(view)
    text = (PLATFORM / "lib" / SLOW_VIEW).read_text()
    (platform / "lib" / SLOW_VIEW).write_text(doctor(text))
    return platform


def run(case, platform):
    output = WORK / case / "out"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "longlife.py"),
                             "--platform", str(platform), "--out", str(output), "--corners", CORNER],
                            capture_output=True, text=True)
    written = sorted(path.name for path in output.glob("lib/*.lib"))
    return result, written


def negative_delay(text):
    # Make the first entry of the first cell_rise table negative
    start = text.index("cell_rise")
    start = text.index("values", start)
    match = re.compile(r'"(\d)').search(text, start)
    return text[:match.start()] + '"-' + text[match.start() + 1:]


def negative_capacitance(text):
    return text.replace("max_capacitance : 0.6;", "max_capacitance : -0.6;", 1)


failures = 0

# Check the undoctored copy first
print("longlife_refusal: undoctored copy of the kit")
result, written = run("clean", make_platform("clean", lambda text: text))
if result.returncode != 0 or f"sg13g2_stdcell_{CORNER}.lib" not in written:
    print(f"FAIL: the undoctored copy was refused (exit {result.returncode}): {result.stderr.strip()}")
    failures += 1
else:
    print(f"  accepted, {len(written)} views written")

# Feed each doctored copy and expect a refusal naming the value
cases = [
    ("negative_delay", negative_delay, "faster than the kit's"),
    ("negative_capacitance", negative_capacitance, "loosens the kit's"),
]
for case, doctor, reason in cases:
    print(f"longlife_refusal: {case}")
    result, written = run(case, make_platform(case, doctor))
    print(f"  exit {result.returncode}: {result.stderr.strip()}")
    if result.returncode == 0:
        print("FAIL: the doctored view was accepted")
        failures += 1
    elif reason not in result.stderr:
        print(f"FAIL: the refusal does not say '{reason}'")
        failures += 1
    elif written:
        print(f"FAIL: views were written despite the refusal: {written}")
        failures += 1
    else:
        print("  refused, nothing written")

print("longlife_refusal: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
