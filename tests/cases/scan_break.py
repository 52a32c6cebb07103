#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_break.py  Cut scan chain 2 of an fcu_port netlist
# ----------------------------------------------------------------------------
"""Tie the scan input of the first register of chain 2 low, so that the
chain no longer passes its pattern on. scripts/scan_shift.sh must fail on the
result with "chain 2 broken"."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
statements = text.split(";")


def pins(statement):
    return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement))


# The input buffer of scan_in[2] and the net that it drives
buffered = None
for statement in statements:
    connections = pins(statement)
    if connections.get("A") == "scan_in[2]" and "Y" in connections:
        buffered = connections["Y"]
        break
if buffered is None:
    sys.exit("scan_break: no input buffer on scan_in[2]")

for index, statement in enumerate(statements):
    if re.search(r"^\s*SDFH", statement, re.M) and pins(statement).get("SI") == buffered:
        statements[index] = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", statement)
        break
else:
    sys.exit(f"scan_break: no scan register reads {buffered}")

open(target, "w").write(";".join(statements))
print(f"scan_break: scan input of chain 2 tied low after {buffered}")
