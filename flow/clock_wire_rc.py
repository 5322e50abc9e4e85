#!/usr/bin/env python3
# ============================================================================
# clock_wire_rc.py : scale the clock nets of an estimated SPEF
# ============================================================================

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--nets", required=True, help="file with one clock net name a line")
    parser.add_argument("--cap", type=float, required=True)
    parser.add_argument("--res", type=float, required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    if not wanted:
        print(f"clock_wire_rc ERROR: no nets in {args.nets}")
        return 2

    names = {}
    scaled = set()
    section = None
    in_map = False
    current = False
    lines_out = []
    with open(args.spef) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                lines_out.append(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = plain(fields[1])
                    lines_out.append(line)
                    continue
                if line.strip() == "":
                    lines_out.append(line)
                    continue
                in_map = False

            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], plain(fields[1]))
                current = name in wanted
                section = None
                if current:
                    scaled.add(name)
                    fields[2] = f"{float(fields[2]) * args.cap:.6g}"
                    line = " ".join(fields) + "\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*END"):
                section = None
                if line.startswith("*END"):
                    current = False
            elif current and section and line.strip():
                # a ground cap has three fields, a coupling cap four
                fields = line.split()
                factor = args.cap if section == "cap" else args.res
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            lines_out.append(line)

    missing = wanted - scaled
    with open(args.output, "w") as handle:
        handle.writelines(lines_out)
    print(f"clock_wire_rc: {len(scaled)} clock nets scaled by {args.cap} (C) and {args.res} (R), "
          f"{len(missing)} listed nets without parasitics")
    if not scaled:
        print("clock_wire_rc ERROR: no listed net found in the SPEF")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
