#!/usr/bin/env python3
# ============================================================================
# handoff_notes.py : integration note tables from the hand-off reports
# ============================================================================

import argparse
import difflib
import hashlib
import os
import re
import subprocess
import sys
import textwrap

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "cfg_clk")

# The notes' generated tables lie between these two comment lines.
BEGIN = re.compile(r"^\.\. begin generated table (\S+)$")
END = re.compile(r"^\.\. end generated table (\S+)$")
GENERATOR = "flow/handoff_notes.py"

# Files whose change between the commit that the notes name and the
# hand-off's commit leaves every figure as it was
DOCUMENTS = ("doc/", "runs/", "README.md")


class Unknown(Exception):
    """A report that the generator cannot read, which fails the notes."""


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def lines_of(path):
    with open(path) as handle:
        return handle.read().splitlines()


# ============================================================================
# Manifest
# ============================================================================

# The report of each kind, by the manifest's wording (flow/handoff_manifest.py)
REPORTS = {
    "power":         "power at idle, quarter and full load, SS",
    "gated":         "gated-flop share",
    "compare":       "Liberty model against the flat block",
    "shift_compare": "shift-mode Liberty model against the flat block",
    "ir":            "static drop of each rail, from sign-off",
    "spares":        "spare cells by island",
    "readback":      "read-back of every view",
}


class Manifest:
    def __init__(self, path):
        self.folder = os.path.dirname(os.path.realpath(path))
        self.fields = {}
        self.files = {}
        row = re.compile(r"^(?P<name>\S+)\s+(?P<size>[\d,]+)\s+(?P<digest>[0-9a-f]{64})\s+(?P<kind>.+)$")
        for line in lines_of(path):
            field = re.match(r"^(variant|database|commit)\s+(.*)$", line)
            if field:
                self.fields.setdefault(field.group(1) + ("_sum" if field.group(2).startswith("sha256 ") else ""),
                                       field.group(2))
                continue
            match = row.match(line)
            if match:
                self.files[match["kind"]] = (match["name"], match["digest"])
        for key in ("variant", "database", "database_sum", "commit"):
            if key not in self.fields:
                raise Unknown(f"{path} has no {key.replace('_sum', ' sha256')} line")
        self.commit = self.fields["commit"]
        self.database_sum = self.fields["database_sum"].split()[1]

    def report(self, key):
        """The path of one report, which must be the file that the manifest lists."""
        kind = REPORTS[key]
        if kind not in self.files:
            raise Unknown(f"the manifest lists no report of the kind '{kind}'")
        name, digest = self.files[kind]
        path = os.path.join(self.folder, name)
        if not os.path.isfile(path):
            raise Unknown(f"{path} is missing")
        if sha256(path) != digest:
            raise Unknown(f"{path} is not the file that the manifest lists")
        return path


# ============================================================================
# Reports
# ============================================================================

POWER_HEADER = ("run                window ns  cycles  std cell mW   SRAM mW  activity   sim s  sim MB"
                "  power s  power MB")
POWER_ROW = re.compile(r"^(?P<run>idle|quarter|workload)\s+[\d.]+ to [\d.]+\s+\d+\s+(?P<std>[\d.]+)\s+(?P<sram>[\d.]+)\s")
POWER_SHARE = re.compile(r"^FIGURE power_(?P<run>\w+)_pct_of_full (?P<share>[\d.]+) \(limit (?P<limit>[\d.]+)\)$")


def read_power(path):
    lines = lines_of(path)
    if POWER_HEADER not in lines:
        raise Unknown(f"{path}: no power table with the known header")
    start = lines.index(POWER_HEADER) + 1
    runs = {}
    for line in lines[start:]:
        if not line.strip():
            break
        match = POWER_ROW.match(line)
        if not match:
            raise Unknown(f"{path}: power row not understood: {line!r}")
        runs[match["run"]] = (float(match["std"]), float(match["sram"]))
    shares = {match["run"]: (float(match["share"]), float(match["limit"]))
              for match in map(POWER_SHARE.match, lines) if match}
    if set(runs) != {"idle", "quarter", "workload"} or set(shares) != {"idle", "quarter"}:
        raise Unknown(f"{path}: expected the idle, quarter and workload runs and two shares of full load")
    if not any(line.startswith("PASS power") for line in lines):
        raise Unknown(f"{path}: the power check did not pass")
    return runs, shares


