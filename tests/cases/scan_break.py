#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_break.py  Cut one scan chain of an fcu_port or fcu_top netlist
# ----------------------------------------------------------------------------
"""Tie the scan input of one scan register low, so that its chain no longer
passes its pattern on. Without --top the register is the first of chain 2 of a
partition, with it the first register in the top of the given top chain.
scripts/scan_shift.sh must fail on the result with "chain N broken"."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Cut one scan chain of a netlist")
parser.add_argument("--top", type=int, metavar="CHAIN", help="cut this chain of fcu_top inside the top")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

text = open(arguments.source).read()
statements = text.split(";")


def pins(statement):
    return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement))


def is_register(statement):
    return re.search(r"^\s*SDFH", statement, re.M) is not None


# Start of the cut: the net that feeds the chain's first register
if arguments.top is None:
    chain = 2
    start = None
    for statement in statements:
        ports = pins(statement)
        if ports.get("A") == "scan_in[2]" and "Y" in ports:
            start = ports["Y"]
            break
    if start is None:
        sys.exit("scan_break: no input buffer on scan_in[2]")
else:
    # The partition's last chain, scan_out[3], leads into the top's share.
    chain = arguments.top
    start = None
    for statement in statements:
        if re.search(rf"^\s*fcu_port\s+u_port_{chain}\s*\(", statement, re.M):
            bits = [bit.strip() for bit in pins(statement).get("scan_out", "").strip("{} ").split(",")]
            start = bits[0] if len(bits) == 4 else None
            break
    if not start:
        sys.exit(f"scan_break: no scan_out[3] on u_port_{chain}")

# Repair may have put buffers or inverters between the two, so single-input
# cells are followed until a scan register reads the net.
connections = [pins(statement) for statement in statements]
followed = [start]
index = None
for net in followed:
    for position, statement in enumerate(statements):
        if is_register(statement) and connections[position].get("SI") == net:
            index = position
            break
        if re.search(r"^\s*(BUF|INV|HB)\w*_ASAP7", statement, re.M) and connections[position].get("A") == net:
            output = connections[position].get("Y")
            if output and output not in followed:
                followed.append(output)
    if index is not None:
        break
if index is None:
    sys.exit(f"scan_break: no scan register reads {start}")

statements[index] = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", statements[index])
open(arguments.target, "w").write(";".join(statements))
print(f"scan_break: scan input of chain {chain} tied low after {net}")
