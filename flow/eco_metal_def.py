#!/usr/bin/env python3
# ============================================================================
# eco_metal_def.py : held-net DEF, wire splice and wire comparison
# ============================================================================
"""DEF steps of the metal-only ECO's route.

special  START SCRATCH --nets LIST --tech-lef LEF
compare  START FINAL --nets LIST
splice   START ROUTED PATCHED --nets LIST
"""

import argparse
import re
import sys

VIA_ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section_bounds(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            return start, index
    raise DefError(f"no {name} section")


def net_entries(lines, start, end):
    entries = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip():
            continue
        if not current and not line.lstrip().startswith("- "):
            raise DefError(f"unparsed line in {lines[start].split()[0]}: {line.strip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        raise DefError(f"unterminated entry: {current[0].strip()}")
    return entries


def entry_name(entry):
    return entry[0].split()[1]


def entry_map(entries):
    result = {}
    for entry in entries:
        name = entry_name(entry)
        if name in result:
            raise DefError(f"net {name} appears twice")
        result[name] = entry
    return result


def split_entry(entry):
    """Connections, properties and wiring pieces of one net."""
    tokens = " ".join(entry).split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"malformed entry: {entry[0].strip()}")
    tokens = tokens[2:-1]
    connections = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    properties = []
    pieces = []
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"unparsed token {tokens[index]} in net {entry_name(entry)}")
        keyword = tokens[index + 1]
        following = index + 2
        while following < len(tokens) and tokens[following] != "+":
            following += 1
        body = tokens[index + 2:following]
        if keyword in WIRING_KEYWORDS:
            piece = []
            for token in body:
                if token == "NEW":
                    pieces.append(piece)
                    piece = []
                else:
                    piece.append(token)
            pieces.append(piece)
        else:
            properties.append([keyword] + body)
        index = following
    return connections, properties, pieces


def tech_widths(path):
    widths = {}
    layer = None
    units = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2].rstrip(";"))
    if not widths:
        raise DefError(f"no layer widths in {path}")
    return widths, units


def def_units(lines):
    for line in lines[:50]:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            return int(match.group(1))
    raise DefError("no UNITS DISTANCE MICRONS")