GATED_SHARE = re.compile(r"^gated_flops (?P<gated>\d+) of (?P<total>\d+) \((?P<share>[\d.]+)%\)$")
GATED_SOURCE = re.compile(r"^  ungated\s+(?P<count>\d+)  (?P<source>.+)$")
GATED_VERDICT = re.compile(r"^PASS gated_flops: at least (?P<limit>[\d.]+)%$")


def read_gated(path):
    share, sources, limit = None, [], None
    for line in lines_of(path):
        if GATED_SHARE.match(line):
            share = GATED_SHARE.match(line)
        elif GATED_SOURCE.match(line):
            sources.append((GATED_SOURCE.match(line)["source"], int(GATED_SOURCE.match(line)["count"])))
        elif GATED_VERDICT.match(line):
            limit = float(GATED_VERDICT.match(line)["limit"])
        elif line.startswith(("gated_flops", "  ungated", "PASS", "FAIL")):
            raise Unknown(f"{path}: line not understood: {line!r}")
    if share is None or limit is None:
        raise Unknown(f"{path}: no gated-flop share or no passing verdict")
    return int(share["gated"]), int(share["total"]), float(share["share"]), sources, limit


# The compare report of flow/handoff_compare.py, table by table. A header
# that differs from these in more than spacing fails the notes, so that a
# change of the report's columns is seen here before a figure is misread.
CHECK = r"(setup|hold|clock to out max|clock to out min)"
COMPARE_HEADER = "corner group check model nominal derated model-derated optimistic port pessimistic port"
COMPARE_ROW = re.compile(r"^(?P<corner>ss|tt|ff)\s+(?P<group>\w+)\s+(?P<check>" + CHECK + r")"
                         r"\s+(?P<model>-?[\d.]+)\s+(?P<nominal>-?[\d.]+)\s+(?P<derated>-?[\d.]+)\s+(?P<difference>-?[\d.]+)"
                         r"\s+(?P<optimistic>[\d.]+)\s+(?P<optimistic_port>\S+)\s+(?P<pessimistic>[\d.]+)\s+(?P<pessimistic_port>\S+)$")
INSERTION_HEADER = ("corner clock         model    model     flat     flat    flops    flops    flops",
                    "                       min      max      min      max     mean      min      max")
INSERTION_ROW = re.compile(r"^(?P<corner>ss|tt|ff)\s+(?P<clock>core_clk|cfg_clk)" + r"\s+(-?[\d.]+|nan)" * 7 + "$")
REGISTERS_HEADER = "corner group clock mean min max registers"
REGISTERS_ROW = re.compile(r"^(?P<corner>ss|tt|ff)\s+(?P<group>\w+)\s+(?P<clock>core_clk|cfg_clk)"
                           r"\s+(?P<mean>-?[\d.]+)\s+(?P<min>-?[\d.]+)\s+(?P<max>-?[\d.]+)\s+(?P<count>\d+)$")
VIEWS_HEADER = "view optimistic port check pessimistic port check"
VIEWS_ROW = re.compile(r"^(?P<view>iseran_fec_(shift_)?(ss|tt|ff)(_early)?\.lib)\s+(?P<optimistic>[\d.]+)\s+(?P<optimistic_port>\S+)"
                       r"\s+(?P<optimistic_check>" + CHECK + r"|-)\s+(?P<pessimistic>[\d.]+)\s+(?P<pessimistic_port>\S+)"
                       r"\s+(?P<pessimistic_check>" + CHECK + r"|-)$")
COMPARE_PROSE = ("Clock insertion of the rising edge", "flat: the least", "derated mean, least", "budgets count from",
                 "Clock insertion at the registers", "Each view against the derated flat block", "over every group")
COMPARE_PASS = re.compile(r"^PASS compare: every port of the views within (?P<optimistic>[\d.]+) ps optimistic and "
                          r"(?P<pessimistic>[\d.]+) ps pessimistic of the derated flat block$")
