"""Deliberate test bug: the abstract leaves M7 unobstructed, own tracks included.

Run with python3 from the project's root, after make views.
"""

import os
import re
import sys

ABSTRACT = os.path.join(os.environ.get("FAULT_PATH", "build/flow/views"), "lodgepole.lef")

with open(ABSTRACT) as lef:
    text = lef.read()
text, count = re.subn(r"\n    LAYER M7 ;\n(?:     RECT [^\n]*;\n)+", "\n", text)
if count != 1:
    sys.exit(f"{ABSTRACT}: {count} M7 obstructions, expected one")
# A new file renamed over the old one, so that a linked copy is never written through
with open(ABSTRACT + ".damaged", "w") as damaged:
    damaged.write(text)
os.replace(ABSTRACT + ".damaged", ABSTRACT)
print("abstract: M7 obstruction removed")
