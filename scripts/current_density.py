#!/usr/bin/env python3
"""Grid current density"""

import argparse
import csv
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LIMITS_HEADER = ["layer", "type", "kit_value", "limit", "unit"]
SHAPES_HEADER = ["kind", "net", "layer", "x0", "y0", "x1", "y1", "cuts"]
BIN_UM = 20.0
TOLERANCE_UM = 0.005

# The dump takes each supply net's special wires and the supply pins of every
# instance, because the solver also carries current through the macros' and
# partitions' pins and through the cells' own pin shapes. It also writes the
# metal shapes of each via as pads, since a via stack may hold a layer that no
# wire of the grid covers.
SHAPES_TCL = r"""
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DENSITY_SHAPES) w]
puts $out "kind,net,layer,x0,y0,x1,y1,cuts"
proc rect_line {kind net layer x0 y0 x1 y1 cuts} {
  set um $::micron
  return [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f,%d" $kind $net $layer \
    [expr {$x0 / $um}] [expr {$y0 / $um}] [expr {$x1 / $um}] [expr {$y1 / $um}] $cuts]
}
proc box_line {kind net layer box cuts} {
  return [rect_line $kind $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts]
}
foreach name [split $::env(DENSITY_NETS) ,] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "current_density: net $name is not in the database"
    exit 2
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [box_line wire $name [[$box getTechLayer] getName] $box 0]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      set cut_layer ""
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } elseif {[$layer getType] eq "ROUTING"} {
          puts $out [rect_line pad $name [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] 0]
        }
      }
      puts $out [box_line via $name $cut_layer $box $cuts]
    }
  }
  foreach iterm [$net getITerms] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "pin" : "cell"}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $out [box_line $kind $name [$layer getName] $rect 0]
    }
  }
}
close $out
puts "current_density: shapes written"
"""


class Refusal(Exception):
    pass


def read_limits(path):
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    if not rows or rows[0] != LIMITS_HEADER:
        raise Refusal(f"{path}: header is not {','.join(LIMITS_HEADER)}")
    stack = []
    limits = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise Refusal(f"{path}: cannot read {','.join(row)}")
        layer, kind, _, limit, unit = row
        expected = {"ROUTING": "mA/um", "CUT": "mA/cut"}.get(kind)
        if unit != expected:
            raise Refusal(f"{path}: {layer} is {kind} in {unit}")
        limits[layer] = (kind, float(limit), unit)
        stack.append(layer)
    for index, layer in enumerate(stack):
        if limits[layer][0] != ("ROUTING" if index % 2 == 0 else "CUT"):
            raise Refusal(f"{path}: layers do not alternate between metal and cut at {layer}")
    cut_between = {}
    for index in range(0, len(stack) - 2, 2):
        cut_between[(stack[index], stack[index + 2])] = stack[index + 1]
    return limits, cut_between


