#!/usr/bin/env python3
# ============================================================================
# notes_bad_supply.py : read-back report whose supply pins differ
# ============================================================================
# expect: FAIL notes: table supply_pins: iseran_fec_readback.rpt: no passing supply-pin comparison
# expect: FAIL notes: BAD/integration.rst is not what flow/handoff_notes.py --write gives

import hashlib
import os
import re
import shutil
import sys

notes, handoff, bad = sys.argv[1:4]
shutil.copy(notes, os.path.join(bad, "integration.rst"))

# The abstract lost one VSS pin shape on M9, as make handoff-supply-pins-fails
# makes it, so the comparison reads differ and fails.
report = "iseran_fec_readback.rpt"
with open(os.path.join(handoff, report)) as handle:
    text = handle.read()
changes = [
    (r"^(readback supply VSS\s+M9\s+database\s+\d+\s+abstract\s+)(\d+)(\s+)same$",
     lambda match: f"{match[1]}{int(match[2]) - 1}{match[3]}differ"),
    (r"^PASS supply pins of (\S+)$", r"FAIL supply pins of \1"),
]
for pattern, replacement in changes:
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{report} has no line matching {pattern!r}")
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
