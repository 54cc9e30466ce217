#!/usr/bin/env python3
"""Port timing of the block's Liberty model against flat timing of the routed block."""

import argparse
import math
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
# The input checks are scalars taken with the same instant input edge, so
# the two sides agree to the rounding. A clock-to-output table holds the
# arrival at the pin with no external load, plus the driver's extra delay
# for the load, so it is exact without a load and leaves out the delay that
# the port wire's resistance adds against one. With the load, a late figure
# may therefore also differ by that added wire delay, as the flat runs
# measure it. The model has one arc an edge, taken from late arrivals, so
# its early figure is its late one: the gap to the flat early figure is
# reported for the NPU's hold checks, not judged.
TOLERANCE = 2.0
REASON = "interpolation of the load tables"


def bits(ports):
    names = []
    for name, width in ports.items():
        if width == 1:
            names.append(name)
        else:
            names.extend(f"{name}[{bit}]" for bit in range(width))
    return names


def timed(ports, figures):
    return [(name, figure) for name in bits(ports) for figure in figures]


def read_figures(path, extra=()):
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("setup", "hold", "late", "early") + tuple(extra):
                raise ValueError(f"{path}:{number}: can't parse '{line.rstrip()}'")
            port, figure, value = fields
            if value == "missing":
                figures[port, figure] = None
                continue
            try:
                value = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: can't parse '{line.rstrip()}'") from None
            # OpenSTA reports an unconstrained pin with a slack of about 1e30
            figures[port, figure] = value if math.isfinite(value) and abs(value) < 1e6 else None
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner")
    parser.add_argument("model_unloaded", help="figures of the wrapped model, outputs without load (tsv)")
    parser.add_argument("flat_unloaded", help="figures of the flat netlist, outputs without load (tsv)")
    parser.add_argument("model", help="figures of the wrapped model, outputs loaded (tsv)")
    parser.add_argument("flat", help="figures of the flat netlist, outputs loaded (tsv)")
    parser.add_argument("--load", type=float, required=True, help="output load of the loaded runs, fF")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    try:
        model_unloaded = read_figures(args.model_unloaded)
        flat_unloaded = read_figures(args.flat_unloaded, extra=("wire",))
        model = read_figures(args.model)
        flat = read_figures(args.flat, extra=("wire",))
    except (OSError, ValueError) as error:
        print(f"View check {args.corner}: FAIL, {error}")
        return 1

    # (port, figure, label, model, flat, allowed or None when not judged)
    checks = []
    problems = []
    for port, figure in timed(INPUTS, ("setup", "hold")):
        checks.append((port, figure, figure, model.get((port, figure)), flat.get((port, figure)), TOLERANCE))
    unloaded = "late 0 fF"
    loaded = f"late {args.load:g} fF"
    early = f"early {args.load:g} fF"
    for port in bits(OUTPUTS):
        checks.append((port, "late", unloaded, model_unloaded.get((port, "late")),
                       flat_unloaded.get((port, "late")), TOLERANCE))
        wire = flat.get((port, "wire"))
        wire_unloaded = flat_unloaded.get((port, "wire"))
        if wire is None or wire_unloaded is None:
            problems.append(f"{port} wire delay missing in the flat timing")
            allowed = TOLERANCE
        else:
            allowed = TOLERANCE + max(wire - wire_unloaded, 0.0)
        checks.append((port, "late", loaded, model.get((port, "late")), flat.get((port, "late")), allowed))
        checks.append((port, "early", early, model.get((port, "early")), flat.get((port, "early")), None))

    rows = []
    worst = {}
    for port, figure, label, ours, theirs, allowed in checks:
        if ours is None or theirs is None:
            side = " and ".join(s for s, v in (("model", ours), ("flat", theirs)) if v is None)
            problems.append(f"{port} {label} missing in the {side} timing")
            rows.append((port, label, ours, theirs, None, allowed))
            continue
        difference = ours - theirs
        rows.append((port, label, ours, theirs, difference, allowed))
        if allowed is not None and abs(difference) > allowed:
            problems.append(f"{port} {label} differs by {difference:+.2f} ps, {allowed:.2f} allowed")
        if label not in worst or abs(difference) > abs(worst[label][1]):
            worst[label] = (port, difference)

    known = set(timed(INPUTS, ("setup", "hold")) + timed(OUTPUTS, ("late", "early")))
    for name, figures in (("model", model), ("model", model_unloaded), ("flat", flat), ("flat", flat_unloaded)):
        wires = set(timed(OUTPUTS, ("wire",))) if name == "flat" else set()
        for key in sorted(set(figures) - known - wires):
            problems.append(f"{key[0]} {key[1]} in the {name} timing is not a figure of the functional mode's ports")

    def cell(value):
        return "missing" if value is None else f"{value:.2f}"

    with open(args.out, "w") as table:
        table.write(f"Port timing at {args.corner}, Liberty model against flat netlist (ps)\n")
        table.write(f"Tolerance {TOLERANCE:.2f} ps ({REASON}); late figures at {args.load:g} fF may also differ "
                    f"by the delay that the load adds to the port wire; early figures are not judged\n\n")
        table.write(f"{'port':<18} {'figure':<12} {'model':>9} {'flat':>9} {'difference':>10} {'allowed':>9}\n")
        for port, label, ours, theirs, difference, allowed in rows:
            limit = "-" if allowed is None else f"{allowed:.2f}"
            table.write(f"{port:<18} {label:<12} {cell(ours):>9} {cell(theirs):>9} {cell(difference):>10} {limit:>9}\n")
        if problems:
            table.write("\n")
            for problem in problems:
                table.write(problem + "\n")

    figures = ", ".join(f"{label} {difference:+.2f} ({port})" for label, (port, difference) in worst.items())
    verdict = "FAIL" if problems else "PASS"
    print(
        f"View check {args.corner}: {len(rows)} figures on {len(bits(INPUTS)) + len(bits(OUTPUTS))} ports, "
        f"worst model - flat in ps: {figures} (early not judged), {len(problems)} problems: {verdict}"
    )
    for problem in problems[:20]:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