COMPARE_MODE = re.compile(r"\bin mode (\w+)\.")
VIEW_NAME = re.compile(r"^iseran_fec_(shift_)?(?P<corner>ss|tt|ff)(?P<early>_early)?\.lib$")
VIEW_CHECKS = {False: ("setup", "clock to out max"), True: ("hold", "clock to out min")}


def read_compare(path, mode):
    name = os.path.basename(path)
    lines = lines_of(path)
    passed = COMPARE_PASS.match(lines[-1]) if lines else None
    if not passed:
        raise Unknown(f"{name}: the comparison did not pass")
    modes = {match[1] for match in (COMPARE_MODE.search(line) for line in lines if line.startswith("#")) if match}
    if modes != {mode}:
        raise Unknown(f"{name}: a comparison in mode {' and '.join(sorted(modes)) or 'unknown'}, not {mode}")
    tables = {"ports": {}, "insertion": {}, "registers": {}, "views": {}}
    section, key = None, None
    for index, line in enumerate(lines):
        words = re.sub(r"\s+", " ", line.strip())
        if line.startswith("#") or not words or index == len(lines) - 1 or line.startswith(COMPARE_PROSE):
            continue
        if words == COMPARE_HEADER:
            section = "ports"
        elif line == INSERTION_HEADER[0] and lines[index + 1] == INSERTION_HEADER[1]:
            section = "insertion"
        elif line == INSERTION_HEADER[1] and section == "insertion":
            continue
        elif words == REGISTERS_HEADER:
            section = "registers"
        elif words == VIEWS_HEADER:
            section = "views"
        elif section == "ports" and COMPARE_ROW.match(line):
            match = COMPARE_ROW.match(line)
            key = (match["corner"], match["group"], match["check"])
        elif section == "insertion" and INSERTION_ROW.match(line):
            values = [float(value) for value in re.split(r"\s+", line.strip())[2:]]
            match = INSERTION_ROW.match(line)
            key = (match["corner"], match["clock"])
            match = dict(zip(("model_min", "model_max", "flat_min", "flat_max", "mean", "min", "max"), values))
        elif section == "registers" and REGISTERS_ROW.match(line):
            match = REGISTERS_ROW.match(line)
            key = (match["corner"], match["group"])
        elif section == "views" and VIEWS_ROW.match(line):
            match = VIEWS_ROW.match(line)
            key = match["view"]
        else:
            raise Unknown(f"{name}: line {index + 1} not understood: {line!r}")
        if key is None:
            continue
        if key in tables[section]:
            raise Unknown(f"{name}: line {index + 1} repeats the row of {' '.join(key) if isinstance(key, tuple) else key}")
        tables[section][key] = match
        key = None
    for table_name, rows in tables.items():
        if not rows:
            raise Unknown(f"{name}: no {table_name} table with a known header")
    tables["limits"] = {side: float(passed[side]) for side in ("optimistic", "pessimistic")}
    check_views(name, tables)
    return tables


# Each view's summary row must repeat the worst port rows of its corner and
# checks, and a passing verdict must not stand over a view past its limits.
def check_views(name, tables):
    for view, summary in tables["views"].items():
        match = VIEW_NAME.match(view)
        checks = VIEW_CHECKS[bool(match["early"])]
        rows = [row for (corner, _, check), row in tables["ports"].items()
                if corner == match["corner"] and check in checks]
        if not rows:
            raise Unknown(f"{name}: no port rows for the view {view}")
        for side, limit in tables["limits"].items():
            value, port, check = float(summary[side]), summary[f"{side}_port"], summary[f"{side}_check"]
            worst = max(float(row[side]) for row in rows)
            if value != worst:
                raise Unknown(f"{name}: {view} is {value} ps {side}, its port rows {worst} ps")
            if port != "-" and not any(row[f"{side}_port"] == port and row["check"] == check and float(row[side]) == value
                                       for row in rows):
                raise Unknown(f"{name}: {view} names {port}, {check}, which no port row gives at {value} ps {side}")
            if port == "-" and value > 0.05:
                raise Unknown(f"{name}: {view} is {value} ps {side} at no port")
            if value > limit:
                raise Unknown(f"{name}: {view} is {value} ps {side}, past the limit of {limit:g} ps")


