#!/usr/bin/env python3
# ============================================================================
# eco_metal_def.py : held-net DEF, splice, comparison and clock clearance
# ============================================================================
"""DEF steps of the metal-only ECO's route.

special    START SCRATCH --nets LIST --tech-lef LEF
compare    START FINAL --nets LIST
splice     START ROUTED PATCHED --nets LIST
clearance  FINAL --nets LIST --clock-nets LIST --tech-lef LEF
"""

import argparse
import math
import re
import sys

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


def net_rule(name, properties, rules):
    for prop in properties:
        if prop[0] == "NONDEFAULTRULE":
            if prop[1] not in rules:
                raise DefError(f"net {name}: rule {prop[1]} is not defined")
            return prop[1]
    return None


# ============================================================================
# Technology and rules
# ============================================================================

class Technology:
    """Default width and spacing of each layer and the shapes of the LEF's
    vias, in DEF units."""

    def __init__(self, path, units):
        self.widths = {}
        self.spacings = {}
        self.table_spacings = {}
        self.routing = set()
        self.vias = {}
        layer = None
        via = None
        via_layer = None
        table = False
        quoted = False
        for line in read_lines(path):
            line = line.split("#")[0]
            # Property strings hold rules of their own, such as the corner
            # spacing's WIDTH and SPACING, which are not the layer's defaults.
            if quoted or '"' in line:
                if line.count('"') % 2:
                    quoted = not quoted
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
                table = False
            elif words[0] == "VIA" and len(words) >= 2 and layer is None:
                via = words[1]
                self.vias[via] = []
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = via = via_layer = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and via_layer:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                self.vias[via].append((via_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif not layer:
                continue
            elif words[:2] == ["TYPE", "ROUTING"]:
                self.routing.add(layer)
            elif words[0] == "WIDTH" and words[2:] == [";"] and layer not in self.widths:
                self.widths[layer] = round(float(words[1]) * units)
            elif words[0] == "SPACING" and words[2:] == [";"] and layer not in self.spacings:
                self.spacings[layer] = round(float(words[1]) * units)
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH" and layer not in self.table_spacings:
                self.table_spacings[layer] = round(float(words[2]) * units)
        if not self.widths or not self.routing:
            raise DefError(f"no routing layers in {path}")

    def spacing(self, layer):
        """The plain SPACING, or else the spacing table's narrowest entry."""
        if layer in self.spacings:
            return self.spacings[layer]
        if layer in self.table_spacings:
            return self.table_spacings[layer]
        raise DefError(f"layer {layer} has no SPACING in the technology LEF")


def def_units(lines):
    for line in lines[:50]:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            return int(match.group(1))
    raise DefError("no UNITS DISTANCE MICRONS")


def die_area(lines):
    for line in lines[:50]:
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            return tuple(int(value) for value in match.groups())
    raise DefError("no rectangular DIEAREA")


def nondefault_rules(lines):
    """Width and spacing of each rule by layer."""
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
            spacing = int(words[6]) if len(words) >= 7 and words[5] == "SPACING" else None
            rules[name][words[2]] = (int(words[4]), spacing)
    return rules


def def_vias(lines):
    """Metal shapes of the DEF's own vias, fixed or generated by a rule."""
    try:
        start, end = section_bounds(lines, "VIAS")
    except DefError:
        return {}
    vias = {}
    for entry in net_entries(lines, start, end):
        tokens = " ".join(entry).replace("(", " ").replace(")", " ").split()
        name = tokens[1]
        shapes = []
        fields = {}
        index = 2
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"via {name}: unparsed token {tokens[index]}")
            following = index + 1
            while following < len(tokens) and tokens[following] not in {"+", ";"}:
                following += 1
            keyword, values = tokens[index + 1], tokens[index + 2:following]
            if keyword == "RECT":
                x1, y1, x2, y2 = (int(value) for value in values[1:5])
                shapes.append((values[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "POLYGON":
                raise DefError(f"via {name}: POLYGON is not handled")
            else:
                fields[keyword] = values
            index = following
        if "VIARULE" in fields:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            bottom, _, top = fields["LAYERS"]
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                x1 = origin_x + offset_x - span_x // 2 - enclosure_x
                y1 = origin_y + offset_y - span_y // 2 - enclosure_y
                shapes.append((layer, (x1, y1, x1 + span_x + 2 * enclosure_x, y1 + span_y + 2 * enclosure_y)))
        vias[name] = shapes
    return vias


# ============================================================================
# Wiring shapes
# ============================================================================

ORIENT_TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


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


def walk_piece(net, piece, widths, rule):
    """Layer, taper and shapes of one regular wiring piece: ("rect", box)
    for patches and vias ("via", x, y, via) in the order met, then the
    piece's wire segments."""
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
        width = rule[layer][0]
    shapes = []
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
            shapes.append(("rect", (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index += 7
        elif token in {"VIRTUAL", "MASK"}:
            raise DefError(f"net {net}: {token} is not handled")
        else:
            if last is None:
                raise DefError(f"net {net}: via {token} without a point")
            via = token
            index += 1
            if index < len(piece) and piece[index] in ORIENT_TRANSFORMS:
                via += " " + piece[index]
                index += 1
            shapes.append(("via", last[0], last[1], via))
            points.append(None)
    wire = [point for point in points if point]
    for start, end in zip(wire, wire[1:]):
        shapes.append(("rect", segment_box(start, end, width)))
    if len(wire) == 1 and len(points) == 1 and "RECT" not in piece:
        raise DefError(f"net {net}: a wire of one point")
    return layer, taper, shapes


def special_pieces(net, pieces, widths, rule):
    """Each regular wiring piece as special paths and vias."""
    result = []
    for piece in pieces:
        if not piece:
            continue
        layer, _, shapes = walk_piece(net, piece, widths, rule)
        for shape in shapes:
            if shape[0] == "rect":
                result.append(rectangle_path(layer, shape[1]))
            else:
                result.append(f"NEW {layer} 0 ( {shape[1]} {shape[2]} ) {shape[3]}")
    return result


def net_shapes(net, pieces, technology, rule, vias):
    """Metal rectangles of one net's wiring as (layer, box, tapered)."""
    result = []
    for piece in pieces:
        if not piece:
            continue
        layer, taper, shapes = walk_piece(net, piece, technology.widths, rule)
        for shape in shapes:
            if shape[0] == "rect":
                result.append((layer, shape[1], taper))
                continue
            _, x, y, via = shape
            name, _, orient = via.partition(" ")
            if name not in vias:
                raise DefError(f"net {net}: via {name} is defined neither in the DEF nor in the LEF")
            transform = ORIENT_TRANSFORMS[orient or "N"]
            for via_layer, (x1, y1, x2, y2) in vias[name]:
                if via_layer not in technology.routing:
                    continue
                (ax, ay), (bx, by) = transform(x1, y1), transform(x2, y2)
                result.append((via_layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)), taper))
    return result


# ============================================================================
# Special wiring
# ============================================================================

def keepout_strips(box, margin, die):
    """Four strips, margin wide, around box, clipped to the die."""
    x1, y1, x2, y2 = box
    strips = [(x1 - margin, y1 - margin, x1, y2 + margin), (x2, y1 - margin, x2 + margin, y2 + margin),
              (x1, y1 - margin, x2, y1), (x1, y2, x2, y2 + margin)]
    result = []
    for sx1, sy1, sx2, sy2 in strips:
        sx1, sy1, sx2, sy2 = max(sx1, die[0]), max(sy1, die[1]), min(sx2, die[2]), min(sy2, die[3])
        if sx1 < sx2 and sy1 < sy2:
            result.append((sx1, sy1, sx2, sy2))
    return result


def make_special(start_path, scratch_path, touched, lef_path):
    lines = read_lines(start_path)
    units = def_units(lines)
    technology = Technology(lef_path, units)
    die = die_area(lines)
    rules = nondefault_rules(lines)
    vias = {**technology.vias, **def_vias(lines)}
    net_start, net_end = section_bounds(lines, "NETS")
    special_start, special_end = section_bounds(lines, "SPECIALNETS")
    entries = net_entries(lines, net_start, net_end)
    names = {entry_name(entry) for entry in entries}
    missing = sorted(touched - names)
    if missing:
        raise DefError(f"touched nets not in {start_path}: {' '.join(missing)}")

    kept = []
    held = []
    blockages = {}
    ruled_nets = 0
    for entry in entries:
        name = entry_name(entry)
        if name in touched:
            kept.extend(entry)
            continue
        connections, properties, pieces = split_entry(entry)
        rule_name = net_rule(name, properties, rules)
        rule = rules.get(rule_name)
        use = None
        for prop in properties:
            if prop[0] == "USE":
                use = prop[1]
        text = [f"    - {name} " + " ".join(f"( {connection} )" for connection in connections)
                + (f" + USE {use}" if use else "")]
        wiring = special_pieces(name, pieces, technology.widths, rule)
        if wiring:
            text.append("      + ROUTED " + wiring[0][4:])
            text.extend("      " + line for line in wiring[1:])
        text[-1] += " ;"
        held.extend(text)

        # Special wiring carries no rule, and detailed_route keeps only the
        # LEF's spacing to fixed shapes. A net whose rule asks for more is
        # therefore ringed with blockages as wide as the difference, so that
        # the LEF's spacing to the blockage is the rule's spacing to the
        # wire. Thin strips are used rather than one bloated rectangle, whose
        # width would bring in the wide-metal rows of the spacing tables of
        # M4 to M7. Tapered pieces keep the LEF's spacing, as in the router.
        if rule is None:
            continue
        ringed = False
        for layer, box, taper in net_shapes(name, pieces, technology, rule, vias):
            if taper or layer not in rule or rule[layer][1] is None:
                continue
            margin = rule[layer][1] - technology.spacing(layer)
            if margin <= 0:
                continue
            ringed = True
            for strip in keepout_strips(box, margin, die):
                blockages.setdefault(layer, set()).add(strip)
        ruled_nets += ringed

    blockage_lines = [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;"
                      for layer in sorted(blockages) for x1, y1, x2, y2 in sorted(blockages[layer])]
    try:
        blockage_start, blockage_end = section_bounds(lines, "BLOCKAGES")
        count = int(lines[blockage_start].split()[1]) + len(blockage_lines)
        lines = (lines[:blockage_start] + [f"BLOCKAGES {count} ;"] + lines[blockage_start + 1:blockage_end]
                 + blockage_lines + lines[blockage_end:])
        shift = len(blockage_lines)
    except DefError:
        if blockage_lines:
            lines = (lines[:special_start] + [f"BLOCKAGES {len(blockage_lines)} ;"] + blockage_lines
                     + ["END BLOCKAGES"] + lines[special_start:])
        shift = len(blockage_lines) + 2 if blockage_lines else 0
    special_start, special_end = special_start + shift, special_end + shift
    net_start, net_end = net_start + shift, net_end + shift

    special_count = int(lines[special_start].split()[1]) + len(entries) - len(touched)
    output = (lines[:special_start] + [f"SPECIALNETS {special_count} ;"]
              + lines[special_start + 1:special_end] + held + [lines[special_end]]
              + lines[special_end + 1:net_start] + [f"NETS {len(touched)} ;"] + kept
              + lines[net_end:])
    with open(scratch_path, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_metal_def: {len(entries) - len(touched)} nets held as special, "
          f"{len(touched)} left to route, in {scratch_path}")
    print(f"eco_metal_def: {len(blockage_lines)} blockages hold {ruled_nets} nets to their rule's spacing")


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
# Clearance to the clock wires
# ============================================================================

def rectangle_distance(first, second):
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy)


def clearance(final_path, touched, clocks, lef_path):
    """Least spacing from the touched nets' wires to the clock wires.

    The spacing is taken as the edge-to-edge distance between rectangles
    on the same layer. The rule's spacing is required of every pair, with
    no allowance for a short parallel run, a line end or a corner, so the
    check can only be stricter than the router. Pieces that the DEF marks
    TAPER, and clock nets without a rule, are held to the LEF's spacing.
    """
    lines = read_lines(final_path)
    units = def_units(lines)
    technology = Technology(lef_path, units)
    rules = nondefault_rules(lines)
    vias = {**technology.vias, **def_vias(lines)}
    entries = entry_map(net_entries(lines, *section_bounds(lines, "NETS")))
    for label, names in (("touched", touched), ("clock", clocks)):
        missing = sorted(names - set(entries))
        if missing:
            raise DefError(f"{label} nets not in {final_path}: {' '.join(missing[:10])}")
    both = sorted(touched & clocks)
    if both:
        raise DefError(f"touched nets that are clock nets: {' '.join(both)}")

    new_wires = {}
    for name in sorted(touched):
        _, properties, pieces = split_entry(entries[name])
        rule = rules.get(net_rule(name, properties, rules))
        for layer, box, _ in net_shapes(name, pieces, technology, rule, vias):
            new_wires.setdefault(layer, []).append((box, name))
    if not new_wires:
        raise DefError(f"the touched nets have no wiring in {final_path}")
    bounds = {}
    for layer, wires in new_wires.items():
        boxes = [box for box, _ in wires]
        bounds[layer] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                         max(box[2] for box in boxes), max(box[3] for box in boxes))

    # Least margin of each layer and class, rule or LEF spacing
    least = {}
    failures = {}
    ruled = 0
    for name in sorted(clocks):
        _, properties, pieces = split_entry(entries[name])
        rule_name = net_rule(name, properties, rules)
        rule = rules.get(rule_name)
        ruled += rule is not None
        for layer, box, taper in net_shapes(name, pieces, technology, rule, vias):
            if layer not in new_wires:
                continue
            if rule and not taper and layer in rule and rule[layer][1] is not None:
                kind, required, source = "rule", rule[layer][1], rule_name
            else:
                kind, required, source = "lef", technology.spacing(layer), "LEF"
            # Skip a wire that can neither fail nor lower the least margin
            best = least.get((layer, kind))
            if best and rectangle_distance(box, bounds[layer]) - required >= max(best[0], 0):
                continue
            for wire, wire_net in new_wires[layer]:
                distance = rectangle_distance(box, wire)
                margin = distance - required
                if best is None or margin < best[0]:
                    best = (margin, distance, required, source, name, wire_net)
                    least[(layer, kind)] = best
                if margin < 0:
                    key = (layer, name, wire_net)
                    if key not in failures or distance < failures[key][0]:
                        failures[key] = (distance, required, source)

    def um(value):
        return f"{value / units:.3f}"

    for layer in sorted(new_wires):
        for kind, label in (("rule", "to wires under a rule"), ("lef", "to other clock wires")):
            if (layer, kind) not in least:
                print(f"eco_metal_def: clearance {layer} {kind} none, no clock wire of this class on {layer}")
                continue
            _, distance, required, source, name, wire_net = least[(layer, kind)]
            verdict = "below" if distance < required else "meets"
            print(f"eco_metal_def: clearance {layer} {kind} {um(distance)} um {verdict} {um(required)} um "
                  f"({source}) {label}, clock net {name}, new wire of {wire_net}")
    if failures:
        for (layer, name, wire_net), (distance, required, source) in sorted(failures.items()):
            print(f"eco_metal_def: FAIL {layer}: new wire of {wire_net} is {um(distance)} um from clock net "
                  f"{name}, below the {um(required)} um of {source}")
        return 1
    shapes = sum(len(wires) for wires in new_wires.values())
    print(f"eco_metal_def: {shapes} wire shapes of {len(touched)} touched nets keep the spacing of "
          f"{len(clocks)} clock nets ({ruled} under a rule)")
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
    parser.add_argument("step", choices=["special", "splice", "compare", "clearance"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--nets", required=True, help="file of touched net names")
    parser.add_argument("--clock-nets", help="file of clock net names")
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
        elif args.step == "clearance":
            if len(args.files) != 1 or not args.tech_lef or not args.clock_nets:
                parser.error("clearance takes FINAL, --clock-nets and --tech-lef")
            return clearance(args.files[0], touched, read_names(args.clock_nets), args.tech_lef)
        else:
            if len(args.files) != 2:
                parser.error("compare takes START FINAL")
            return compare(*args.files, touched)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"eco_metal_def: FAIL {error}")
        return 1
    return 0

if __name__ == "__main__":
    sys.exit(main())
