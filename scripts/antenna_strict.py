#!/usr/bin/env python3
"""Judge the strict antenna deck's report on the top's whole GDS.

Sign-off's antenna check reads the partition's abstract, which states no
antenna values, so a net that crosses the partition's edge is judged at
neither level. The strict copy of the kit's antenna deck, run on the top's
whole GDS, takes no credit for a diffusion that only a higher metal joins, so
it sees those nets. A net that the top draws is reported in the top's cell
(every net across the partition's edge is one), a net wholly inside the
partition in the partition's cell.

Verdict: FAIL on any marker in a cell other than the partition (the top's
own nets and those across the edge), and on any marker inside the partition
whose ratio exceeds the tolerance; a marker inside the partition within the
tolerance is listed as INFO, since the partition's own sign-off judges its
nets. A report that is missing, does not parse or lacks a rule's category
stops the check with exit status 2.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

RULES = [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")] + \
        [f"Ant.d_{via}" for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")] + ["Ant.a", "Ant.c"]
VALUE = re.compile(r"^\[#(\w+)\] float: ([-+\d.eE]+)$")


class Refused(Exception):
    pass


def name_of(text):
    return (text or "").strip().strip("'")


def read(path):
    if not path.is_file():
        raise Refused(f"{path}: no such report")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise Refused(f"{path}: not a report database ({error})")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Refused(f"{path}: no categories or items")
    categories = {name_of(category.findtext("name")) for category in root.find("categories").iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise Refused(f"{path}: the deck did not run every rule, missing {', '.join(missing[:4])}")
    markers = []
    for item in root.find("items").findall("item"):
        category = name_of(item.findtext("category"))
        cell = name_of(item.findtext("cell"))
        if not category or not cell:
            raise Refused(f"{path}: an item without category or cell")
        sums = {}
        where = ""
        values = item.find("values")
        for value in (values.findall("value") if values is not None else []):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                sums[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:", "edge:", "path:")):
                where = text.split(":", 1)[1].strip()
            else:
                raise Refused(f"{path}: a value does not parse: {text[:80]}")
        cumulative = [value for name, value in sums.items() if name.startswith("sum_")]
        ratio = max(cumulative or list(sums.values()) or [float("nan")])
        markers.append((category, cell, ratio, where))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--partition", required=True, help="the partition's cell name")
    parser.add_argument("--tolerance", type=float, required=True, help="largest ratio that stands inside the partition")
    args = parser.parse_args()
    try:
        markers = read(Path(args.lyrdb))
    except Refused as error:
        print(f"FAIL cannot run: {error}")
        print("antenna_strict: not judged")
        return 2
    failures = 0
    for category, cell, ratio, where in markers:
        inside = cell == args.partition
        if inside and ratio <= args.tolerance:
            status = "INFO"
        else:
            status = "FAIL"
            failures += 1
        place = "inside the partition" if inside else "a net that the top draws"
        print(f"{status} {category:18s} {cell:16s} ratio {ratio:8.1f} at {where} ({place})")
    inside = [marker for marker in markers if marker[1] == args.partition]
    outside = len(markers) - len(inside)
    worst = max((marker[2] for marker in inside), default=0.0)
    print(f"antenna_strict: {len(markers)} markers, {outside} on nets that the top draws, {len(inside)} inside "
          f"{args.partition} (worst ratio {worst:.1f}, tolerance {args.tolerance:g})")
    if failures:
        print(f"antenna_strict: FAIL ({failures} markers)")
        return 1
    print("antenna_strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