def read_ir(path):
    lines = lines_of(path)
    head = lines[:lines.index("")] if "" in lines else []
    fields = dict(re.match(r"^(\w+)\s+(.*)$", line).groups() for line in head if re.match(r"^\w+\s+\S", line))
    header = "net      drop_mv  drop_pct  limit_pct  status worst instance (x, y um)"
    if re.sub(r"\s+", " ", header) not in {re.sub(r"\s+", " ", line) for line in lines}:
        raise Unknown(f"{path}: no drop table with the known header")
    rails = []
    row = re.compile(r"^(?P<net>\w+)\s+(?P<mv>[\d.]+)\s+(?P<pct>[\d.]+)\s+(?P<limit>[\d.]+)\s+(?P<status>\w+)\s+.+$")
    for line in lines[lines.index(next(l for l in lines if l.startswith("net "))) + 1:]:
        if not line.strip():
            break
        match = row.match(line)
        if not match:
            raise Unknown(f"{path}: drop row not understood: {line!r}")
        rails.append(match)
    if not rails or not lines[-1].startswith("ir: ") or "power_mw" not in fields or "supply_mv" not in fields:
        raise Unknown(f"{path}: no rails, no power or supply line, or no closing line")
    return rails, float(fields["power_mw"]), float(fields["supply_mv"])


# The supply lines of the read-back report (flow/handoff_supply_pins.tcl):
# the pin shapes of each net and layer in the database and the abstract,
# and where each grid shape of the database lies in the abstract
SUPPLY_PINS = re.compile(r"^readback supply (?P<net>\w+)\s+(?P<layer>\w+)\s+database\s+(?P<database>\d+)"
                         r"\s+abstract\s+(?P<abstract>\d+)\s+(?P<verdict>same|differ)$")
SUPPLY_SHAPES = re.compile(r"^readback supply (?P<net>\w+)\s+(?P<layer>\w+)\s+(?P<shapes>\d+) shapes:\s+(?P<pin>\d+) "
                           r"in pins,\s+(?P<obstructed>\d+) obstructed,\s+(?P<open>\d+) open$")


def read_supply(path):
    lines = lines_of(path)
    if not any(line.startswith("PASS supply pins") for line in lines):
        raise Unknown(f"{os.path.basename(path)}: no passing supply-pin comparison")
    pins, shapes = {}, {}
    for line in lines:
        if not line.startswith("readback supply "):
            continue
        match = SUPPLY_PINS.match(line) or SUPPLY_SHAPES.match(line)
        if not match:
            raise Unknown(f"{os.path.basename(path)}: supply line not understood: {line!r}")
        (pins if "verdict" in match.groupdict() else shapes)[match["net"], match["layer"]] = match
    if not pins or not shapes:
        raise Unknown(f"{os.path.basename(path)}: no supply pin or supply shape lines")
    return pins, shapes


# The spare report of scripts/check_spares.tcl: a comment line with each
# island's box, then one row for each spare cell of the island
SPARE_HEADER = "island instance master x y orient tie"
SPARE_BOX = re.compile(r"^# island (?P<island>\S+) box (?P<box>(-?[\d.]+ ){3}-?[\d.]+)$")
SPARE_ROW = re.compile(r"^(?P<island>\S+)\s+(?P<instance>\S+)\s+(?P<master>\S+)\s+-?[\d.]+\s+-?[\d.]+\s+\S+\s+\S+$")


