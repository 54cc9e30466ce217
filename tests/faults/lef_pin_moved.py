"""Deliberate test bug: the abstract's drain_valid pin moved 0.384 um along the north edge.

Run with python3 from the project's root, after make views.
"""

import os
import re
import sys

ABSTRACT = os.path.join(os.environ.get("FAULT_PATH", "build/flow/views"), "lodgepole.lef")

with open(ABSTRACT) as lef:
    text = lef.read()
pin = re.search(r"\n  PIN drain_valid\n.*?\n  END drain_valid\n", text, re.S)
if pin is None:
    sys.exit(f"{ABSTRACT}: no pin drain_valid")
rects = re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", pin.group(0))
if len(rects) != 1:
    sys.exit(f"{ABSTRACT}: drain_valid has {len(rects)} rectangles, expected one")


def moved(match):
    x_low, y_low, x_high, y_high = (float(value) for value in match.groups())
    return f"RECT {x_low + 0.384:.3f} {y_low:.3f} {x_high + 0.384:.3f} {y_high:.3f} ;"


damaged = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", moved, pin.group(0))
text = text.replace(pin.group(0), damaged)
# A new file renamed over the old one, so that a linked copy is never written through
with open(ABSTRACT + ".damaged", "w") as damaged:
    damaged.write(text)
os.replace(ABSTRACT + ".damaged", ABSTRACT)
print("abstract: drain_valid moved by 0.384 um")
