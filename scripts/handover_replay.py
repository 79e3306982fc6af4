#!/usr/bin/env python3
"""Compare the slack timed from the hand-over alone with sign-off's."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

REPLAY_LINE = re.compile(r"^replay: (setup|hold) (-?[\d.]+) ns at (\S+) from (\S+)$")


class Refused(Exception):
    """An input is missing or does not parse."""


def replay_figures(path):
    if not path.is_file():
        raise Refused(f"{path}: no replay log")
    text = path.read_text()
    failed = [line for line in text.splitlines() if line.startswith("FAIL ")]
    if any("cannot run" in line for line in failed):
        raise Refused(f"{path.name}: {failed[0]}")
    figures = {}
    for line in text.splitlines():
        match = REPLAY_LINE.match(line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
    return figures, failed


def signoff_figure(report, level, mode, corner, check):
    name = f"{check}_slack_{mode}_{corner}_ns"
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Refused(f"{level} report.json: figure {name} is missing")
    return float(value)


def worst_path(path):
    if not path.is_file():
        raise Refused(f"{path}: no timing report")
    worst = None
    start = end = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
            slack = float(line.split()[0])
            if worst is None or slack < worst[0]:
                worst = (slack, end, start)
    if worst is None:
        raise Refused(f"{path}: no slack line")
    return worst


def view_hashes(views, report, corners):
    """Name each handed partition view that differs from the one the top's sign-off read."""
    read = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()}
    differing = []
    for corner in corners:
        name = f"channel_group_{corner}.lib"
        view = views / name
        if not view.is_file():
            raise Refused(f"{view}: no handed view")
        if name not in read:
            raise Refused(f"the top's report.json names no input {name}")
        if hashlib.sha256(view.read_bytes()).hexdigest() != read[name]:
            differing.append(name)
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="folder of both levels' sign-off runs")
    parser.add_argument("--suffix", default="", help="ending of each level's run folder, such as -compact")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the replay logs")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--views", type=Path, help="the handed partition views, checked against the top's sign-off")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    arguments = parser.parse_args()

    failures = []
    rows = []
    try:
        reports = {}
        for level in arguments.levels.split():
            path = arguments.signoff / f"{level}{arguments.suffix}" / "report.json"
            if not path.is_file():
                raise Refused(f"{path}: no sign-off report")
            reports[level] = json.loads(path.read_text())
        if arguments.views is not None and "channelizer" in reports:
            for name in view_hashes(arguments.views, reports["channelizer"], arguments.corners.split()):
                failures.append(f"the handed {name} differs from the view that the top's sign-off read")
        for level in arguments.levels.split():
            for mode in arguments.modes.split():
                for corner in arguments.corners.split():
                    log = arguments.logs / f"{level}__{mode}__{corner}.log"
                    figures, failed = replay_figures(log)
                    failures.extend(f"{log.name}: {line}" for line in failed)
                    for check in ("setup", "hold"):
                        signoff = signoff_figure(reports[level], level, mode, corner, check)
                        report = arguments.signoff / f"{level}{arguments.suffix}" / "timing" / mode / corner / f"{check}.rpt"
                        reported = worst_path(report)
                        if abs(reported[0] - signoff) > 0.0001:
                            raise Refused(f"{report}: worst slack {reported[0]} is not report.json's {signoff}")
                        if check not in figures:
                            if failed:
                                rows.append((level, mode, corner, check, signoff, None, None, "FAIL"))
                                continue
                            raise Refused(f"{log.name}: no {check} figure")
                        replay, end, start = figures[check]
                        gap = replay - signoff
                        verdict = "PASS" if abs(gap) <= arguments.tolerance else "FAIL"
                        rows.append((level, mode, corner, check, signoff, replay, gap, verdict))
                        if verdict == "FAIL":
                            failures.append(f"{level} {mode} {corner} {check}: replay {replay:+.6f} ns at {end} from"
                                            f" {start}, sign-off {signoff:+.6f} ns at {reported[1]} from {reported[2]}")
    except Refused as refusal:
        print(f"FAIL cannot run: {refusal}")
        print("handover-replay: FAIL (not judged)")
        return 2

    print(f"Hand-over replay against sign-off (ns, gap in ps, tolerance {arguments.tolerance * 1000:.0f} ps)")
    print(f"{'level':<14} {'mode':<6} {'corner':<21} {'check':<6} {'sign-off':>10} {'replay':>10} {'gap':>7}  verdict")
    for level, mode, corner, check, signoff, replay, gap, verdict in rows:
        replayed = "none" if replay is None else f"{replay:+.6f}"
        gapped = "" if gap is None else f"{gap * 1000:+.1f}"
        print(f"{level:<14} {mode:<6} {corner:<21} {check:<6} {signoff:>+10.6f} {replayed:>10} {gapped:>7}  {verdict}")
    for failure in failures:
        print(f"FAIL {failure}")
    worst = max((abs(row[6]) for row in rows if row[6] is not None), default=0.0)
    if failures:
        print(f"handover-replay: FAIL ({len(failures)} items, worst gap {worst * 1000:.1f} ps)")
        return 1
    print(f"handover-replay: PASS ({len(rows)} figures, worst gap {worst * 1000:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