def read_spares(path):
    lines = lines_of(path)
    if SPARE_HEADER not in [re.sub(r"\s+", " ", line.strip()) for line in lines]:
        raise Unknown(f"{os.path.basename(path)}: no table with the known header")
    boxes, cells = {}, {}
    for index, line in enumerate(lines):
        box, row = SPARE_BOX.match(line), SPARE_ROW.match(line)
        if box:
            boxes[box["island"]] = [float(value) for value in box["box"].split()]
        elif re.sub(r"\s+", " ", line.strip()) == SPARE_HEADER or line.startswith("#"):
            continue
        elif row and row["island"] in boxes:
            kind = re.sub(r"_ASAP7_75t_\w+$", "", row["master"])
            cells.setdefault(row["island"], {}).setdefault(kind, 0)
            cells[row["island"]][kind] += 1
        else:
            raise Unknown(f"{os.path.basename(path)}: line {index + 1} not understood: {line!r}")
    if not cells or set(cells) != set(boxes):
        raise Unknown(f"{os.path.basename(path)}: no spare cells, or an island without cells")
    return [(island, boxes[island], sorted(cells[island].items())) for island in sorted(boxes)]


# ============================================================================
# Tables
# ============================================================================

def source_line(run, report, extra=""):
    return textwrap.wrap(f"Generated by {GENERATOR} from ``{os.path.basename(report)}`` of the hand-off of "
                         f"{run['short']}{extra}.", 76, break_on_hyphens=False)


def source_table(run, manifest):
    rows = [
        ("Commit", run["commit"]),
        ("Flow variant", manifest.fields["variant"]),
        ("Database", f"``{os.path.basename(manifest.fields['database'])}``"),
        ("Database SHA-256", manifest.database_sum),
    ]
    return table(("Item", "Hand-off"), rows) + [
        "", f"Generated by {GENERATOR} from the hand-off's ``MANIFEST.txt``."]


def insertion_table(run, manifest):
    path = manifest.report("compare")
    insertion = read_compare(path, "func")["insertion"]
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            if (corner, clock) not in insertion:
                raise Unknown(f"{path}: no insertion of {clock} at {corner}")
            tree = insertion[(corner, clock)]
            if any(value != value for value in tree.values()):
                raise Unknown(f"{path}: the insertion of {clock} at {corner} has a figure missing (nan)")
            difference = tree["mean"] - insertion[(corner, "core_clk")]["mean"]
            rows.append((clock, corner.upper(), *(f"{number(tree[key])} ps" for key in ("mean", "min", "max")),
                         "" if clock == "core_clk" else f"{difference:+.1f} ps",
                         *(f"{number(tree[key])} ps" for key in ("flat_min", "flat_max", "model_min", "model_max"))))
    header = ("Clock", "Corner", "Flops mean", "Flops min", "Flops max", "Against core_clk",
              "Least sink", "Greatest sink", "Model min", "Model max")
    return table(header, rows) + [""] + source_line(run, path)


# Port groups of the compare report and their names in the notes
WINDOW_INPUTS = (("tx_in", "``tx_in_*``", "core"), ("rx_in", "``rx_in_*``", "core"), ("host_in", "``host_in_*``", "core"),
                 ("ready_in", "stream readies (``*_tready``)", "core"), ("axil_in", "AXI4-Lite inputs", "cfg"))
WINDOW_OUTPUTS = (("west_out", "west outputs", "core"), ("east_out", "east outputs", "core"),
                  ("host_out", "``host_out_*``", "core"), ("axil_out", "AXI4-Lite outputs", "cfg"))


def window_rows(path, rows, registers, groups, checks):
    found = []
    for group, name, clock in groups:
        for corner in CORNERS:
            values = []
            for check in checks:
                if (corner, group, check) not in rows:
                    raise Unknown(f"{path}: no {check} of {group} at {corner}")
                values.append(f"{number(float(rows[(corner, group, check)]['derated']))} ps")
            if (corner, group) not in registers:
                raise Unknown(f"{path}: no register clock arrival of {group} at {corner}")
            found.append((name, clock, corner.upper(), *values, f"{number(float(registers[(corner, group)]['mean']))} ps"))
    return found


def input_window_table(run, manifest):
    path = manifest.report("compare")
    tables = read_compare(path, "func")
    rows, registers = tables["ports"], tables["registers"]
    return table(("Group", "Clock", "Corner", "Setup", "Hold", "Register clock"),
                 window_rows(path, rows, registers, WINDOW_INPUTS, ("setup", "hold"))) + [""] + source_line(run, path)


