#!/usr/bin/env python3
"""Port timing of the block's Liberty model against flat timing of the routed block."""

import argparse
import sys

# Timed ports of the functional mode and their widths
INPUTS = {
    "fill_valid": 1,
    "fill_pair": 2,
    "fill_half": 2,
    "fill_addr": 8,
    "fill_data": 128,
    "drain_ready": 1,
    "start": 1,
    "ring_in_data": 8,
    "ring_in_frame": 1,
}
OUTPUTS = {
    "fill_ready": 1,
    "drain_valid": 1,
    "drain_last": 1,
    "drain_data": 128,
    "done": 1,
    "ring_out_data": 8,
    "ring_out_frame": 1,
}
INPUT_FIGURES = ("setup", "hold")
OUTPUT_FIGURES = ("late", "early", "late_slew", "early_slew")
# The clock tree's edges at the registers, which the model carries only for
# the NPU's tree builder
TREE_FIGURES = ("tree_early", "tree_late")

# The model's tables are flat timing at their own grid points, so between
# them only the table interpolation differs. 2 ps is about a tenth of a
# buffer's delay in this kit and ten times the worst interpolation error
# that the check has met.
TOLERANCE = 2.0


def bits(ports):
    names = []
    for name, width in ports.items():
        if width == 1:
            names.append(name)
        else:
            names.extend(f"{name}[{bit}]" for bit in range(width))
    return names


def read_figures(path):
    """{(port, figure, transition, clock slew, data slew or None): ps or None}"""
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in INPUT_FIGURES + OUTPUT_FIGURES + TREE_FIGURES or fields[2] not in ("rise", "fall"):
                raise ValueError(f"{path}:{number}: can't parse '{line.rstrip()}'")
            port, figure, transition, clock_slew, data_slew, value = fields
            if figure in TREE_FIGURES:
                continue
            try:
                key = (port, figure, transition, float(clock_slew), None if data_slew == "-" else float(data_slew))
                figures[key] = None if value == "missing" else float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: can't parse '{line.rstrip()}'") from None
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def pairs(entries):
    result = {}
    for entry in entries:
        load, separator, path = entry.partition("=")
        if not separator:
            raise ValueError(f"'{entry}' is not LOAD=FILE")
        result[float(load)] = read_figures(path)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner")
    parser.add_argument("--model", nargs="+", required=True, metavar="LOAD=FILE",
                        help="port timing of the wrapped model with the outputs at LOAD fF")
    parser.add_argument("--flat", nargs="+", required=True, metavar="LOAD=FILE",
                        help="port timing of the flat netlist with the outputs at LOAD fF")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    try:
        model = pairs(args.model)
        flat = pairs(args.flat)
    except (OSError, ValueError) as error:
        print(f"View check {args.corner}: FAIL, {error}")
        return 1

    problems = []
    if sorted(model) != sorted(flat):
        problems.append(f"loads {sorted(model)} in the model timing, {sorted(flat)} in the flat timing")
    loads = sorted(set(model) & set(flat))

    # Inputs from the first load, outputs at every load
    expected = set()
    for load in loads:
        keys = set(flat[load])
        clock_slews = sorted({key[3] for key in keys})
        data_slews = sorted({key[4] for key in keys if key[4] is not None})
        if load == loads[0]:
            expected |= {(load, port, figure, transition, clock, data)
                         for port in bits(INPUTS) for figure in INPUT_FIGURES for transition in ("rise", "fall")
                         for clock in clock_slews for data in data_slews}
        expected |= {(load, port, figure, transition, clock, None)
                     for port in bits(OUTPUTS) for figure in OUTPUT_FIGURES for transition in ("rise", "fall")
                     for clock in clock_slews}
    if not expected:
        problems.append("no figures to compare")

    rows = []
    worst = {}
    for load, port, figure, transition, clock, data in sorted(expected, key=lambda k: (k[1], k[2], k[3], k[0], k[4], k[5] or 0)):
        key = (port, figure, transition, clock, data)
        ours = model[load].get(key)
        theirs = flat[load].get(key)
        label = f"{figure} {transition}"
        where = f"{load:g} fF, clock {clock:g} ps" + ("" if data is None else f", data {data:g} ps")
        if ours is None or theirs is None:
            side = " and ".join(s for s, v in (("model", ours), ("flat", theirs)) if v is None)
            problems.append(f"{port} {label} at {where} missing in the {side} timing")
            rows.append((port, label, where, ours, theirs, None))
            continue
        difference = ours - theirs
        rows.append((port, label, where, ours, theirs, difference))
        if abs(difference) > TOLERANCE:
            problems.append(f"{port} {label} at {where} differs by {difference:+.2f} ps")
        if figure not in worst or abs(difference) > abs(worst[figure][2]):
            worst[figure] = (port, f"{transition}, {where}", difference)

    for load in loads:
        for name, figures in (("model", model[load]), ("flat", flat[load])):
            for key in sorted(set(figures) - {k[1:] for k in expected if k[0] == load}, key=str):
                if key[0] not in bits(INPUTS) + bits(OUTPUTS):
                    problems.append(f"{key[0]} in the {name} timing is not a timed port of the functional mode")

    def cell(value):
        return "missing" if value is None else f"{value:.2f}"

    with open(args.out, "w") as table:
        table.write(f"Port timing at {args.corner}, Liberty model against flat netlist (ps), "
                    f"tolerance {TOLERANCE:.2f} ps\n\n")
        table.write(f"{'port':<18} {'figure':<16} {'at':<32} {'model':>9} {'flat':>9} {'difference':>10}\n")
        for port, label, where, ours, theirs, difference in rows:
            table.write(f"{port:<18} {label:<16} {where:<32} {cell(ours):>9} {cell(theirs):>9} {cell(difference):>10}\n")
        if problems:
            table.write("\n")
            for problem in problems:
                table.write(problem + "\n")

    summary = "; ".join(f"{figure} {difference:+.2f} ({port}, {where})" for figure, (port, where, difference) in worst.items())
    verdict = "FAIL" if problems else "PASS"
    print(f"View check {args.corner}: {len(rows)} figures at loads {', '.join(f'{load:g}' for load in loads)} fF, "
          f"worst model - flat in ps: {summary}; {len(problems)} problems: {verdict}")
    for problem in problems[:20]:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
