#!/usr/bin/env python3
# ============================================================================
# handoff_bad_shift_liberty.py : SS shift model without one chain's arcs
# ============================================================================
# view: shift-liberty
# good: iseran_fec_shift_ss.lib
# expect: FAIL liberty BAD: port scan_in[3] has no setup_rising arc
# expect: FAIL liberty BAD: port scan_in[3] has no hold_rising arc
# expect: FAIL liberty BAD: port scan_out[3] has no rising_edge arc

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    text = handle.read()
for port in ("scan_in[3]", "scan_out[3]"):
    pattern = r'(pin\("' + re.escape(port) + r'"\) \{\n\s*direction : \w+;\n\s*capacitance : \S+;\n)(.*?)(\n    \}\n)'
    text, count = re.subn(pattern, r"\1\3", text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{good} has no pin {port}")
with open(bad, "w") as handle:
    handle.write(text)
