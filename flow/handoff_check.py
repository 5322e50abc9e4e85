#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : hand-off views against the final netlist
# ============================================================================

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}
SUPPLY_PIN_LAYERS = {"M9"}
MESH_LAYERS = {"M8", "M9"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")

# Arcs that a shift-mode model must give each scan port, by direction
SCAN_ARCS = {"in": ("setup_rising", "hold_rising"), "out": ("rising_edge",)}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# ============================================================================
# Netlist
# ============================================================================

NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
CONSTANT = re.compile(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+")


class Netlist:
    """Port bits, declared nets and the instance pins on each net."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        self.nets = set()
        self.pins = {}
        self.assigned = {}
        declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$")
        instance = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        for statement in text.split(";"):
            match = declaration.match(statement)
            if match:
                kind, high, low, name = match.groups()
                bits = expand(unescape(name), (int(high), int(low)) if high else None)
                if kind == "wire":
                    self.nets.update(bits)
                else:
                    self.ports.update((bit, kind) for bit in bits)
                continue
            match = re.match(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
            if match:
                self.assigned[unescape(match.group(1))] = unescape(match.group(2))
                continue
            match = instance.match(statement)
            if match and match.group(1) not in ("module", "endmodule"):
                cell = unescape(match.group(1))
                for pin, argument in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                    for net in NAME.findall(CONSTANT.sub(" ", argument)):
                        self.pins.setdefault(unescape(net), []).append((cell, pin, match.group(2)))
        if not self.ports:
            raise ValueError(f"{path} declares no port")
        self.nets.update(port for port in self.ports if port not in self.assigned)

    def net_of(self, port):
        return self.assigned.get(port, port)

    def untimed_ports(self):
        """Inputs that nothing reads and outputs that only a tie cell drives."""
        connections = {}
        for pins in self.pins.values():
            for _, _, name in pins:
                connections[name] = connections.get(name, 0) + 1
        untimed = set()
        for port, direction in self.ports.items():
            pins = self.pins.get(self.net_of(port), [])
            if direction == "input" and not pins:
                untimed.add(port)
            elif direction == "output" and pins and all(connections[name] == 1 for _, _, name in pins):
                untimed.add(port)
            elif direction == "output" and CONSTANT.fullmatch(self.net_of(port)):
                untimed.add(port)
        return untimed

    def wired_nets(self):
        """Nets with at least two connections, a port counting as one."""
        ports = {}
        for port in self.ports:
            ports[self.net_of(port)] = ports.get(self.net_of(port), 0) + 1
        return {net for net in self.nets if len(self.pins.get(net, [])) + ports.get(net, 0) >= 2}


# ============================================================================
# LEF abstract
# ============================================================================

def check_lef(path, ports, failures):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER\s+(\S+)\s*;", body)),
        }
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructed = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()

    for port in sorted(ports):
        if port not in pins:
            failures.append(f"FAIL lef: port {port} has no PIN")
        elif not pins[port]["layers"] <= SIGNAL_LAYERS:
            failures.append(f"FAIL lef: port {port} lies on {sorted(pins[port]['layers'])}, outside M1 to M7")
    for pin in sorted(set(pins) - set(ports)):
        if pins[pin]["use"] not in SUPPLY_USES:
            failures.append(f"FAIL lef: PIN {pin} is no port of the netlist")
    for use in sorted(SUPPLY_USES):
        supplies = [name for name, pin in pins.items() if pin["use"] == use]
        if not supplies:
            failures.append(f"FAIL lef: no {use} pin")
        for name in supplies:
            if pins[name]["layers"] != SUPPLY_PIN_LAYERS:
                failures.append(f"FAIL lef: supply {name} has shapes on {sorted(pins[name]['layers'])}, "
                                f"not on {sorted(SUPPLY_PIN_LAYERS)} alone")
    if not SIGNAL_LAYERS & obstructed:
        failures.append("FAIL lef: no obstruction on the signal layers")
    for layer in sorted(obstructed & SUPPLY_PIN_LAYERS):
        failures.append(f"FAIL lef: obstruction on {layer}, which carries only supply pins")
    for layer in sorted(MESH_LAYERS - SUPPLY_PIN_LAYERS - obstructed):
        failures.append(f"FAIL lef: no obstruction on {layer}, whose mesh has no pin")
    return f"lef {path}: {len(pins)} pins, obstructions on {len(obstructed)} layers"


# ============================================================================
# Liberty
# ============================================================================

def liberty_groups(text):
    """Yield (kind, name, body) for every pin and bus group of the cell."""
    opening = re.compile(r"\b(pin|bus|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = opening.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), text[match.end():index - 1]
        position = match.end() if match.group(1) == "bus" else index


def check_liberty(path, ports, untimed, failures, scan_clocks=None):
    """A functional model needs an arc on every port that is not untimed. A
    shift-mode model (scan_clocks given) needs the scan arcs, each on the
    clock that the shift SDC gives the port, and may have none elsewhere."""
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*\"?iseran_fec\"?\s*\)", text)
    if not cell:
        failures.append(f"FAIL liberty {path}: no cell iseran_fec")
        return f"liberty {path}: no cell"
    area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)\s*;", text[cell.end():])
    if not area or float(area.group(1)) <= 0:
        failures.append(f"FAIL liberty {path}: no area")

    # Each timing group opens with its related pin and type.
    pins = {}
    supplies = set()
    for kind, name, body in liberty_groups(text[cell.end():]):
        if kind == "pg_pin":
            supplies.add(name)
        elif kind == "pin":
            groups = re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]
            types = set()
            for group in groups:
                timing_type = re.search(r"\btiming_type\s*:\s*(\w+)", group)
                related = re.search(r"\brelated_pin\s*:\s*\"([^\"]+)\"", group)
                if timing_type:
                    types.add((timing_type.group(1), related.group(1) if related else None))
            pins[name] = {
                "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
                "arcs": len(groups),
                "types": types,
            }

    for port in sorted(ports):
        if port not in pins:
            failures.append(f"FAIL liberty {path}: port {port} has no pin")
        elif scan_clocks is None:
            if pins[port]["arcs"] == 0 and not pins[port]["clock"] and port not in untimed:
                failures.append(f"FAIL liberty {path}: port {port} has no timing arc")
        elif SCAN_PORT.match(port):
            clock = scan_clocks.get(port)
            for kind in SCAN_ARCS[SCAN_PORT.match(port).group(1)]:
                related = sorted(related for found, related in pins[port]["types"] if found == kind)
                if not related:
                    failures.append(f"FAIL liberty {path}: port {port} has no {kind} arc")
                elif clock is not None and related != [clock]:
                    failures.append(f"FAIL liberty {path}: port {port} has its {kind} arc on {' '.join(related)},"
                                    f" the shift SDC times it on {clock}")
    for pin in sorted(set(pins) - set(ports)):
        failures.append(f"FAIL liberty {path}: pin {pin} is no port of the netlist")
    if not supplies:
        failures.append(f"FAIL liberty {path}: no supply pin")
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    arcs = sum(pin["arcs"] for pin in pins.values())
    scan = ""
    if scan_clocks is not None:
        scanned = [port for port in ports if SCAN_PORT.match(port) and port in pins
                   and all(any(found == kind for found, _ in pins[port]["types"])
                           for kind in SCAN_ARCS[SCAN_PORT.match(port).group(1)])]
        scan = f", scan arcs on {len(scanned)} of {sum(1 for port in ports if SCAN_PORT.match(port))} scan ports"
    return (f"liberty {path}: {len(pins)} pins, {arcs} timing groups{scan}, clocks {' '.join(clocks)},"
            f" area {area.group(1) if area else '-'}")


# ============================================================================
# SPEF
# ============================================================================

def check_spef(path, nets, failures):
    names = {}
    found = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                if name.startswith("*") and name in names:
                    name = names[name]
                found.add(name.replace("\\", ""))
            elif line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
    missing = sorted(nets - found)
    for net in missing[:20]:
        failures.append(f"FAIL spef {path}: net {net} has no parasitics")
    if len(missing) > 20:
        failures.append(f"FAIL spef {path}: {len(missing) - 20} more nets have no parasitics")
    return f"spef {path}: {len(found)} nets, {len(missing)} of the netlist's {len(nets)} missing"


# ============================================================================
# SDC
# ============================================================================

def port_names(text):
    names = set()
    for braced, bare in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\s*\]", text):
        names.update(braced.split() if braced else [bare])
    return names


def check_shift_sdc(path, ports, failures):
    """Each scan port has a -max and a -min delay on one clock in the shift
    SDC and no other bound. Returns the clock of each scan port."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    scan = {port for port in ports if SCAN_PORT.match(port)}
    delays = {}
    bounded = set()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)", line)
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for port in port_names(line) & scan:
                for side in sides:
                    delays.setdefault(port, {}).setdefault(side, set()).add(clock.group(1) if clock else None)
        elif words[0] in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            bounded |= port_names(line) & scan

    clocks = {}
    for port in sorted(scan):
        kind = "input" if ports[port] == "input" else "output"
        found = delays.get(port, {})
        for side in ("max", "min"):
            if side not in found:
                failures.append(f"FAIL sdc {path}: port {port} has no {kind} delay -{side}")
        named = set().union(*found.values()) if found else set()
        if len(named) > 1 or None in named:
            failures.append(f"FAIL sdc {path}: port {port} has {kind} delays on {' '.join(sorted(map(str, named)))}, not one clock")
        elif named:
            clocks[port] = named.pop()
        if port in bounded:
            failures.append(f"FAIL sdc {path}: port {port} has a path exception besides its {kind} delay")
    by_clock = {}
    for port, clock in clocks.items():
        by_clock.setdefault(clock, []).append(port)
    spread = "".join(f", {len(names)} on {clock}" for clock, names in sorted(by_clock.items()))
    return f"sdc {path}: {len(clocks)} of {len(scan)} scan ports with input or output delays{spread}", clocks


def read_constants(path):
    """Ports that the SDC holds constant by case analysis."""
    with open(path) as handle:
        text = handle.read()
    constants = set()
    for line in re.findall(r"^\s*set_case_analysis\s.*$", text, re.M):
        constants.update(port_names(line))
    return constants


def read_held(path):
    """Ports that OpenSTA found constant under an SDC's case analysis
    (flow/handoff_held.tcl): one 'port value' line each."""
    held = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or fields[1] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: not a 'port value' line: {line.strip()}")
            held.add(fields[0])
    return held


def check_sdc(path, ports, failures, held=frozenset()):
    with open(path) as handle:
        text = handle.read()
    text = text.replace("\\\n", " ")
    timing = re.compile(r"^\s*(create_clock|set_input_delay|set_output_delay|set_max_delay|set_min_delay|set_case_analysis|set_false_path|set_multicycle_path)\s.*$", re.M)
    named = port_names("\n".join(match.group(0) for match in timing.finditer(text)))
    clocks = re.findall(r"^\s*create_clock\s", text, re.M)
    if not clocks:
        failures.append(f"FAIL sdc {path}: no clock")
    # A port that the mode holds constant has no path to constrain
    for port in sorted(set(ports) - named - held):
        failures.append(f"FAIL sdc {path}: port {port} has no timing constraint")
    unnamed_held = sorted((set(ports) - named) & held)
    return (f"sdc {path}: {len(clocks)} clocks, {len(named & set(ports))} of {len(ports)} ports named"
            + (f", {len(unnamed_held)} more held constant by the mode: {' '.join(unnamed_held)}" if unnamed_held else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--model-sdc", help="the SDC that the Liberty views were written from")
    parser.add_argument("--shift-liberty", action="append", default=[],
                        help="a shift-mode Liberty view, which must carry the scan arcs")
    parser.add_argument("--shift-sdc", help="the shift-mode SDC of the hand-off, which gives each chain its clock")
    parser.add_argument("--held", action="append", default=[], metavar="SDC=FILE",
                        help="ports that an SDC's case analysis holds constant (flow/handoff_held.tcl)")
    arguments = parser.parse_args()

    failures = []
    try:
        netlist = Netlist(arguments.netlist)
        ports = netlist.ports
        held = {}
        for entry in arguments.held:
            sdc, _, path = entry.partition("=")
            if not path or sdc not in arguments.sdc + [arguments.model_sdc]:
                raise ValueError(f"--held {entry}: give SDC=FILE for an SDC of --sdc or --model-sdc")
            held[sdc] = read_held(path)
        summary = [f"netlist {arguments.netlist}: {len(ports)} port bits, {len(netlist.nets)} nets"]
        if arguments.lef:
            summary.append(check_lef(arguments.lef, ports, failures))
        untimed = netlist.untimed_ports()
        if arguments.liberty:
            if not arguments.model_sdc:
                raise ValueError("--liberty needs --model-sdc for the ports held by case analysis")
            untimed |= read_constants(arguments.model_sdc)
            untimed |= held.get(arguments.model_sdc, set())
            summary.append(f"no arc required (unread, tied or held constant): {' '.join(sorted(untimed))}")
        for path in arguments.liberty:
            summary.append(check_liberty(path, ports, untimed, failures))
        if arguments.shift_liberty and not arguments.shift_sdc:
            raise ValueError("--shift-liberty needs --shift-sdc for the clock of each chain")
        if arguments.shift_sdc:
            line, scan_clocks = check_shift_sdc(arguments.shift_sdc, ports, failures)
            summary.append(line)
        for path in arguments.shift_liberty:
            summary.append(check_liberty(path, ports, set(), failures, scan_clocks))
        wired = netlist.wired_nets()
        for path in arguments.spef:
            summary.append(check_spef(path, wired, failures))
        for path in arguments.sdc:
            summary.append(check_sdc(path, ports, failures, held.get(path, frozenset())))
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    print("\n".join(summary + failures))
    print("FAIL handoff views" if failures else "PASS handoff views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
