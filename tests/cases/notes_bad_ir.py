#!/usr/bin/env python3
# ============================================================================
# notes_bad_ir.py : sign-off report whose drop analysis could not run
# ============================================================================
# expect: FAIL ir: the ir check did not run (status error): run: VSS is not in one piece; see the check grid

import json
import os
import sys

bad = sys.argv[3]
report = {
    "verdict": "FAIL",
    "figures": {"power_mw": 70.0},
    "checks": {"ir": {"status": "error", "items": [
        {"name": "run", "status": "error", "text": "VSS is not in one piece; see the check grid"}],
        "figures": {}, "notes": []}},
    "inputs": {},
}
with open(os.path.join(bad, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)
