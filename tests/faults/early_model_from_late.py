"""Deliberate test bug: the fast early model carries the late clock-to-output tables, as release 1.0's model did.

Run with python3 from the project's root, after make views.
"""

import os
import re
import sys

VIEWS = os.environ.get("FAULT_PATH", "build/flow/views")
LATE = os.path.join(VIEWS, "lodgepole_fast_max.lib")
EARLY = os.path.join(VIEWS, "lodgepole_fast_min.lib")

with open(LATE) as lib:
    late = lib.read()
with open(EARLY) as lib:
    early = lib.read()

# Each output pin's timing group, taken whole from the late model
pattern = re.compile(r'(?m)^(( *)pin \("([^"]+)"\) \{\n\2  direction : output;.*?\n\2\}\n)', re.S)
late_pins = {name: pin for pin, _, name in pattern.findall(late)}
count = 0


def swapped(match):
    global count
    name = match.group(3)
    if name.startswith(("scan_out", "lodgepole")) or name not in late_pins:
        return match.group(1)
    count += 1
    return late_pins[name]


early = pattern.sub(swapped, early)
if count != 141:
    sys.exit(f"{EARLY}: {count} output pins replaced, expected the 141 functional outputs")
# A new file renamed over the old one, so that a linked copy is never written through
with open(EARLY + ".damaged", "w") as damaged:
    damaged.write(early)
os.replace(EARLY + ".damaged", EARLY)
print(f"fast early model: {count} outputs with late tables")