def output_window_table(run, manifest):
    path = manifest.report("compare")
    tables = read_compare(path, "func")
    rows, registers = tables["ports"], tables["registers"]
    return table(("Group", "Clock", "Corner", "Earliest", "Latest", "Register clock"),
                 window_rows(path, rows, registers, WINDOW_OUTPUTS, ("clock to out min", "clock to out max"))) + [
        ""] + source_line(run, path)


# Each view's most optimistic and most pessimistic port against the derated
# flat block, late and early view of each corner
def against_flat_table(run, manifest, key):
    path = manifest.report(key)
    tables = read_compare(path, "shift" if key == "shift_compare" else "func")
    views, limits = tables["views"], tables["limits"]
    prefix = "shift_" if key == "shift_compare" else ""
    found = []
    for corner in CORNERS:
        for suffix in ("", "_early"):
            view = f"iseran_fec_{prefix}{corner}{suffix}.lib"
            if view not in views:
                raise Unknown(f"{os.path.basename(path)}: no row for the view {view}")
            match = views[view]
            found.append((f"``{view}``",
                          *(value for side in ("optimistic", "pessimistic") for value in (
                              f"{number(float(match[side]))} ps",
                              "none" if match[f"{side}_port"] == "-" else
                              f"``{match[f'{side}_port']}``, {match[f'{side}_check']}"))))
    header = ("View", f"Optimistic (limit {limits['optimistic']:g} ps)", "Port and check",
              f"Pessimistic (limit {limits['pessimistic']:g} ps)", "Port and check")
    return table(header, found) + [""] + source_line(run, path)


SCAN_CHECKS = (("setup", "``scan_in`` setup", max, ("cfg_scan_in", "core_scan_in")),
               ("hold", "``scan_in`` hold", max, ("cfg_scan_in", "core_scan_in")),
               ("clock to out max", "``scan_out``, latest", max, ("cfg_scan_out", "core_scan_out")),
               ("clock to out min", "``scan_out``, earliest", min, ("cfg_scan_out", "core_scan_out")))


def scan_model_table(run, manifest):
    path = manifest.report("shift_compare")
    rows = read_compare(path, "shift")["ports"]
    found = []
    for check, name, pick, groups in SCAN_CHECKS:
        values = []
        for corner in CORNERS:
            if not all((corner, group, check) in rows for group in groups):
                raise Unknown(f"{path}: no {check} of {' and '.join(groups)} at {corner}")
            values.append(number(pick(float(rows[(corner, group, check)]["model"]) for group in groups)))
        for side in ("optimistic", "pessimistic"):
            value, port, corner = max((float(rows[(corner, group, check)][side]),
                                       rows[(corner, group, check)][f"{side}_port"], corner)
                                      for corner in CORNERS for group in groups)
            values.append(f"{number(value)} ps" + ("" if port == "-" else f" (``{port}``, {corner.upper()})"))
        found.append((name, *values))
    return table(("Check", "SS", "TT", "FF", "Optimistic", "Pessimistic"), found) + [""] + source_line(run, path)


POWER_LOADS = (("idle", "idle"), ("quarter", "quarter load, parity row one only"),
               ("workload", "full load (sustained workload)"))


def power_table(run, manifest):
    path = manifest.report("power")
    runs, shares = read_power(path)
    rows = []
    for key, name in POWER_LOADS:
        share = f"{shares[key][0]:.1f}% (limit {shares[key][1]:.0f}%)" if key in shares else "100%"
        rows.append((name, f"{runs[key][0]:.2f} mW", f"{runs[key][1]:.1f} mW", share))
    return table(("Load", "Standard cells", "SRAMs", "Share of full load"), rows) + [""] + source_line(run, path)


def gated_table(run, manifest):
    path = manifest.report("gated")
    gated, total, share, sources, limit = read_gated(path)
    rows = [("All flops", f"{total:,}"), ("Behind clock gates", f"{gated:,}"),
            ("Share behind clock gates", f"{share:.1f}% (at least {limit:.0f}%)")]
    rows += [(f"Not gated, {source}", f"{count:,}") for source, count in sources]
    return table(("Flops", "Count"), rows) + [""] + source_line(run, path)


