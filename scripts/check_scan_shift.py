#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 32
SEEDS = (1, 2)
LEAST_COMPARED = 64
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+$")
SPARE_PREFIX = "spare_"

# ============================================================================
# Own cell models
# ============================================================================

# The platform models of sequential cells are built on UDP tables and on
# signals that only timing checks drive, which Verilator reads as undriven.
# These stand in for them, and for physical cells without a model. Outputs
# change 10 ps after the edge, so that a flop behind an open clock gate never
# sees data launched on the same edge.
OWN_MODELS = [
    (r"SDFHx\d+", "QN, D, SE, SI, CLK", "input D, SE, SI, CLK; output reg QN;",
     "always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);"),
    (r"SDFLx\d+", "QN, D, SE, SI, CLK", "input D, SE, SI, CLK; output reg QN;",
     "always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);"),
    (r"DFFHQNx\d+", "QN, D, CLK", "input D, CLK; output reg QN;",
     "always @(posedge CLK) QN <= #0.01 ~D;"),
    (r"DFFHQx\d+", "Q, D, CLK", "input D, CLK; output reg Q;",
     "always @(posedge CLK) Q <= #0.01 D;"),
    (r"DFFLQNx\d+", "QN, D, CLK", "input D, CLK; output reg QN;",
     "always @(negedge CLK) QN <= #0.01 ~D;"),
    (r"DFFLQx\d+", "Q, D, CLK", "input D, CLK; output reg Q;",
     "always @(negedge CLK) Q <= #0.01 D;"),
    (r"DFFASRHQNx\d+", "QN, D, RESETN, SETN, CLK", "input D, RESETN, SETN, CLK; output reg QN;",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!RESETN) QN <= #0.01 1'b1; else if (!SETN) QN <= #0.01 1'b0; else QN <= #0.01 ~D;"),
    (r"DHLx\d+", "Q, D, CLK", "input D, CLK; output reg Q;",
     "always_latch if (CLK) Q = D;"),
    (r"DLLx\d+", "Q, D, CLK", "input D, CLK; output reg Q;",
     "always_latch if (!CLK) Q = D;"),
    (r"ICGx\w+", "GCLK, ENA, SE, CLK", "input ENA, SE, CLK; output GCLK; reg open;",
     "always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;"),
    (r"(TAPCELL|FILLER|DECAP)\w*", None, None, None),
]


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise CheckError(f"{path} line {number}: expected 'chain position clock instance'")
            chain, position, clock, instance = int(words[0]), int(words[1]), words[2], plain(words[3])
            members = chains.setdefault(chain, {"clock": clock, "flops": []})
            if position != len(members["flops"]):
                raise CheckError(f"{path} line {number}: chain {chain} position {position} is out of order")
            if clock != members["clock"]:
                raise CheckError(f"{path} line {number}: chain {chain} mixes {members['clock']} and {clock}")
            members["flops"].append(instance)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} lists chains {sorted(chains)[:3]}... ({len(chains)}), not 0 to {CHAIN_COUNT - 1}")
    return chains


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.groups()
        if cell not in KEYWORDS:
            cells[plain(name)] = cell
    if not cells:
        raise CheckError(f"no instances found in {path}")
    return cells


# ============================================================================
# Cell models
# ============================================================================

def write_models(cells, platform, work):
    """Model files for every cell of the netlist; the platform's RVT models are renamed per flavor."""
    used = set(cells.values())
    flavors = {CELL_NAME.match(cell).group(2) for cell in used if CELL_NAME.match(cell)}
    sources = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources = [path for path in sources if "_SEQ_" not in path] + [os.path.join(platform, "empty.v")]
    if len(sources) < 5 or not all(os.path.isfile(path) for path in sources):
        raise CheckError(f"combinational cell models not found in {platform}")

    files = []
    defined = set()
    for flavor in sorted(flavors):
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            defined.update(re.findall(r"^module\s+(\w+)", text, flags=re.MULTILINE))
            target = os.path.join(work, f"{os.path.basename(source)[:-2]}_{flavor}.v")
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)

    lines = ["`timescale 1ns / 1ps"]
    missing = []
    for cell in sorted(used - defined):
        match = CELL_NAME.match(cell)
        model = next((entry for entry in OWN_MODELS if match and re.fullmatch(entry[0], match.group(1))), None)
        if model is None:
            missing.append(cell)
            continue
        _, ports, declarations, body = model
        if ports is None:
            lines += [f"module {cell};", "endmodule", ""]
        else:
            lines += [f"module {cell} ({ports});", f"  {declarations}", f"  {body}", "endmodule", ""]
    missing = [cell for cell in missing if not cell.startswith("fakeram")]
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")
    target = os.path.join(work, "own_cells.v")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    files.append(target)
    return files


# ============================================================================
# Simulation
# ============================================================================

def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} stopped after {limit} s, see {log}")


def build(netlist, models, cycles, args):
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_scan_shift.sv")
    objects = os.path.join(args.work, "obj")

    # The C++ is compiled without optimization, because the shift runs for
    # seconds while an optimized compile of the netlist takes many minutes.
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               f"-GCYCLES={cycles}", f"-GCHAINS={CHAIN_COUNT}", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", objects, "-o", "scan_shift", bench, netlist, args.sram_model] + models
    log = os.path.join(args.work, "build.log")
    if run(command, log, args.time_limit) != 0:
        raise CheckError(f"verilator failed, see {log}")
    return os.path.join(objects, "scan_shift")