def dump_shapes(odb, nets, shapes, openroad):
    script = shapes.with_suffix(".tcl")
    script.write_text(SHAPES_TCL)
    environment = {"DENSITY_ODB": str(odb), "DENSITY_SHAPES": str(shapes), "DENSITY_NETS": ",".join(nets)}
    command = [openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    print(f"current_density: reading the grid from {odb}", flush=True)
    try:
        finished = subprocess.run(command, env={**os.environ, **environment},
                                  capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Refusal(f"openroad did not run: {error}")
    log = shapes.with_suffix(".log")
    log.write_text(finished.stdout + finished.stderr)
    if finished.returncode != 0 or "current_density: shapes written" not in finished.stdout:
        raise Refusal(f"openroad failed on {odb} (exit {finished.returncode}, see {log})")


class Shapes:
    """Boxes of one net and layer, binned for lookup by point"""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box):
        x0, y0, x1, y1 = box[:4]
        for column in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for row in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.bins[(column, row)].append(box)

    def containing(self, x, y):
        found = []
        for box in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), []):
            x0, y0, x1, y1 = box[:4]
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                found.append(box)
        return found

    def touching(self, x0, y0, x1, y1):
        found = {}
        for column in range(int(min(x0, x1) // BIN_UM), int(max(x0, x1) // BIN_UM) + 1):
            for row in range(int(min(y0, y1) // BIN_UM), int(max(y0, y1) // BIN_UM) + 1):
                for box in self.bins.get((column, row), []):
                    found[id(box)] = box
        return list(found.values())


def read_shapes(path, nets):
    wires = defaultdict(Shapes)
    cells = defaultdict(Shapes)
    vias = defaultdict(Shapes)
    pads = defaultdict(Shapes)
    counts = defaultdict(int)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != SHAPES_HEADER:
            raise Refusal(f"{path}: header is not {','.join(SHAPES_HEADER)}")
        for row in reader:
            if len(row) != 8 or row[1] not in nets:
                raise Refusal(f"{path}: cannot read {','.join(row)}")
            kind, net, layer = row[:3]
            box = tuple(float(value) for value in row[3:7]) + (int(row[7]), kind)
            if kind == "via":
                vias[(net, layer)].add(box)
            elif kind in ("wire", "pin"):
                wires[(net, layer)].add(box)
            elif kind == "cell":
                cells[(net, layer)].add(box)
            elif kind == "pad":
                pads[(net, layer)].add(box)
            else:
                raise Refusal(f"{path}: unknown shape kind {kind}")
            counts[net] += 1
    for net in nets:
        if counts[net] == 0:
            raise Refusal(f"{path}: net {net} has no shapes")
    return wires, cells, vias, pads


def wire_width(shapes, x0, y0, x1, y1):
    """Width across the segment of the shapes that hold it

    One box that holds the whole segment gives its own width, the widest if
    several do. A straight segment that runs through several overlapping boxes
    gets the narrowest of them. A diagonal segment, which joins a node inside a
    pin to the grid, gets the narrower side of a box at either end.
    """
    def holds(box, x, y):
        return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM

    def across(box):
        if y0 == y1 and x0 != x1:
            return box[3] - box[1]
        if x0 == x1 and y0 != y1:
            return box[2] - box[0]
        return min(box[2] - box[0], box[3] - box[1])

    if x0 != x1 and y0 != y1:
        ends = shapes.containing(x0, y0) + shapes.containing(x1, y1)
        return max(((across(box), box[5]) for box in ends), default=None)

    whole = [box for box in shapes.containing(x0, y0) if holds(box, x1, y1)]
    if whole:
        return max((across(box), box[5]) for box in whole)

    # Cover the segment from one end with the boxes on its line
    horizontal = y0 == y1
    line = y0 if horizontal else x0
    start, end = sorted((x0, x1) if horizontal else (y0, y1))
    spans = []
    for box in shapes.touching(x0, y0, x1, y1):
        low, high, side_low, side_high = (box[0], box[2], box[1], box[3]) if horizontal else (box[1], box[3], box[0], box[2])
        if side_low - TOLERANCE_UM <= line <= side_high + TOLERANCE_UM and high >= start and low <= end:
            spans.append((low, high, box))
    reached = start
    used = []
    for low, high, box in sorted(spans, key=lambda span: span[0]):
        if low > reached + TOLERANCE_UM:
            break
        if high > reached:
            reached = high
            used.append(box)
    if reached < end - TOLERANCE_UM or not used:
        return None
    return min((across(box), box[5]) for box in used)


def via_cuts(shapes, points):
    """Cut count of the via whose centre lies nearest either node"""
    best = None
    for x, y in points:
        for box in shapes.containing(x, y):
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            if best is None or distance < best[0]:
                best = (distance, box[4])
    return None if best is None else best[1]


def via_between(shapes, x0, y0, x1, y1):
    """Fewest cuts of the vias that overlap the box spanned by the two nodes"""
    low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    cuts = [box[4] for box in shapes.touching(x0, y0, x1, y1)
            if box[0] - TOLERANCE_UM <= high_x and box[2] + TOLERANCE_UM >= low_x
            and box[1] - TOLERANCE_UM <= high_y and box[3] + TOLERANCE_UM >= low_y]
    return min(cuts, default=None)


def check_net(path, net, limits, cut_between, wires, cells, vias, pads):
    """Worst ratio, count over the limit and count of segments by layer and part"""
    worst = {}
    over = defaultdict(int)
    segments = defaultdict(int)
    unmatched = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise Refusal(f"{path}: unknown format, header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise Refusal(f"{path}:{number}: cannot read {','.join(row)}")
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current_ma = abs(float(row[6])) * 1000.0
            except ValueError:
                raise Refusal(f"{path}:{number}: cannot read {','.join(row)}")

            # Find the wire's width or the via's cuts
            if layer0 == layer1:
                if layer0 not in limits or limits[layer0][0] != "ROUTING":
                    raise Refusal(f"{path}:{number}: {layer0} is not a metal layer of the table")
                layer = layer0
                part = "grid"
                found = wire_width(wires[(net, layer)], x0, y0, x1, y1)
                if found is None:
                    part = "cell pins"
                    found = wire_width(cells[(net, layer)], x0, y0, x1, y1)

                # Try the via stack pads
                # Judge a segment that no wire holds at the width of the via
                # pad that holds it. The stacks from the top's TopMetal2 straps
                # onto the SRAMs' Metal4 pins have no Metal5 wire, so the solver
                # joins their Via4 and TopVia1 arrays across the Metal5 pads.
                if found is None:
                    part = "via pads"
                    found = wire_width(pads[(net, layer)], x0, y0, x1, y1)
                if found is None or found[0] <= 0.0:
                    unmatched.append(f"{layer} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                    continue
                density = current_ma / found[0]
                where = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {found[0]:.2f} um wide {found[1]}"
            else:
                pair = (layer0, layer1) if (layer0, layer1) in cut_between else (layer1, layer0)
                if pair not in cut_between:
                    raise Refusal(f"{path}:{number}: no single cut joins {layer0} and {layer1}")
                layer = cut_between[pair]
                part = "grid"
                cuts = via_cuts(vias[(net, layer)], [(x0, y0), (x1, y1)])

                # Try a via between the nodes
                # Take the fewest cuts of the vias between the two nodes when
                # neither node lies on a via. The solver may join a via to the
                # nearest node of each wire a few microns away, as it does for
                # some TopVia2 where the top's straps cross.
                if not cuts:
                    part = "between nodes"
                    cuts = via_between(vias[(net, layer)], x0, y0, x1, y1)
                if not cuts:
                    unmatched.append(f"{layer} at ({x0:.2f}, {y0:.2f})")
                    continue
                density = current_ma / cuts
                where = f"({x0:.2f}, {y0:.2f}), {cuts} cuts"

            # Keep the worst ratio to the limit
            key = (layer, part)
            ratio = density / limits[layer][1]
            segments[key] += 1
            if ratio > 1.0:
                over[key] += 1
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, density, where)
    if not segments:
        raise Refusal(f"{path}: no segments")
    return worst, over, segments, unmatched


def main():
    parser = argparse.ArgumentParser(description="Grid current density against the long-life limits")
    parser.add_argument("--ir", required=True, type=Path, help="folder with NET.current.csv")
    parser.add_argument("--odb", required=True, type=Path, help="database that the currents were solved on")
    parser.add_argument("--limits", required=True, type=Path, help="current_density.csv of the long-life set-up")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--work", required=True, type=Path, help="folder for the grid dump")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    failures = 0
    try:
        # Read the limits and the grid
        limits, cut_between = read_limits(arguments.limits)
        print(f"current_density: {len(limits)} layers and cuts from {arguments.limits}", flush=True)
        for net in arguments.nets:
            path = arguments.ir / f"{net}.current.csv"
            if not path.is_file():
                raise Refusal(f"{path} is missing")
            with open(path, newline="") as handle:
                header = next(csv.reader(handle), None)
            if header != CURRENT_HEADER:
                raise Refusal(f"{path}: unknown format, header {header}")
        if not arguments.odb.is_file():
            raise Refusal(f"{arguments.odb} is missing")
        arguments.work.mkdir(parents=True, exist_ok=True)
        shapes = arguments.work / "shapes.csv"
        dump_shapes(arguments.odb, arguments.nets, shapes, arguments.openroad)
        wires, cells, vias, pads = read_shapes(shapes, set(arguments.nets))

        # Judge every segment and via of each net
        # Segments that lie only in a cell's own pin shapes are listed apart
        # and not judged, because the solver joins a cell's pin nodes by
        # diagonal resistors that are no real wire of the grid.
        worst_grid = 0.0
        for net in arguments.nets:
            path = arguments.ir / f"{net}.current.csv"
            print(f"current_density: {path}", flush=True)
            worst, over, segments, unmatched = check_net(path, net, limits, cut_between, wires, cells, vias, pads)
            for part in ("grid", "via pads", "between nodes", "cell pins"):
                for layer in limits:
                    key = (layer, part)
                    if key not in segments:
                        continue
                    ratio, density, where = worst[key]
                    unit = limits[layer][2]
                    if part != "cell pins":
                        verdict = "PASS" if over[key] == 0 else "FAIL"
                        failures += verdict == "FAIL"
                        worst_grid = max(worst_grid, ratio)
                        label = layer if part == "grid" else f"{layer} {part}"
                    else:
                        verdict = "INFO"
                        label = f"{layer} cell pins"
                    print(f"{verdict} {net} {label:<19} worst {100 * ratio:6.1f}% of {limits[layer][1]:g} {unit} "
                          f"({density:.4f} {unit}) at {where}; {over[key]} of {segments[key]} over", flush=True)
            verdict = "PASS" if not unmatched else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {net} {'shapes':<19} {len(unmatched)} segments without a shape in the database "
                  f"{unmatched[:3]}", flush=True)
        print(f"current_density: worst grid ratio {worst_grid:.4f}")
    except Refusal as error:
        print(f"FAIL cannot run: {error}")
        print("current_density: not judged")
        return 2

    if failures:
        print(f"current_density: FAIL ({failures} items)")
        return 1
    print("current_density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