def ir_table(run, manifest):
    path = manifest.report("ir")
    rails, power_mw, supply_mv = read_ir(path)
    rows = []
    for rail in rails:
        limit, pct = float(rail["limit"]), float(rail["pct"])
        left = limit - pct
        rows.append((rail["net"], f"{float(rail['mv']):.1f} mV", f"{pct:.2f}%", f"{limit:g}%",
                     f"{left:.2f}% ({left * supply_mv / 100.0:.1f} mV)"))
    return table(("Rail", "Block's drop", "Share of the supply", "Limit", "Left to the levels above"), rows) + [
        ""] + source_line(run, path, f", the sign-off run's static drop at {power_mw:.1f} mW of workload power")


def spares_table(run, manifest):
    path = manifest.report("spares")
    rows = [(island, f"{box[0]:.1f}, {box[1]:.1f} to {box[2]:.1f}, {box[3]:.1f}",
             ", ".join(f"{count} {kind}" for kind, count in kinds))
            for island, box, kinds in read_spares(path)]
    return table(("Island", "Box (um)", "Cells"), rows) + [""] + source_line(run, path)


def supply_pins_table(run, manifest):
    path = manifest.report("readback")
    pins, shapes = read_supply(path)
    rows = []
    for net, layer in sorted(shapes, key=lambda key: (key[0], int(key[1][1:]))):
        shape = shapes[net, layer]
        count, pin, obstructed = int(shape["shapes"]), int(shape["pin"]), int(shape["obstructed"])
        if int(shape["open"]):
            raise Unknown(f"{os.path.basename(path)}: {shape['open']} {net} shapes on {layer} are neither pin nor obstruction")
        place = "pins" if pin == count else "obstructed" if obstructed == count else f"{pin} in pins, {obstructed} obstructed"
        pin_row = pins.get((net, layer))
        database = pin_row["database"] if pin_row else "0"
        abstract = pin_row["abstract"] if pin_row else "0"
        rows.append((net, layer, f"{count:,}", database, abstract, place))
    return table(("Net", "Layer", "Grid shapes", "Pin shapes, database", "Pin shapes, abstract", "In the abstract"),
                 rows) + [""] + source_line(run, path)


TABLES = {
    "source":          source_table,
    "insertion":       insertion_table,
    "input_windows":   input_window_table,
    "output_windows":  output_window_table,
    "against_flat":    lambda run, manifest: against_flat_table(run, manifest, "compare"),
    "scan_model":      scan_model_table,
    "scan_against_flat": lambda run, manifest: against_flat_table(run, manifest, "shift_compare"),
    "ir":              ir_table,
    "power":           power_table,
    "gated":           gated_table,
    "spares":          spares_table,
    "supply_pins":     supply_pins_table,
}


# ============================================================================
# Notes
# ============================================================================