def nondefault_widths(lines):
    rules = {}
    try:
        start, end = section_bounds(lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    name = None
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            rules[name][words[2]] = int(words[4])
    return rules


# ============================================================================
# Special wiring
# ============================================================================

def rectangle_path(layer, box):
    """One special path that covers box, 1 dbu wider where its width is odd."""
    x1, y1, x2, y2 = box
    if (y2 - y1) % 2 == 0 and (y2 - y1) <= (x2 - x1) or (x2 - x1) % 2:
        width = y2 - y1 + (y2 - y1) % 2
        centre = (y1 + y2 + (y2 - y1) % 2) // 2
        return f"NEW {layer} {width} ( {x1} {centre} ) ( {x2} {centre} )"
    width = x2 - x1 + (x2 - x1) % 2
    centre = (x1 + x2 + (x2 - x1) % 2) // 2
    return f"NEW {layer} {width} ( {centre} {y1} ) ( {centre} {y2} )"


def segment_box(start, end, width):
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    half = width // 2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, ext1), (x2, ext2) = (x2, ext2), (x1, ext1)
        return (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, ext1), (y2, ext2) = (y2, ext2), (y1, ext1)
        return (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    if (x1, y1) == (x2, y2):
        reach = max(ext1, ext2, half)
        return (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
    raise DefError(f"diagonal wire from {start[:2]} to {end[:2]}")


def special_pieces(net, pieces, widths, rule):
    """Each regular wiring piece as special paths and vias."""
    result = []
    for piece in pieces:
        if not piece:
            continue
        layer = piece[0]
        index = 1
        taper = False
        while index < len(piece) and piece[index] in {"TAPER", "TAPERRULE", "STYLE"}:
            taper = True
            index += 1 if piece[index] == "TAPER" else 2
        if layer not in widths:
            raise DefError(f"net {net}: layer {layer} has no width")
        width = widths[layer]
        if rule and not taper and layer in rule:
            width = rule[layer]
        points = []
        last = None
        while index < len(piece):
            token = piece[index]
            if token == "(":
                close = piece.index(")", index)
                values = piece[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                if points and not points[-1]:
                    raise DefError(f"net {net}: a wire continues after a via")
                last = (x, y, ext)
                points.append(last)
                index = close + 1
            elif token == "RECT":
                if last is None or piece[index + 1] != "(":
                    raise DefError(f"net {net}: RECT without a point")
                dx1, dy1, dx2, dy2 = (int(value) for value in piece[index + 2:index + 6])
                result.append(rectangle_path(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif token in {"VIRTUAL", "MASK"}:
                raise DefError(f"net {net}: {token} is not handled")
            else:
                if last is None:
                    raise DefError(f"net {net}: via {token} without a point")
                via = token
                index += 1
                if index < len(piece) and piece[index] in VIA_ORIENTS:
                    via += " " + piece[index]
                    index += 1
                result.append(f"NEW {layer} 0 ( {last[0]} {last[1]} ) {via}")
                points.append(None)
        wire = [point for point in points if point]
        for start, end in zip(wire, wire[1:]):
            result.append(rectangle_path(layer, segment_box(start, end, width)))
        if len(wire) == 1 and len(points) == 1 and "RECT" not in piece:
            raise DefError(f"net {net}: a wire of one point")
    return result


def make_special(start_path, scratch_path, touched, lef_path):
    lines = read_lines(start_path)
    units = def_units(lines)
    lef_widths, lef_units = tech_widths(lef_path)
    widths = {layer: round(value * units) for layer, value in lef_widths.items()}
    rules = nondefault_widths(lines)
    net_start, net_end = section_bounds(lines, "NETS")
    special_start, special_end = section_bounds(lines, "SPECIALNETS")
    entries = net_entries(lines, net_start, net_end)
    names = {entry_name(entry) for entry in entries}
    missing = sorted(touched - names)
    if missing:
        raise DefError(f"touched nets not in {start_path}: {' '.join(missing)}")

    kept = []
    held = []
    for entry in entries:
        name = entry_name(entry)
        if name in touched:
            kept.extend(entry)
            continue
        connections, properties, pieces = split_entry(entry)
        rule = None
        use = None
        for prop in properties:
            if prop[0] == "NONDEFAULTRULE":
                rule = rules.get(prop[1])
                if rule is None:
                    raise DefError(f"net {name}: rule {prop[1]} is not defined")
            elif prop[0] == "USE":
                use = prop[1]
        text = [f"    - {name} " + " ".join(f"( {connection} )" for connection in connections)
                + (f" + USE {use}" if use else "")]
        wiring = special_pieces(name, pieces, widths, rule)
        if wiring:
            text.append("      + ROUTED " + wiring[0][4:])
            text.extend("      " + line for line in wiring[1:])
        text[-1] += " ;"
        held.extend(text)

    special_count = int(lines[special_start].split()[1]) + len(entries) - len(touched)
    output = (lines[:special_start] + [f"SPECIALNETS {special_count} ;"]
              + lines[special_start + 1:special_end] + held + [lines[special_end]]
              + lines[special_end + 1:net_start] + [f"NETS {len(touched)} ;"] + kept
              + lines[net_end:])
    with open(scratch_path, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_metal_def: {len(entries) - len(touched)} nets held as special, "
          f"{len(touched)} left to route, in {scratch_path}")


# ============================================================================
# Splice and comparison
# ============================================================================

def via_entries(lines):
    try:
        start, end = section_bounds(lines, "VIAS")
    except DefError:
        return None, {}
    return (start, end), entry_map(net_entries(lines, start, end))


def splice(start_path, routed_path, patched_path, touched):
    lines = read_lines(start_path)
    routed = read_lines(routed_path)
    net_start, net_end = section_bounds(lines, "NETS")
    start_nets = net_entries(lines, net_start, net_end)
    routed_start, routed_end = section_bounds(routed, "NETS")
    routed_nets = entry_map(net_entries(routed, routed_start, routed_end))
    missing = sorted(touched - set(routed_nets))
    if missing:
        raise DefError(f"touched nets not routed in {routed_path}: {' '.join(missing)}")

    body = []
    for entry in start_nets:
        name = entry_name(entry)
        if name not in touched:
            body.extend(entry)
            continue
        new = routed_nets[name]
        if sorted(split_entry(new)[0]) != sorted(split_entry(entry)[0]):
            raise DefError(f"net {name}: connections differ between the DEFs")
        if not split_entry(new)[2]:
            raise DefError(f"net {name}: no wiring in {routed_path}")
        body.extend(new)

    # Vias that the router generated
    bounds, start_vias = via_entries(lines)
    _, routed_vias = via_entries(routed)
    added = [entry for name, entry in routed_vias.items() if name not in start_vias]
    for name in set(routed_vias) & set(start_vias):
        if routed_vias[name] != start_vias[name]:
            raise DefError(f"via {name} differs between the DEFs")
    if added and bounds is None:
        raise DefError("the start DEF has no VIAS section for the router's vias")

    output = lines[:net_start + 1] + body + lines[net_end:]
    if added:
        via_start, via_end = bounds
        output = (lines[:via_start] + [f"VIAS {len(start_vias) + len(added)} ;"]
                  + lines[via_start + 1:via_end] + [line for entry in added for line in entry]
                  + lines[via_end:net_start + 1] + body + lines[net_end:])
    with open(patched_path, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_metal_def: wiring of {len(touched)} nets spliced, {len(added)} vias added, in {patched_path}")


def normal(entry):
    return " ".join(" ".join(entry).split())


def compare(start_path, final_path, touched):
    start = read_lines(start_path)
    final = read_lines(final_path)
    failures = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        first, last = section_bounds(start, section)
        other_first, other_last = section_bounds(final, section)
        if start[first:last] != final[other_first:other_last]:
            failures.append(f"section {section} differs")
    start_nets = entry_map(net_entries(start, *section_bounds(start, "NETS")))
    final_nets = entry_map(net_entries(final, *section_bounds(final, "NETS")))
    for name in sorted(set(start_nets) ^ set(final_nets)):
        failures.append(f"net {name} is only in {start_path if name in start_nets else final_path}")
    changed = 0
    for name in sorted(set(start_nets) & set(final_nets)):
        if name in touched:
            if sorted(split_entry(start_nets[name])[0]) != sorted(split_entry(final_nets[name])[0]):
                failures.append(f"net {name}: connections differ")
            continue
        if normal(start_nets[name]) != normal(final_nets[name]):
            changed += 1
            if changed <= 10:
                failures.append(f"net {name}: wiring differs")
    if changed > 10:
        failures.append(f"{changed - 10} more untouched nets differ")
    untouched = len(set(start_nets) - touched)
    if failures:
        for failure in failures:
            print(f"eco_metal_def: FAIL {failure}")
        return 1
    print(f"eco_metal_def: {untouched} untouched nets keep their wiring, "
          f"{len(touched)} touched nets keep their connections")
    return 0


# ============================================================================
# Command line
# ============================================================================

def read_names(path):
    with open(path) as handle:
        names = set(handle.read().split())
    if not names:
        raise DefError(f"no net names in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["special", "splice", "compare"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--nets", required=True, help="file of touched net names")
    parser.add_argument("--tech-lef")
    args = parser.parse_args()
    touched = read_names(args.nets)
    try:
        if args.step == "special":
            if len(args.files) != 2 or not args.tech_lef:
                parser.error("special takes START SCRATCH and --tech-lef")
            make_special(*args.files, touched, args.tech_lef)
        elif args.step == "splice":
            if len(args.files) != 3:
                parser.error("splice takes START ROUTED PATCHED")
            splice(*args.files, touched)
        else:
            if len(args.files) != 2:
                parser.error("compare takes START FINAL")
            return compare(*args.files, touched)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"eco_metal_def: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