def simulate(binary, seed, cycles, args):
    log = os.path.join(args.work, f"shift_seed{seed}.log")
    command = [binary, f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    if run(command, log, args.time_limit) != 0:
        raise CheckError(f"simulation failed, see {log}")
    inputs = [None] * cycles
    outputs = [None] * cycles
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["SHIFT", "DONE"]:
                done = True
            elif len(words) == 4 and words[0] == "SHIFT":
                cycle = int(words[1])
                inputs[cycle], outputs[cycle] = words[2], words[3]
    if not done or None in inputs:
        raise CheckError(f"incomplete shift log {log}")
    return inputs, outputs


# ============================================================================
# Analysis
# ============================================================================

def bit_streams(samples, chain):
    """Bits of one chain over the cycles as an integer (bit t is cycle t) and the cycles that were unknown."""
    value = 0
    unknown = []
    for cycle, sample in enumerate(samples):
        bit = sample[CHAIN_COUNT - 1 - chain]
        if bit == "1":
            value |= 1 << cycle
        elif bit != "0":
            unknown.append(cycle)
    return value, unknown


def measure(inputs, outputs, chain, cycles):
    """The delay and inversion with which the output repeats the input, or None."""
    sent, _ = bit_streams(inputs, chain)
    seen, unknown = bit_streams(outputs, chain)
    for delay in range(cycles - LEAST_COMPARED + 1):
        span = cycles - delay
        if any(cycle >= delay for cycle in unknown):
            continue
        differ = bin(((seen >> delay) ^ sent) & ((1 << span) - 1)).count("1")
        if differ == 0:
            return delay, False, unknown
        if differ == span:
            return delay, True, unknown
    return None, None, unknown


# ============================================================================
# Main
# ============================================================================

def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist against its chain listing.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--sram-model", default="tb/models/fakeram7_64x256.sv")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=1800)
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.chains, args.sram_model):
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
        os.makedirs(args.work, exist_ok=True)
        chains = read_chains(args.chains)
        cells = read_cells(args.netlist)
        models = write_models(cells, args.platform, args.work)
    except (OSError, CheckError) as error:
        print(f"scan_shift ERROR: {error}")
        return 2

    # Listing against the netlist
    failures = []
    listed = set()
    for chain, members in sorted(chains.items()):
        for instance in members["flops"]:
            cell = cells.get(instance)
            match = CELL_NAME.match(cell or "")
            if not match or not SCAN_FLOP.match(match.group(1)):
                failures.append(f"chain {chain} lists {instance}, which is {cell or 'missing'} in the netlist")
            listed.add(instance)
    # The spare flops of the base layers (spare_*) stand outside the chains
    # with every input tied, so that a metal-only fix can take them. Every
    # other scan flop must be listed.
    unlisted = [name for name, cell in cells.items()
                if CELL_NAME.match(cell) and SCAN_FLOP.match(CELL_NAME.match(cell).group(1))
                and name not in listed and not name.startswith(SPARE_PREFIX)]
    if unlisted:
        failures.append(f"{len(unlisted)} scan flops of the netlist are on no listed chain, such as {unlisted[0]}")

    longest = max(len(members["flops"]) for members in chains.values())
    cycles = 2 * longest + LEAST_COMPARED
    try:
        start = time.time()
        binary = build(args.netlist, models, cycles, args)
        built = time.time() - start
        runs = [simulate(binary, seed, cycles, args) for seed in SEEDS]
    except (OSError, CheckError) as error:
        print(f"scan_shift ERROR: {error}")
        return 2
    print(f"scan_shift: {args.netlist}, {len(cells)} instances, built in {built:.0f} s, "
          f"{cycles} shift cycles at 100 MHz, seeds {' '.join(map(str, SEEDS))}")

    print(f"{'chain':>5}  {'clock':8}  {'listed':>6}  {'shifts':>6}  {'polarity':9}  result")
    for chain, members in sorted(chains.items()):
        # Every ASAP7 scan flop has only QN, so each stage inverts
        length = len(members["flops"])
        inverted = length % 2 == 1
        problems = []
        found = []
        for inputs, outputs in runs:
            delay, inverting, unknown = measure(inputs, outputs, chain, cycles)
            found.append((delay, inverting))
            if any(cycle >= length for cycle in unknown):
                problems.append("shows unknown values after the chain has filled")
            if delay is None:
                problems.append("does not return the pattern")
            elif delay != length:
                gap = abs(delay - length)
                problems.append(f"returns the pattern {gap} cycle{'s' if gap > 1 else ''} {'early' if delay < length else 'late'}")
            elif inverting != inverted:
                problems.append("returns the pattern with the wrong polarity")
        if len(set(found)) > 1:
            problems.append("behaves differently from another start state")
        delay, inverting = found[0]
        shown = "-" if delay is None else str(delay)
        polarity = "-" if inverting is None else ("inverted" if inverting else "true")
        print(f"{chain:5d}  {members['clock']:8}  {length:6d}  {shown:>6}  {polarity:9}  {'FAIL' if problems else 'pass'}")
        for problem in dict.fromkeys(problems):
            failures.append(f"chain {chain} {problem}")

    for failure in failures:
        print(f"FAIL scan_shift: {failure}")
    if failures:
        return 1
    print(f"PASS scan_shift: {CHAIN_COUNT} chains return the pattern after their listed lengths ({longest} at most)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
