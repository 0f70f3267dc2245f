#!/usr/bin/env python3
# ==============================================================================
# eco_registers.py  Registers of a changed netlist against the released one
# ==============================================================================

"""A metal-only change keeps every register of the released layout: the
changed netlist must hold exactly the released register instances, by name
and kind. Drive strengths may differ, because synthesis sizes them afresh."""

import argparse
import re
import sys

# Flip-flops, latches and clock gates of the kit
REGISTER = re.compile(r"^\s*(sg13g2_(?:s?df\w*|dl\w*|\w*lgcp)_\d+)\s+(\\\S+|\S+)\s*\(", re.M)


def registers(path):
    with open(path) as file:
        text = file.read()
    found = {}
    for match in REGISTER.finditer(text):
        kind = re.sub(r"_\d+$", "", match.group(1))
        found[match.group(2).lstrip("\\")] = kind
    if not found:
        sys.exit(f"eco-registers: no register found in {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--changed", required=True)
arguments = parser.parse_args()

released = registers(arguments.released)
changed = registers(arguments.changed)

faults = []
for name in sorted(set(released) - set(changed)):
    faults.append(f"{name} ({released[name]}) is missing from the changed netlist")
for name in sorted(set(changed) - set(released)):
    faults.append(f"{name} ({changed[name]}) is new in the changed netlist")
for name in sorted(set(released) & set(changed)):
    if released[name] != changed[name]:
        faults.append(f"{name} is {released[name]} in the released and {changed[name]} in the changed netlist")

for fault in faults[:20]:
    print(f"eco-registers: {fault}")
if faults:
    print(f"eco-registers: FAIL, {len(faults)} differences in {len(released)} released registers")
    sys.exit(1)
print(f"eco-registers: pass, the changed netlist holds the {len(released)} released registers and no other")
