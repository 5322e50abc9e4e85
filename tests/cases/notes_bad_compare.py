#!/usr/bin/env python3
# ============================================================================
# notes_bad_compare.py : comparison report with a column it did not have
# ============================================================================
# expect: FAIL notes: table insertion: iseran_fec_model_vs_flat.rpt: line
# expect: FAIL notes: table against_flat: iseran_fec_model_vs_flat.rpt: line
# expect: FAIL notes: BAD/integration.rst is not what flow/handoff_notes.py --write gives

import hashlib
import os
import shutil
import sys

notes, handoff, bad = sys.argv[1:4]
shutil.copy(notes, os.path.join(bad, "integration.rst"))

# The port table gains a column, and the manifest lists the changed file.
report = "iseran_fec_model_vs_flat.rpt"
with open(os.path.join(handoff, report)) as handle:
    text = handle.read()
header = next((line for line in text.splitlines() if line.startswith("corner ") and "pessimistic" in line), None)
if header is None:
    sys.exit(f"{report} has no port table header")
text = text.replace(header, header.replace("  optimistic", "  margin  optimistic"), 1)
with open(os.path.join(bad, report), "w") as handle:
    handle.write(text)
digest = hashlib.sha256(text.encode()).hexdigest()

with open(os.path.join(handoff, "MANIFEST.txt")) as source, open(os.path.join(bad, "MANIFEST.txt"), "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0] == report:
            line = line.replace(fields[2], digest)
        elif fields and os.path.isfile(os.path.join(handoff, fields[0])):
            os.symlink(os.path.abspath(os.path.join(handoff, fields[0])), os.path.join(bad, fields[0]))
        target.write(line)
