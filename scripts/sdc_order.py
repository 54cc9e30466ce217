#!/usr/bin/env python3
"""Fix the order of the per-library-cell derates in an SDC written by write_sdc.

write_sdc writes each set_timing_derate on a library cell once for every
corner whose libraries hold it. The SRAMs' one Liberty file serves both
corners, so their derates come twice, and the second copy's order varies
from run to run. A run of such lines that holds each line the same number
of times is written as that many copies of its lines in the order they
first appear; every other line is copied as it is.

Usage: sdc_order.py IN OUT
"""

import re
import sys

DERATE = re.compile(r"^set_timing_derate -cell_delay .*\[get_lib_cells ")


def order(lines):
    out = []
    i = 0
    while i < len(lines):
        if not DERATE.match(lines[i]):
            out.append(lines[i])
            i += 1
            continue
        j = i
        while j < len(lines) and DERATE.match(lines[j]):
            j += 1
        run = lines[i:j]
        first = list(dict.fromkeys(run))
        copies = len(run) // len(first)
        if len(run) % len(first) == 0 and all(run.count(line) == copies for line in first):
            out.extend(first * copies)
        else:
            out.extend(run)
        i = j
    return out


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as stream:
        lines = stream.readlines()
    with open(sys.argv[2], "w") as stream:
        stream.writelines(order(lines))


if __name__ == "__main__":
    main()
