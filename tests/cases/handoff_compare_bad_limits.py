#!/usr/bin/env python3
# ============================================================================
# handoff_compare_bad_limits.py : SS views past both comparison limits
# ============================================================================
# mode: func
# corner: ss
# expect: ^FAIL compare: ss east_out clock to out max, the model is 3\.[0-9] ps optimistic at tx_out_tvalid$
# expect: ^FAIL compare: ss host_in setup, the model is 1[12]\.[0-9] ps pessimistic at host_in_data\[0\]$

import os
import re
import shutil
import sys


# Every values line of one kind of table in the timing groups of one pin
def move_tables(text, pin, tables, shift):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    pattern = re.compile(r"((?:" + "|".join(tables) + r")\([^)]*\)\s*\{[^}]*?values\(\")([^\"]*)(\"\))")
    body, count = pattern.subn(
        lambda match: match[1] + ",".join(f"{float(value) + shift:.5f}" for value in match[2].split(",")) + match[3], body)
    if count == 0:
        sys.exit(f"pin {pin} has no {' or '.join(tables)} table")
    return text[:start] + body + text[end:]


good, bad = sys.argv[1:3]
with open(os.path.join(good, "iseran_fec_ss.lib")) as handle:
    text = handle.read()

# An output 3.5 ps early in the late view, an input's setup 12 ps larger
text = move_tables(text, "tx_out_tvalid", ("cell_rise", "cell_fall"), -3.5)
start = text.find('pin("host_in_data[0]")')
end = text.find("\n    pin(", start + 1)
setup = text.find("timing_type : setup_rising;", start)
if start < 0 or not start < setup < end:
    sys.exit("host_in_data[0] has no setup arc")
stop = text.find("timing()", setup)
stop = end if stop < 0 or stop > end else stop
body = re.sub(r'((?:rise|fall)_constraint\(scalar\)\s*\{\s*values\(")([^"]*)("\))',
              lambda match: f"{match[1]}{float(match[2]) + 12.0:.5f}{match[3]}", text[setup:stop])
text = text[:setup] + body + text[stop:]

with open(os.path.join(bad, "iseran_fec_ss.lib"), "w") as handle:
    handle.write(text)
shutil.copy(os.path.join(good, "iseran_fec_ss_early.lib"), os.path.join(bad, "iseran_fec_ss_early.lib"))
