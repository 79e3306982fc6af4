#!/usr/bin/env python3
# Long-life timing views

import argparse
import bisect
import hashlib
import json
import os
import re
import sys
from pathlib import Path

CAPACITANCE_FACTOR = 0.8
AGING_FACTOR = 1.07
CURRENT_FACTOR = 0.7

# Relative tolerance for the six significant digits that are written
TOLERANCE = 1e-5

STANDARD_CELLS = "sg13g2_stdcell"
MACROS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# Project corner: (standard-cell view, SRAM view, aged)
# The kit characterises its SRAMs at -55 C for the fast corner, so that view
# stands in for -40 C. It is the colder and therefore faster of the two.
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_125C", False),
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ_1p20V_25C", False),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_m55C", False),
    "slow_1p08V_125C_aged": ("slow_1p08V_125C", "slow_1p08V_125C", True),
    "fast_1p32V_m40C_aged": ("fast_1p32V_m40C", "fast_1p32V_m55C", True),
}

CAPACITANCE_ATTRIBUTES = {"max_capacitance", "default_max_capacitance"}
DELAY_GROUPS = {"cell_rise", "cell_fall"}


class Refusal(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r"""
    (?P<space>\s+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, name):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Refusal(f"{name}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind in ("string", "punct", "word"):
            tokens.append((match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Statement:
    __slots__ = ("kind", "name", "arguments", "children", "line")

    def __init__(self, kind, name, arguments, line):
        self.kind = kind
        self.name = name
        self.arguments = arguments
        self.children = []
        self.line = line


def parse_liberty(text, name):
    tokens = tokenize(text, name)
    index = 0
    line_starts = [match.end() for match in re.finditer("\n", text)]

    def line_of(token_index):
        return bisect.bisect_right(line_starts, tokens[min(token_index, len(tokens) - 1)][1]) + 1

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            raise Refusal(f"{name}:{line_of(index)}: expected '{value}'")
        index += 1

    def statements(closing):
        nonlocal index
        result = []
        while index < len(tokens) and tokens[index][0] != closing:
            result.append(statement())
        return result

    def statement():
        nonlocal index
        keyword = tokens[index][0]
        line = line_of(index)
        index += 1
        if index >= len(tokens):
            raise Refusal(f"{name}:{line}: file ends inside '{keyword}'")
        if tokens[index][0] == ":":
            # A simple attribute holds one value and may end at the line's end
            index += 1
            if index >= len(tokens) or tokens[index][0] in (";", "}", "{", "(", ")"):
                raise Refusal(f"{name}:{line}: '{keyword}' has no value")
            value = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            elif index < len(tokens) and line_of(index) == line_of(index - 1):
                raise Refusal(f"{name}:{line}: '{keyword}' has more than one value")
            return Statement("simple", keyword, [value], line)
        expect("(")
        arguments = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] != ",":
                arguments.append(tokens[index])
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            group = Statement("group", keyword, arguments, line)
            group.children = statements("}")
            expect("}")
            return group
        if index < len(tokens) and tokens[index][0] == ";":
            index += 1
        return Statement("complex", keyword, arguments, line)

    tree = statements(None)
    if index != len(tokens):
        raise Refusal(f"{name}:{line_of(index)}: unbalanced braces")
    return tree


def number(token, name, line):
    text = token.strip('"')
    try:
        return float(text)
    except ValueError:
        raise Refusal(f"{name}:{line}: cannot read the number {token!r}") from None


def table_numbers(token, name, line):
    return [number(field, name, line) for field in token.strip('"').replace("\\", "").split(",")]


def format_number(value):
    return f"{value:.6g}"


# Deriving a view

def derive(text, name, aged):
    tree = parse_liberty(text, name)
    replacements = []
    counts = {"capacitance": 0, "delay": 0}

    def visit(statements, parent):
        for item in statements:
            if item.kind == "simple" and item.name in CAPACITANCE_ATTRIBUTES:
                token, start, end = item.arguments[0]
                if len(item.arguments) != 1:
                    raise Refusal(f"{name}:{item.line}: cannot read {item.name}")
                value = number(token, name, item.line) * CAPACITANCE_FACTOR
                quote = '"' if token.startswith('"') else ""
                replacements.append((start, end, f"{quote}{format_number(value)}{quote}"))
                counts["capacitance"] += 1
            elif aged and item.kind == "complex" and item.name == "values" and parent in DELAY_GROUPS:
                for token, start, end in item.arguments:
                    scaled = [format_number(value * AGING_FACTOR)
                              for value in table_numbers(token, name, item.line)]
                    replacements.append((start, end, '"' + ", ".join(scaled) + '"'))
                    counts["delay"] += len(scaled)
            elif item.kind == "group":
                visit(item.children, item.name)

    visit(tree, None)
    pieces = []
    position = 0
    for start, end, new in replacements:
        pieces.append(text[position:start])
        pieces.append(new)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), counts


# Checking a view against the kit

def compare(kit, view, kit_name, aged, path="", parent=None, counts=None):
    if len(kit) != len(view):
        raise Refusal(f"{kit_name}: {path or 'library'} has {len(view)} statements, the kit {len(kit)}")
    for old, new in zip(kit, view):
        where = f"{kit_name}:{old.line} {path}/{old.name}"
        if (old.kind, old.name, len(old.arguments)) != (new.kind, new.name, len(new.arguments)):
            raise Refusal(f"{where}: the view has {new.kind} '{new.name}' in its place")
        if old.kind == "simple" and old.name in CAPACITANCE_ATTRIBUTES:
            before = number(old.arguments[0][0], kit_name, old.line)
            after = number(new.arguments[0][0], kit_name, old.line)
            if after > before:
                raise Refusal(f"{where}: {after:g} loosens the kit's {before:g}")
            if abs(after - before * CAPACITANCE_FACTOR) > TOLERANCE * abs(before):
                raise Refusal(f"{where}: {after:g} is not {CAPACITANCE_FACTOR} x {before:g}")
            counts["capacitance"] += 1
        elif aged and old.kind == "complex" and old.name == "values" and parent in DELAY_GROUPS:
            for (old_token, _, _), (new_token, _, _) in zip(old.arguments, new.arguments):
                before = table_numbers(old_token, kit_name, old.line)
                after = table_numbers(new_token, kit_name, old.line)
                if len(before) != len(after):
                    raise Refusal(f"{where}: table row length changed")
                for old_value, new_value in zip(before, after):
                    if new_value < old_value:
                        raise Refusal(f"{where}: delay {new_value:g} ns is faster than the kit's {old_value:g} ns")
                    if abs(new_value - old_value * AGING_FACTOR) > TOLERANCE * abs(old_value):
                        raise Refusal(f"{where}: {new_value:g} is not {AGING_FACTOR} x {old_value:g}")
                    counts["delay"] += 1
        elif [token for token, _, _ in old.arguments] != [token for token, _, _ in new.arguments]:
            raise Refusal(f"{where}: value changed from the kit's")
        if old.kind == "group":
            label = old.arguments[0][0] if old.arguments else ""
            compare(old.children, new.children, kit_name, aged,
                    f"{path}/{old.name}({label})", old.name, counts)


def build_view(kit_path, corner, aged):
    text = kit_path.read_text()
    derived, edits = derive(text, kit_path.name, aged)
    header = (f"/* Generated by scripts/longlife.py from {kit_path} for corner {corner}:\n"
              f"   max_capacitance x {CAPACITANCE_FACTOR}"
              + (f", cell_rise and cell_fall x {AGING_FACTOR}" if aged else "") + ". Do not edit. */\n")
    view = header + derived
    counts = {"capacitance": 0, "delay": 0}
    compare(parse_liberty(text, kit_path.name), parse_liberty(view, "view of " + kit_path.name),
            kit_path.name, aged, counts=counts)
    if counts != edits:
        raise Refusal(f"{kit_path.name}: made {edits} but checked {counts}")
    return view, counts


# Current-density limits

def current_density(tech_lef):
    rows = []
    layer = None
    layer_type = None
    for number_of_line, line in enumerate(tech_lef.read_text().splitlines(), 1):
        code = line.split("#", 1)[0].split()
        if not code:
            continue
        if code[0] == "LAYER" and len(code) > 1:
            layer, layer_type = code[1], None
        elif code[0] == "TYPE" and layer:
            layer_type = code[1].rstrip(";")
        elif code[0] == "END" and len(code) > 1 and code[1] == layer:
            layer = None
        elif code[0] == "DCCURRENTDENSITY":
            if layer is None or len(code) != 4 or code[1] != "AVERAGE" or code[3] != ";":
                raise Refusal(f"{tech_lef}:{number_of_line}: cannot read {' '.join(code)}")
            kit_value = float(code[2])
            limit = round(kit_value * CURRENT_FACTOR, 6)
            if limit > kit_value:
                raise Refusal(f"{tech_lef}:{number_of_line}: {layer} limit {limit} loosens the kit's {kit_value}")
            unit = "mA/cut" if layer_type == "CUT" else "mA/um"
            rows.append((layer, layer_type, kit_value, limit, unit))
    if not rows:
        raise Refusal(f"{tech_lef}: no DCCURRENTDENSITY found")
    return rows


# Inputs, stamp and outputs

def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def find_view(folders, cell, view):
    for folder in folders:
        candidate = Path(folder) / f"{cell}_{view}.lib"
        if candidate.is_file():
            return candidate
    raise Refusal(f"no Liberty for {cell} at {view} in {', '.join(map(str, folders))}")


def main():
    parser = argparse.ArgumentParser(description="Derive the long-life views from the installed kit.")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
    parser.add_argument("--sram", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"))
    parser.add_argument("--out", default="build/longlife")
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    output = Path(arguments.out)
    stamp_path = output / "stamp.json"

    # Collect inputs
    try:
        jobs = []
        for corner in arguments.corners:
            if corner not in CORNERS:
                raise Refusal(f"unknown corner {corner}")
            cell_view, macro_view, aged = CORNERS[corner]
            jobs.append((find_view([platform / "lib"], STANDARD_CELLS, cell_view), STANDARD_CELLS, corner, aged))
            # The platform's copy of the 64x64 view gives DOUT max_capacitance in
            # farads in a pF library, so every SRAM view comes from the kit's own folder.
            for macro in MACROS:
                jobs.append((find_view([Path(arguments.sram) / "lib"], macro, macro_view), macro, corner, aged))
        tech_lef = platform / "lef" / "sg13g2_tech.lef"
        if not tech_lef.is_file():
            raise Refusal(f"no technology LEF at {tech_lef}")
    except Refusal as error:
        print(f"longlife: refused: {error}", file=sys.stderr)
        return 1

    inputs = sorted({str(job[0]) for job in jobs} | {str(tech_lef), __file__})
    stamp = {"inputs": {path: digest(path) for path in inputs},
             "corners": sorted(arguments.corners)}
    if stamp_path.is_file() and json.loads(stamp_path.read_text()) == stamp:
        print(f"longlife: {output} is up to date")
        return 0

    # Derive and check every view before writing any
    print(f"longlife: deriving {len(jobs)} Liberty views into {output}")
    views = {}
    try:
        for kit_path, cell, corner, aged in jobs:
            view, counts = build_view(kit_path, corner, aged)
            views[f"{cell}_{corner}.lib"] = view
            print(f"longlife: {cell}_{corner}.lib  {counts['capacitance']} capacitance limits,"
                  f" {counts['delay']} aged delays, checked against {kit_path.name}")
        rows = current_density(tech_lef)
    except Refusal as error:
        if stamp_path.exists():
            stamp_path.unlink()
        print(f"longlife: refused: {error}", file=sys.stderr)
        return 1

    (output / "lib").mkdir(parents=True, exist_ok=True)
    for filename, view in views.items():
        temporary = output / "lib" / (filename + ".tmp")
        temporary.write_text(view)
        temporary.replace(output / "lib" / filename)

    table = ["# Generated by scripts/longlife.py from " + str(tech_lef),
             "# limit = 0.7 x the kit's DCCURRENTDENSITY AVERAGE",
             "layer,type,kit_value,limit,unit"]
    table += [f"{layer},{kind},{kit_value:g},{limit:g},{unit}" for layer, kind, kit_value, limit, unit in rows]
    (output / "current_density.csv").write_text("\n".join(table) + "\n")
    print(f"longlife: current_density.csv  {len(rows)} layers and cuts")

    stamp_path.write_text(json.dumps(stamp, indent=1) + "\n")
    print("longlife: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
