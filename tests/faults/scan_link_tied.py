"""Deliberate test bug: one scan flop of the ECO's netlist, fed directly by another, gets its SI tied low."""

import os
import re

NETLIST = os.environ.get("FAULT_PATH", "build/flow/results/asap7/lodgepole/eco/6_final.v")

if not os.path.isfile(NETLIST):
    raise SystemExit(f"no netlist {NETLIST}")
with open(NETLIST) as stream:
    text = stream.read()

# Scan flops, and the nets on their QN and SI pins
flops = list(re.finditer(r"\bSDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
pins = []
for flop in flops:
    connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", flop.group(2)))
    pins.append(connections)
outputs = {connections.get("QN") for connections in pins}

# A link from one flop straight to the next, in the middle of the file
links = [index for index, connections in enumerate(pins) if connections.get("SI") in outputs]
if not links:
    raise SystemExit(f"no flop-to-flop scan link among the {len(flops)} scan flops of {NETLIST}")
index = links[len(links) // 2]
flop = flops[index]
body, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", flop.group(2))
if count != 1:
    raise SystemExit(f"{flop.group(1)} has {count} SI pins")
print(f"SI of {flop.group(1)} tied low, was {pins[index]['SI']}")

# Written beside the netlist and renamed, so that a linked file is replaced rather than written through
with open(NETLIST + ".damaged", "w") as stream:
    stream.write(text[:flop.start(2)] + body + text[flop.end(2):])
os.replace(NETLIST + ".damaged", NETLIST)
