#!/usr/bin/env python3
# ============================================================================
# notes_bad_figure.py : integration notes with one power figure changed
# ============================================================================
# expect: FAIL notes: table power differs from the hand-off reports
# expect: FAIL notes: BAD/integration.rst is not what flow/handoff_notes.py --write gives

import os
import re
import sys

notes, handoff, bad = sys.argv[1:4]
os.symlink(os.path.abspath(os.path.join(handoff, "MANIFEST.txt")), os.path.join(bad, "MANIFEST.txt"))

# The first standard-cell figure of the power table gains 0.01 mW.
inside, changed = False, 0
with open(notes) as source, open(os.path.join(bad, "integration.rst"), "w") as target:
    for line in source:
        inside = inside or line.startswith(".. begin generated table power")
        match = re.search(r"(\d+\.\d\d) mW", line) if inside and not changed else None
        if match:
            line = line.replace(match.group(0), f"{float(match.group(1)) + 0.01:.2f} mW", 1)
            changed = 1
        target.write(line)
if not changed:
    sys.exit(f"{notes} has no power figure to change")
