#!/usr/bin/env python3
# ============================================================================
# supply_pins_bad_lef.py : abstract whose VSS pin lost one M9 shape
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"^  PIN VSS\n.*?^  END VSS\n", text, re.S | re.M)
if not pin:
    sys.exit(f"{source}: no pin VSS")
body = pin.group(0)
rectangle = re.search(r"^\s*RECT [^;]*;\n", body[body.index("LAYER M9"):], re.M)
if not rectangle:
    sys.exit(f"{source}: pin VSS has no M9 rectangle")
start = body.index("LAYER M9") + rectangle.start()
edited = body[:start] + body[start + len(rectangle.group(0)):]
open(target, "w").write(text[:pin.start()] + edited + text[pin.end():])
