#!/usr/bin/env python3
"""Late and early timing models of the block for one corner.

write_timing_model gives the library, the pins and their capacitances, but
one clock-to-output arc an edge, from late arrivals, whose load tables are
the driver's own. We keep its library and pins and replace the tables of the
functional ports by flat timing of the routed block (port_timing.tcl):
setup and hold by clock and data transition, clock to output by clock
transition and load, and the clock tree's edges by clock transition. The
late model takes the latest arrivals and is read with read_liberty -max,
the early model the earliest, read with -min. OpenSTA takes only the first
of two arcs between the same pins, so one file cannot carry both.
"""

import argparse
import re
import sys
from collections import defaultdict

CHECK_TEMPLATE = "lodgepole_check"
DELAY_TEMPLATE = "lodgepole_delay"
TREE_TEMPLATE = "lodgepole_tree"


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind == kind)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value
        return None


class Attribute:
    def __init__(self, name, value):
        self.name = name
        self.value = value


class Complex:
    def __init__(self, name, args):
        self.name = name
        self.args = args


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"can't read Liberty at character {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*"):
            continue
        yield token
    if position != len(text):
        raise ValueError(f"can't read Liberty at character {position}")


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError("Liberty ends inside a group")
        token = stream[index]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' (token {index})")
        index += 1
        return token

    def statements(group):
        while stream[index] != "}":
            name = take()
            if stream[index] == ":":
                take(":")
                # write_timing_model leaves the semicolon out after the area
                value = take()
                if stream[index] == ";":
                    take(";")
                group.items.append(Attribute(name, value))
            elif stream[index] == "(":
                take("(")
                args = []
                while stream[index] != ")":
                    token = take()
                    if token != ",":
                        args.append(token)
                take(")")
                if stream[index] == "{":
                    take("{")
                    child = Group(name, args)
                    statements(child)
                    take("}")
                    group.items.append(child)
                else:
                    if stream[index] == ";":
                        take(";")
                    group.items.append(Complex(name, args))
            else:
                raise ValueError(f"unexpected '{stream[index]}' after '{name}' (token {index})")

    root = Group("root", [])
    name = take()
    take("(")
    args = [take()]
    take(")")
    take("{")
    library = Group(name, args)
    statements(library)
    take("}")
    root.items.append(library)
    return library


def write(group, out, depth=0):
    pad = "  " * depth
    out.write(f"{pad}{group.kind} ({', '.join(group.args)}) {{\n")
    for item in group.items:
        if isinstance(item, Group):
            write(item, out, depth + 1)
        elif isinstance(item, Attribute):
            out.write(f"{pad}  {item.name} : {item.value};\n")
        elif item.name == "values" and len(item.args) > 1:
            rows = f", \\\n{pad}    ".join(item.args)
            out.write(f"{pad}  values ( \\\n{pad}    {rows});\n")
        else:
            out.write(f"{pad}  {item.name} ({', '.join(item.args)});\n")
    out.write(f"{pad}}}\n")


def unquote(value):
    return value[1:-1] if value and value.startswith('"') else value


def quoted(numbers):
    return '"' + ", ".join(f"{number:g}" for number in numbers) + '"'


def read_figures(path):
    """{(port, figure, transition, clock slew, data slew): ps}"""
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: can't parse '{line.rstrip()}'")
            port, figure, transition, clock_slew, data_slew, value = fields
            if value == "missing":
                raise ValueError(f"{path}:{number}: {port} {figure} {transition} has no path")
            try:
                key = (port, figure, transition, float(clock_slew), None if data_slew == "-" else float(data_slew))
                figures[key] = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: can't parse '{line.rstrip()}'") from None
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def table(kind, template, values):
    group = Group(kind, [template])
    group.items.append(Complex("values", [quoted(row) for row in values]))
    return group


