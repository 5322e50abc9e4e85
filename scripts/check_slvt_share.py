#!/usr/bin/env python3
# ============================================================================
# check_slvt_share.py : share of SLVT standard cells in a netlist
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter

TARGET_PCT = 32
SLVT_SUFFIX = "_ASAP7_75t_SL"

# Fill, decap and tap cells carry no logic and are left out of the count, so
# that the figure means the same before and after placement.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

STATEMENTS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    classes[macro] = None
                elif macro and words and words[0] == "CLASS" and classes[macro] is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return classes


def read_instances(text):
    """Cell type of every instance, by module."""
    words = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        value = match.group()
        words.append((value[1:] if match.lastgroup == "escaped" else value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        snippet = text[position:position + 40].partition("\n")[0]
        raise NetlistError(f"line {line}: cannot read '{snippet}'")

    def fail(index, message):
        line = text.count("\n", 0, words[min(index, len(words) - 1)][1]) + 1
        raise NetlistError(f"line {line}: {message}")

    modules = {}
    index = 0
    while index < len(words):
        if words[index][0] != "module":
            fail(index, f"expected 'module', found '{words[index][0]}'")
        name = words[index + 1][0]
        instances = modules[name] = []
        while words[index][0] != ";":
            index += 1
        index += 1
        while index < len(words) and words[index][0] != "endmodule":
            first = words[index][0]
            if first not in STATEMENTS:
                if not re.match(r"[A-Za-z_]", first):
                    fail(index, f"unexpected '{first}'")
                instances.append((first, words[index + 1][0] if words[index + 1][0] != "#" else "?"))
            depth = 0
            while depth or words[index][0] != ";":
                depth += {"(": 1, ")": -1}.get(words[index][0], 0)
                index += 1
                if index >= len(words):
                    fail(index, "unexpected end of file")
            index += 1
        if index >= len(words):
            fail(index, f"module {name} has no endmodule")
        index += 1
    return modules


def count_cells(modules, top, classes):
    """Leaf cells under top, each counted once for every instance of its module."""
    counts = Counter()
    stack = [(top, 1, [])]
    while stack:
        module, copies, path = stack.pop()
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        for cell, name in modules[module]:
            if cell in modules:
                stack.append((cell, copies, path + [module]))
            elif cell in classes:
                counts[cell] += copies
            else:
                raise NetlistError(f"{name}: cell {cell} is neither a module of the netlist nor a LEF macro")
    return counts


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="iseran_fec")
    parser.add_argument("--lef", nargs="*", default=sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))))
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
        if not classes:
            raise NetlistError("no LEF macros read")
        with open(args.netlist) as handle:
            modules = read_instances(handle.read())
        if args.top not in modules:
            raise NetlistError(f"top module {args.top} not found")
        counts = count_cells(modules, args.top, classes)
    except (OSError, NetlistError) as error:
        print(f"slvt_cells ERROR {args.netlist}: {error}")
        return 2

    # Standard cells, macros and physical cells
    macros = 0
    physical = 0
    cells = 0
    slvt = 0
    for cell, count in counts.items():
        kind = classes[cell] or ""
        if not kind.startswith("CORE") and not kind.startswith("ENDCAP"):
            macros += count
        elif kind.startswith(PHYSICAL_CLASSES):
            physical += count
        else:
            cells += count
            if cell.endswith(SLVT_SUFFIX):
                slvt += count

    if cells == 0:
        print(f"slvt_cells ERROR {args.netlist}: no standard cells found")
        return 2

    share = 100.0 * slvt / cells
    print(f"slvt_cells {slvt} of {cells} ({share:.1f}%)")
    print(f"  not counted: {macros} macros, {physical} fill, decap and tap cells")

    if slvt * 100 > TARGET_PCT * cells:
        print(f"FAIL slvt_cells: {share:.1f}% is above the {TARGET_PCT}% target")
        return 1
    print(f"PASS slvt_cells: at most {TARGET_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
