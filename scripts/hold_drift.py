#!/usr/bin/env python3
# ============================================================================
# hold_drift.py : hold slack moves between flow stages, by class
# ============================================================================

import argparse
import statistics
import sys


def read(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_drift: cannot run, {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("//"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"hold_drift: cannot run, {path}:{number} does not parse")
        end, start, slack = fields
        try:
            slacks[end] = (start, float(slack))
        except ValueError:
            sys.exit(f"hold_drift: cannot run, {path}:{number} has no slack")
    if not slacks:
        sys.exit(f"hold_drift: cannot run, {path} is empty")
    return slacks


# Classes of make hold-cells, from the endpoint and the start of the path
def path_class(end, start):
    if end.endswith("/SI"):
        return "scan, to SI"
    if "u_macro/" in end:
        return "SRAM pins"
    if "/" not in start:
        for prefix in ("host_in", "axil", "tx_in", "rx_in", "rx_rebuild", "scan_in"):
            if start.startswith(prefix):
                return prefix
        return "other ports"
    if "/" not in end:
        return "outputs"
    return "internal"


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree")
    parser.add_argument("global_route")
    parser.add_argument("routed")
    parser.add_argument("--near", type=float, default=25.0,
                        help="endpoints within this slack (ps) at the earlier stage")
    args = parser.parse_args()
    stages = [read(args.tree), read(args.global_route), read(args.routed)]

    print(f"Hold slack at FF; each step over endpoints within {args.near:.0f} ps at its earlier stage, in ps")
    print(f"{'step':22s} {'class':14s} {'count':>6s} {'median':>7s} {'1%':>7s} {'0.2%':>7s} {'worst':>7s}")
    for label, before, after in (("tree to global route", stages[0], stages[1]),
                                 ("global route to route", stages[1], stages[2]),
                                 ("tree to route", stages[0], stages[2])):
        moves = {}
        for end, (start, slack) in before.items():
            if slack > args.near or end not in after:
                continue
            moves.setdefault(path_class(end, start), []).append(after[end][1] - slack)
        if not moves:
            sys.exit(f"hold_drift: cannot run, no endpoint of {label} within {args.near} ps")
        every = [value for values in moves.values() for value in values]
        for name, values in sorted(moves.items(), key=lambda item: -len(item[1])) + [("all", every)]:
            print(f"{label:22s} {name:14s} {len(values):6d} {statistics.median(values):7.1f} "
                  f"{quantile(values, 0.01):7.1f} {quantile(values, 0.002):7.1f} {min(values):7.1f}")


if __name__ == "__main__":
    main()