def blocks_of(lines):
    """Each generated table of the notes: its name, and its first and last line."""
    found, open_name, start = {}, None, None
    for index, line in enumerate(lines):
        begin, end = BEGIN.match(line), END.match(line)
        if begin:
            if open_name:
                raise Unknown(f"line {index + 1}: table {begin.group(1)} begins inside table {open_name}")
            open_name, start = begin.group(1), index
        elif end:
            if end.group(1) != open_name:
                raise Unknown(f"line {index + 1}: end of table {end.group(1)} without its beginning")
            if open_name in found:
                raise Unknown(f"table {open_name} stands twice")
            found[open_name] = (start, index)
            open_name = None
    if open_name:
        raise Unknown(f"table {open_name} has no end")
    unknown = sorted(set(found) - set(TABLES))
    missing = sorted(set(TABLES) - set(found))
    if unknown or missing:
        raise Unknown(f"tables unknown to {GENERATOR}: {unknown or 'none'}, tables missing: {missing or 'none'}")
    return found


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Unknown(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def named_commit(lines, blocks):
    start, end = blocks["source"]
    for line in lines[start:end]:
        match = re.match(r"^Commit\s+(\S.*?)\s*$", line)
        if match:
            return match.group(1)
    raise Unknown("the table source names no commit")


# Committing the notes moves the checkout past the hand-off's commit. The
# notes may therefore name an earlier commit, as long as nothing but the
# documents changed in between; a commit with uncommitted changes must match.
def commit_to_name(manifest_commit, doc_commit):
    if doc_commit == manifest_commit:
        return doc_commit
    if "uncommitted" in doc_commit or "uncommitted" in manifest_commit:
        raise Unknown(f"the notes name {doc_commit}, the hand-off {manifest_commit}")
    try:
        git("merge-base", "--is-ancestor", doc_commit, manifest_commit)
    except Unknown:
        raise Unknown(f"the notes name {doc_commit}, which is not an ancestor of the hand-off's {manifest_commit}")
    changed = [name for name in git("diff", "--name-only", doc_commit, manifest_commit).splitlines()
               if not name.startswith(DOCUMENTS)]
    if changed:
        raise Unknown(f"the notes name {doc_commit}, and {len(changed)} files besides the documents changed "
                      f"before the hand-off's {manifest_commit}: {' '.join(changed[:5])}")
    return doc_commit


def render(lines, blocks, run, manifest):
    """The notes with every generated table rewritten, and the failures."""
    out, failures, position = [], [], 0
    for name, (start, end) in sorted(blocks.items(), key=lambda item: item[1][0]):
        try:
            body = [f".. Generated by {GENERATOR}; do not edit."] + [""] + TABLES[name](run, manifest) + [""]
        except (Unknown, OSError) as error:
            failures.append(f"FAIL notes: table {name}: {error}")
            body = lines[start + 1:end]
        out += lines[position:start + 1] + body
        position = end
    return out + lines[position:], failures


def main():
    parser = argparse.ArgumentParser(description="Write or check the generated tables of the integration notes.")
    parser.add_argument("--manifest", required=True, help="MANIFEST.txt of the hand-off")
    parser.add_argument("--notes", required=True, help="the integration notes")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="rewrite the generated tables in place")
    action.add_argument("--check", action="store_true", help="fail where a table differs from the reports")
    arguments = parser.parse_args()

    try:
        manifest = Manifest(arguments.manifest)
        lines = lines_of(arguments.notes)
        blocks = blocks_of(lines)
        commit = manifest.commit
        if arguments.check:
            commit = commit_to_name(manifest.commit, named_commit(lines, blocks))
    except (Unknown, OSError) as error:
        print(f"FAIL notes: {error}")
        return 1
    run = {"commit": commit, "short": f"commit {commit.split()[0][:7]}{' with uncommitted changes' if 'uncommitted' in commit else ''}"}

    # A table whose report cannot be read keeps its old text, and fails.
    generated, failures = render(lines, blocks, run, manifest)
    if arguments.write:
        with open(arguments.notes, "w") as handle:
            handle.write("\n".join(generated) + "\n")
        for failure in failures:
            print(failure)
        written = len(blocks) - len(failures)
        print(f"{'FAIL' if failures else 'PASS'} notes: {written} of {len(blocks)} tables of {arguments.notes} "
              f"written from the hand-off of {run['short']}")
        return 1 if failures else 0

    # Check, table by table
    ours = blocks_of(generated)
    for name, (start, end) in sorted(blocks.items(), key=lambda item: item[1][0]):
        if any(failure.startswith(f"FAIL notes: table {name}:") for failure in failures):
            continue
        committed, expected = lines[start:end + 1], generated[ours[name][0]:ours[name][1] + 1]
        if committed != expected:
            failures.append(f"FAIL notes: table {name} differs from the hand-off reports")
            difference = difflib.unified_diff(committed, expected, "notes", "reports", n=0, lineterm="")
            failures += [f"  {line}" for line in list(difference)[2:12]]
    for failure in failures:
        print(failure)
    if failures:
        print(f"FAIL notes: {arguments.notes} is not what {GENERATOR} --write gives; run make handoff-notes")
        return 1
    print(f"PASS notes: {len(blocks)} generated tables of {arguments.notes} equal the hand-off of {run['short']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
