#!/usr/bin/env python3
# ============================================================================
# notes_bad_views.py : passing comparisons with views they contradict
# ============================================================================
# expect: FAIL notes: table against_flat: iseran_fec_model_vs_flat.rpt: iseran_fec_ss.lib is 2.5 ps optimistic, past the limit of 2 ps
# expect: FAIL notes: table scan_against_flat: iseran_fec_shift_model_vs_flat.rpt: iseran_fec_shift_ss.lib is
# expect: FAIL notes: BAD/integration.rst is not what flow/handoff_notes.py --write gives

import hashlib
import os
import re
import shutil
import sys

notes, handoff, bad = sys.argv[1:4]
shutil.copy(notes, os.path.join(bad, "integration.rst"))


def edit(report, changes):
    with open(os.path.join(handoff, report)) as handle:
        text = handle.read()
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{report} has no line matching {pattern!r}")
    with open(os.path.join(bad, report), "w") as handle:
        handle.write(text)
    return hashlib.sha256(text.encode()).hexdigest()


# SS setup of tx_in moves past the 2 ps limit in its port row and in the
# summary of the late view alike, while the verdict still reads PASS.
digests = {"iseran_fec_model_vs_flat.rpt": edit("iseran_fec_model_vs_flat.rpt", [
    (r"^(ss\s+tx_in\s+setup(\s+-?[\d.]+){4})\s+[\d.]+\s+\S+", r"\g<1>  2.5  tx_in_tdata[0]"),
    (r"^(iseran_fec_ss\.lib\s+)[\d.]+\s+\S+\s+(setup|hold|clock to out max|clock to out min)(?=\s)",
     r"\g<1>2.5  tx_in_tdata[0]  setup"),
])}

# The summary of the SS shift view no longer repeats its port rows.
digests["iseran_fec_shift_model_vs_flat.rpt"] = edit("iseran_fec_shift_model_vs_flat.rpt", [
    (r"^(iseran_fec_shift_ss\.lib\s+)([\d.]+)", lambda match: f"{match[1]}{float(match[2]) + 0.2:.1f}"),
])

with open(os.path.join(handoff, "MANIFEST.txt")) as source, open(os.path.join(bad, "MANIFEST.txt"), "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0] in digests:
            line = line.replace(fields[2], digests[fields[0]])
        elif fields and os.path.isfile(os.path.join(handoff, fields[0])):
            os.symlink(os.path.abspath(os.path.join(handoff, fields[0])), os.path.join(bad, fields[0]))
        target.write(line)
