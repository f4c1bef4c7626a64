#!/usr/bin/env python3
"""Writes BAD_NETLIST, a copy of SOURCE_NETLIST in which every slice's bc_valid and rst_n
pins take u_slice0's nets, as when synthesis folds the broadcast's per-pair copies into one
register each."""
import os
import re
import sys

source, bad = os.environ["SOURCE_NETLIST"], os.environ["BAD_NETLIST"]
with open(source) as handle:
    netlist = handle.read()


def connection(name, pin):
    block = re.search(r"stereo_slice " + name + r" \((.*?)\n  \);", netlist, re.S)
    if not block:
        sys.exit(f"{name} not found in {source}")
    found = re.search(r"\n    \." + pin + r"\((.*?)\),?\n", block.group(1))
    if not found:
        sys.exit(f"{name}.{pin} not found in {source}")
    return found.group(1)


for pin in ("bc_valid", "rst_n"):
    net = connection("u_slice0", pin)
    for index in range(1, 8):
        name = f"u_slice{index}"
        block = re.search(r"stereo_slice " + name + r" \(.*?\n  \);", netlist, re.S)
        old = block.group(0)
        new = re.sub(r"(\n    \." + pin + r"\()(.*?)(\),?\n)", lambda m: m.group(1) + net + m.group(3), old)
        netlist = netlist.replace(old, new)
os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
with open(bad, "w") as handle:
    handle.write(netlist)
print(f"wrote {bad}")
