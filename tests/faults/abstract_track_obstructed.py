"""Deliberate test bug: the abstract obstructs M7 over one reserved track, at full height.

Run with python3 from the project's root, after make views.
"""

import os
import re
import sys

ABSTRACT = os.path.join(os.environ.get("FAULT_PATH", "build/flow/views"), "lodgepole.lef")

with open(ABSTRACT) as lef:
    text = lef.read()
size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
obstruction = re.search(r"\n(\s*)LAYER M7 ;\n", text[text.find("\n  OBS"):])
if size is None or obstruction is None:
    sys.exit(f"{ABSTRACT}: no SIZE or no M7 obstruction to damage")

# Reserved tracks lie at x = 0.016 + 0.192k um, wires are 0.024 um wide
x = 0.016 + 0.192 * 400
rect = f"     RECT  {x - 0.012:.3f} 0.000 {x + 0.012:.3f} {float(size.group(2)):.3f} ;\n"
start = text.find("\n  OBS") + obstruction.end()
text = text[:start] + rect + text[start:]
# A new file renamed over the old one, so that a linked copy is never written through
with open(ABSTRACT + ".damaged", "w") as damaged:
    damaged.write(text)
os.replace(ABSTRACT + ".damaged", ABSTRACT)
print(f"abstract: M7 obstructed over the reserved track at x = {x:.3f} um")
