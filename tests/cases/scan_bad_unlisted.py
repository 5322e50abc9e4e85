#!/usr/bin/env python3
# ============================================================================
# scan_bad_unlisted.py : netlist copy with a spare flop renamed
# ============================================================================
# expect: FAIL scan_shift: 1 scan flops of the netlist are on no listed chain, such as u_unlisted_flop

import re
import sys

netlist, bad = sys.argv[1:3]

with open(netlist) as handle:
    text = handle.read()

# The first spare flop loses its spare_ name, so it counts as a scan flop
# that was left off the chains.
found = re.search(r"^(\s*SDFHx\d+_ASAP7_75t_\w+\s+)\\?(spare_\d+_flop)(\s*\()", text, re.MULTILINE)
if not found:
    sys.exit(f"no spare flop in {netlist}")
text = text[:found.start()] + found.group(1) + "u_unlisted_flop" + found.group(3) + text[found.end():]

with open(bad, "w") as handle:
    handle.write(text)
print(f"{found.group(2)} renamed u_unlisted_flop")