def model(library, side, by_load, loads, clock_slews, data_slews, max_slew, problems):
    """The library with its tables replaced, for late or early arrivals"""
    first = by_load[loads[0]]

    def value(figures, key):
        if key not in figures:
            problems.append("no figure for " + " ".join(str(part) for part in key if part is not None))
            return 0.0
        return figures[key]

    # Templates ahead of the first cell
    check = Group("lu_table_template", [CHECK_TEMPLATE])
    check.items += [Attribute("variable_1", "related_pin_transition"),
                    Attribute("variable_2", "constrained_pin_transition"),
                    Complex("index_1", [quoted(clock_slews)]), Complex("index_2", [quoted(data_slews)])]
    delay = Group("lu_table_template", [DELAY_TEMPLATE])
    delay.items += [Attribute("variable_1", "input_net_transition"),
                    Attribute("variable_2", "total_output_net_capacitance"),
                    Complex("index_1", [quoted(clock_slews)]), Complex("index_2", [quoted(loads)])]
    tree = Group("lu_table_template", [TREE_TEMPLATE])
    tree.items += [Attribute("variable_1", "input_net_transition"), Complex("index_1", [quoted(clock_slews)])]
    cells = library.groups("cell")
    if len(cells) != 1:
        problems.append(f"{len(cells)} cells in the base model")
        return library, {}, []
    library.items.insert(library.items.index(cells[0]), check)
    library.items.insert(library.items.index(check) + 1, delay)
    library.items.insert(library.items.index(delay) + 1, tree)
    library.items = [item for item in library.items if not (isinstance(item, Attribute) and item.name in ("date", "revision"))]

    pins = []
    for item in cells[0].groups():
        if item.kind == "pin":
            pins.append(item)
        elif item.kind == "bus":
            pins += item.groups("pin")

    replaced = defaultdict(int)
    kept = []
    for pin in pins:
        name = unquote(pin.args[0])

        # The port wire's capacitance is inside the flat figures already, and
        # OpenSTA would add an output pin's own capacitance to the load
        if pin.attribute("direction") == "output" and (name, "late", "rise", clock_slews[0], None) in first:
            for item in pin.items:
                if isinstance(item, Attribute) and item.name == "capacitance":
                    item.value = "0"

            # The largest load within the table whose slew stays in the kit's limit
            slews = [max(value(by_load[load], (name, "late_slew", transition, clock_slews[-1], None))
                         for transition in ("rise", "fall")) for load in loads]
            limit = loads[-1]
            for index in range(1, len(loads)):
                if slews[index] > max_slew:
                    low, high = slews[index - 1], slews[index]
                    limit = loads[index - 1] + (loads[index] - loads[index - 1]) * max(max_slew - low, 0) / (high - low)
                    break
            position = pin.items.index(next(item for item in pin.items if isinstance(item, Attribute) and item.name == "capacitance"))
            pin.items.insert(position + 1, Attribute("max_capacitance", f"{limit:.3f}"))

        new_items = []
        for item in pin.items:
            if not (isinstance(item, Group) and item.kind == "timing"):
                new_items.append(item)
                continue
            kind = item.attribute("timing_type")
            related = unquote(item.attribute("related_pin"))
            if kind in ("setup_rising", "hold_rising") and (name, "setup", "rise", clock_slews[0], data_slews[0]) in first:
                figure = kind.split("_")[0]
                timing = Group("timing", [])
                timing.items += [Attribute("related_pin", f'"{related}"'), Attribute("timing_type", kind)]
                for transition in ("rise", "fall"):
                    rows = [[value(first, (name, figure, transition, clock, data)) for data in data_slews]
                            for clock in clock_slews]
                    timing.items.append(table(f"{transition}_constraint", CHECK_TEMPLATE, rows))
                new_items.append(timing)
                replaced[figure] += 1
            elif kind == "rising_edge" and (name, "late", "rise", clock_slews[0], None) in first:
                timing = Group("timing", [])
                timing.items += [Attribute("related_pin", f'"{related}"'), Attribute("timing_type", kind)]
                for table_kind, figure, transition in (
                    ("cell_rise", side, "rise"), ("rise_transition", f"{side}_slew", "rise"),
                    ("cell_fall", side, "fall"), ("fall_transition", f"{side}_slew", "fall"),
                ):
                    rows = [[value(by_load[load], (name, figure, transition, clock, None)) for load in loads]
                            for clock in clock_slews]
                    timing.items.append(table(table_kind, DELAY_TEMPLATE, rows))
                new_items.append(timing)
                replaced["output"] += 1
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and (name, "tree_late", "rise", clock_slews[0], None) in first:
                figure = "tree_early" if kind.startswith("min") else "tree_late"
                timing = Group("timing", [])
                timing.items += [Attribute("timing_sense", "positive_unate"), Attribute("timing_type", kind)]
                for transition in ("rise", "fall"):
                    values = [value(first, (name, figure, transition, clock, None)) for clock in clock_slews]
                    timing.items.append(table(f"cell_{transition}", TREE_TEMPLATE, [values]))
                new_items.append(timing)
                replaced["tree"] += 1
            else:
                kept.append(f"{name} {kind}")
                new_items.append(item)
        pin.items = new_items

    # Every timed port of the flat figures must have found its arc
    timed = {(key[0], key[1]) for key in first if key[1] in ("setup", "hold", "late", "tree_early", "tree_late")}
    arcs = replaced["setup"] + replaced["hold"] + replaced["output"] + replaced["tree"]
    if len(timed) != arcs:
        problems.append(f"{len(timed)} port figures in the flat timing, {arcs} arcs in the model")
    kept_ports = sorted({re.sub(r"\[\d+\]", "[*]", entry.split()[0]) for entry in kept})

    return library, replaced, kept_ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="write_timing_model's library for the corner")
    parser.add_argument("figures", nargs="+", metavar="LOAD=FILE",
                        help="flat port timing with every output at LOAD fF (port_timing.tcl)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--max-slew", type=float, required=True, help="the kit's slew limit, ps")
    parser.add_argument("--out-max", required=True, help="late model")
    parser.add_argument("--out-min", required=True, help="early model")
    args = parser.parse_args()

    try:
        with open(args.base) as text:
            base_text = text.read()
        parse(base_text)
        by_load = {}
        for entry in args.figures:
            load, _, path = entry.partition("=")
            by_load[float(load)] = read_figures(path)
    except (OSError, ValueError) as error:
        print(f"Timing model {args.corner}: FAIL, {error}")
        return 1

    loads = sorted(by_load)
    first = by_load[loads[0]]
    clock_slews = sorted({key[3] for key in first})
    data_slews = sorted({key[4] for key in first if key[4] is not None})
    problems = []
    results = {}
    for side, analysis, path in (("late", "max", args.out_max), ("early", "min", args.out_min)):
        library = parse(base_text)
        library.args = [f"lodgepole_{args.corner}_{analysis}"]
        results[side] = model(library, side, by_load, loads, clock_slews, data_slews, args.max_slew, problems)

    if problems:
        print(f"Timing model {args.corner}: FAIL")
        for problem in problems[:20]:
            print(f"  {problem}")
        return 1

    for side, analysis, path, other in (("late", "max", args.out_max, "min"), ("early", "min", args.out_min, "max")):
        library, replaced, kept_ports = results[side]
        use = "setup" if analysis == "max" else "hold"
        with open(path, "w") as out:
            out.write(f"/* Generated by make views (scripts/timing_model.py) from write_timing_model and flat\n"
                      f"   timing of the routed block at the {args.corner} corner. This is the {side} model, for\n"
                      f"   read_liberty -{analysis} ({use}); its clock-to-output arcs are the {side}st arrivals, and\n"
                      f"   it goes with the -{other} model of the same corner. The tables hold for clock and data\n"
                      f"   transitions of {clock_slews[0]:g} to {clock_slews[-1]:g} ps and output loads of {loads[0]:g} to {loads[-1]:g} fF,\n"
                      f"   the load outside the block, so the outputs have no capacitance of their own. An\n"
                      f"   output's max_capacitance is the top load, or the load at which its slew reaches\n"
                      f"   {args.max_slew:g} ps if that is less.\n"
                      f"   The arcs of {', '.join(kept_ports) or 'no port'} are write_timing_model's own. */\n")
            write(library, out)
        print(f"Timing model {args.corner} {analysis}: {replaced['setup']} setup and {replaced['hold']} hold arcs, "
              f"{replaced['output']} clock-to-output arcs, {replaced['tree']} clock tree arcs, "
              f"kept {', '.join(kept_ports)}, {len(clock_slews)} x {len(data_slews)} checks, "
              f"{len(clock_slews)} x {len(loads)} delays: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
