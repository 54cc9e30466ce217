#!/usr/bin/env python3
"""Block shapes on the M7 tracks reserved for the NPU, in a routed database, a GDS or the abstract.

Run it on a database, or on an abstract LEF with the database it was written
from, with 'openroad -python', and on a GDS with a Python that has KLayout's
module ($PYTHON_EXE in the ORFS environment).
"""

import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
LAYER_TECH = PLATFORM / "KLayout" / "asap7.lyt"

# Track i of M7 lies at x = 0.016 + 0.064 i um and is reserved when i mod 3 = 0
FIRST_TRACK_UM = 0.016
PITCH_UM = 0.064


class CheckError(Exception):
    pass


def m7_rules():
    """Direction, pitch and width of M7, and its spacing by width, from the technology LEF."""
    if not TECH_LEF.is_file():
        raise CheckError(f"no technology LEF {TECH_LEF}")
    match = re.search(r"^LAYER M7\s*$(.*?)^END M7", TECH_LEF.read_text(), re.M | re.S)
    if not match:
        raise CheckError(f"no LAYER M7 in {TECH_LEF}")
    rules = {}
    for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
        found = re.search(rf"^\s*{key}\s+(\S+)\s*;", match.group(1), re.M)
        if not found:
            raise CheckError(f"no {key} for M7 in {TECH_LEF}")
        rules[key] = found.group(1)
    if rules["DIRECTION"] != "VERTICAL" or float(rules["PITCH"]) != PITCH_UM:
        raise CheckError(f"M7 is {rules['DIRECTION']} with pitch {rules['PITCH']}, expected VERTICAL and {PITCH_UM}")

    # A wider shape needs more room, so the spacing comes from the table by the shape's width
    spacing = [(0.0, float(rules["SPACING"]))]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", match.group(1))
    if table:
        words = table.group(1).split()
        if words.count("WIDTH") < 1 or words.index("WIDTH") != 1:
            raise CheckError(f"M7's spacing table has more than one run length: {' '.join(words)}")
        rows = " ".join(words[1:]).split("WIDTH")[1:]
        spacing = [tuple(float(value) for value in row.split()) for row in rows]
        if any(len(row) != 2 for row in spacing):
            raise CheckError(f"can't read M7's spacing table: {' '.join(words)}")
    return float(rules["WIDTH"]), spacing


class Tracks:
    """Reserved tracks in database units, and the shapes that meet them."""

    def __init__(self, units_per_um):
        width, spacing = m7_rules()
        self.first = round(FIRST_TRACK_UM * units_per_um)
        self.step = round(3 * PITCH_UM * units_per_um)
        self.half_width = round(width / 2 * units_per_um)
        self.spacing = [(round(above * units_per_um), round(value * units_per_um)) for above, value in spacing]
        self.shapes = 0
        self.on_track = []
        self.too_close = []
        self.blocked = set()

    def spacing_for(self, width):
        """The table's spacing for a shape of this width next to a reserved wire of minimum width."""
        return max(value for above, value in self.spacing if width >= above)

    def check(self, spans, where, width):
        """A shape overlaps a reserved wire, or comes nearer to it than the M7 spacing for its width."""
        self.shapes += 1
        reach = self.half_width + self.spacing_for(width)
        overlap = closest = None
        for x_min, x_max in spans:
            first = math.ceil((x_min - reach - self.first) / self.step)
            last = math.floor((x_max + reach - self.first) / self.step)
            for track in range(max(first, 0), last + 1):
                centre = self.first + track * self.step
                if x_min < centre + self.half_width and x_max > centre - self.half_width:
                    overlap = overlap or f"{where} on track {3 * track}"
                    self.blocked.add(track)
                elif x_min < centre + reach and x_max > centre - reach:
                    closest = closest or f"{where} within spacing of track {3 * track}"
                    self.blocked.add(track)
        if overlap:
            self.on_track.append(overlap)
        elif closest:
            self.too_close.append(closest)


def patches(wire, layer):
    """Rectangles that the router adds to a wire (RECT in DEF) on the layer.

    The path iterator leaves these out, and Python can't read the decoder's
    offsets, so the offsets and the via directions come from the wire's own
    opcodes, which the decoder visits in the same order.
    """
    import odb

    opcodes = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    offsets = [tuple(data for _, data in opcodes[index:index + 4])
               for index, (opcode, _) in enumerate(opcodes) if opcode & 0x1F == 14]
    exits_top = [bool(opcode & 0x80) for opcode, _ in opcodes if opcode & 0x1F in (7, 8)]
    if not offsets:
        return []

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    current, point, found = None, None, []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            current = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            current = via.getTopLayer() if exits_top.pop(0) else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or not offsets:
                raise CheckError(f"can't place a patch of net {wire.getNet().getName()}")
            x_low, y_low, x_high, y_high = offsets.pop(0)
            if current == layer:
                found.append((point[0] + min(x_low, x_high), point[1] + min(y_low, y_high),
                              point[0] + max(x_low, x_high), point[1] + max(y_low, y_high)))
    if offsets or exits_top:
        raise CheckError(f"the wire of net {wire.getNet().getName()} did not decode")
    return found


def read_database(path):
    """The block, and its units per micron."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None:
        raise CheckError(f"{path} holds no block")
    block = database.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def database_shapes(block, tracks):
    """Every M7 shape of the block as (x_min, y_min, x_max, y_max) and a label."""
    import odb

    units = block.getDbUnitsPerMicron()
    layer = block.getDataBase().getTech().findLayer("M7")
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise CheckError("the database has no M7 track grid")
    xs = grid.getGridX()
    if len(xs) < 2 or xs[0] != tracks.first or xs[1] - xs[0] != round(PITCH_UM * units):
        raise CheckError(f"M7 tracks start at {xs[:1]} with pitch {xs[1] - xs[0] if len(xs) > 1 else None}, "
                         f"expected {tracks.first} and {round(PITCH_UM * units)}")

    def moved(box, x, y):
        return (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())

    # Routed wires and vias
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path_record, shape = odb.dbWirePath(), odb.dbWirePathShape()
            while paths.getNextPath(path_record):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        x, y = item.getViaXY()
                        for box in via.getBoxes():
                            if box.getTechLayer() == layer:
                                yield moved(box, x, y), f"net {net.getName()} via at {x / units:.3f} um"
                    elif item.getTechLayer() == layer:
                        yield moved(item, 0, 0), f"net {net.getName()} wire at {item.xMin() / units:.3f} um"
            for box in patches(wire, layer):
                yield box, f"net {net.getName()} patch at {box[0] / units:.3f} um"

        # Supply and other special wires
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() == layer:
                            yield moved(part, x, y), f"net {net.getName()} special via at {x / units:.3f} um"
                elif box.getTechLayer() == layer:
                    yield moved(box, 0, 0), f"net {net.getName()} special wire at {box.xMin() / units:.3f} um"

    # Block pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    yield moved(box, 0, 0), f"pin {bterm.getName()}"


def width_of(box):
    return min(box[2] - box[0], box[3] - box[1])


def check_database(path):
    block, units = read_database(path)
    tracks = Tracks(units)
    for box, where in database_shapes(block, tracks):
        tracks.check([(box[0], box[2])], where, width_of(box))
    return tracks, []


def abstract_m7(path, units):
    """The macro's size, and its M7 pin and obstruction rectangles with the width that spacing takes."""
    words = re.sub(r"#[^\n]*", "", path.read_text()).split()
    found = {"pin": [], "obstruction": []}
    macros = rects = 0
    size = section = layer = design_width = None
    index = 0
    while index < len(words):
        keyword = words[index]
        try:
            statement = words[index:words.index(";", index) + 1]
        except ValueError:
            statement = words[index:]
        if keyword in ("MACRO", "PIN"):
            macros += keyword == "MACRO"
            index += 2
            continue
        if keyword in ("PORT", "OBS", "UNITS"):
            section = {"PORT": "pin", "OBS": "obstruction"}.get(keyword)
            layer = None
            index += 1
            continue
        if keyword == "END":
            index += 1 if section else 2
            section = None
            continue

        if keyword == "SIZE":
            if len(statement) != 5 or statement[2] != "BY":
                raise CheckError(f"can't read '{' '.join(statement)}' in {path}")
            size = (round(float(statement[1]) * units), round(float(statement[3]) * units))
        elif keyword == "LAYER" and section:
            layer, design_width = statement[1], None
            if "DESIGNRULEWIDTH" in statement:
                design_width = round(float(statement[statement.index("DESIGNRULEWIDTH") + 1]) * units)
        elif keyword == "RECT" and section:
            values = statement[3:-1] if statement[1] == "MASK" else statement[1:-1]
            if len(values) != 4:
                raise CheckError(f"can't read '{' '.join(statement)}' in {path}")
            x_low, y_low, x_high, y_high = (round(float(value) * units) for value in values)
            box = (min(x_low, x_high), min(y_low, y_high), max(x_low, x_high), max(y_low, y_high))
            rects += 1
            if layer == "M7":
                found[section].append((box, design_width if design_width is not None else width_of(box)))
        elif keyword in ("POLYGON", "PATH", "VIA") and section:
            raise CheckError(f"the abstract has a {keyword} on {layer}, which this check does not read")
        index += len(statement)

    if macros != 1 or size is None:
        raise CheckError(f"{path} holds {macros} macros and {'a' if size else 'no'} SIZE")
    if rects != words.count("RECT"):
        raise CheckError(f"read {rects} of the {words.count('RECT')} rectangles in {path}")
    return size, found["pin"], found["obstruction"]


def covered(box, rectangles):
    """The box lies inside the union of rectangles that span its height."""
    spans = sorted((rect[0], rect[2]) for rect in rectangles if rect[1] <= box[1] and rect[3] >= box[3])
    reach = box[0]
    for x_min, x_max in spans:
        if x_min > reach:
            break
        reach = max(reach, x_max)
    return reach >= box[2]


def check_abstract(path, database_path):
    block, units = read_database(database_path)
    tracks = Tracks(units)
    die = block.getDieArea()
    size, pins, obstructions = abstract_m7(path, units)
    if size != (die.dx(), die.dy()):
        raise CheckError(f"the abstract is {size[0] / units} by {size[1] / units} um and the die "
                         f"{die.dx() / units} by {die.dy() / units} um")
    if not obstructions:
        raise CheckError(f"{path} has no M7 obstruction")

    # Every reserved track open over the whole height
    for box, width in pins + obstructions:
        tracks.check([(box[0], box[2])], f"M7 rectangle at {box[0] / units:.3f} to {box[2] / units:.3f} um", width)
    reserved = 0
    while tracks.first + reserved * tracks.step + tracks.half_width <= die.dx():
        reserved += 1
    blocked = len([track for track in tracks.blocked if track < reserved])

    # Every M7 shape of the block inside the abstract's M7
    outside = []
    shapes = 0
    cover = [box for box, _ in pins + obstructions]
    for box, where in database_shapes(block, tracks):
        shapes += 1
        local = (box[0] - die.xMin(), box[1] - die.yMin(), box[2] - die.xMin(), box[3] - die.yMin())
        if not covered(local, cover):
            outside.append(f"{where} outside the M7 obstruction")
    if shapes == 0:
        raise CheckError(f"no M7 shapes in {database_path}, so the layers were not read")
    summary = (f"{blocked} of {reserved} reserved tracks obstructed, {len(outside)} of {shapes} M7 shapes "
               f"of {database_path} outside the obstruction, in {path}")
    return tracks, outside, summary


def check_gds(path):
    import klayout.db as kdb

    if not LAYER_TECH.is_file():
        raise CheckError(f"no layer map {LAYER_TECH}")
    mapped = dict(re.findall(r"'(M7(?:\.PIN)?) : (\d+/\d+)'", LAYER_TECH.read_text()))
    if set(mapped) != {"M7", "M7.PIN"}:
        raise CheckError(f"no M7 and M7.PIN in the layer map of {LAYER_TECH}")

    layout = kdb.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        raise CheckError(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    tracks = Tracks(round(1 / layout.dbu))
    for name, number in sorted(mapped.items()):
        layer, datatype = map(int, number.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text():
                # Routing is Manhattan, so each trapezoid is a box
                polygon = shape.polygon.transformed(shapes.trans())
                spans = [(part.bbox().left, part.bbox().right) for part in polygon.decompose_trapezoids()]
                width = min(polygon.bbox().width(), polygon.bbox().height())
                tracks.check(spans, f"{name} {polygon.bbox().to_dtype(layout.dbu)}", width)
            shapes.next()
    return tracks, []


def main():
    arguments = [Path(argument) for argument in sys.argv[1:]]
    if not arguments or len(arguments) > 2 or (len(arguments) == 2) != (arguments[0].suffix == ".lef"):
        raise CheckError("usage: check_reserved_tracks.py DATABASE.odb | LAYOUT.gds | ABSTRACT.lef DATABASE.odb")
    for path in arguments:
        if not path.is_file():
            raise CheckError(f"no file {path}")
    path = arguments[0]
    if path.suffix == ".odb":
        tracks, outside = check_database(path)
    elif path.suffix == ".gds":
        tracks, outside = check_gds(path)
    elif path.suffix == ".lef" and arguments[1].suffix == ".odb":
        tracks, outside, summary = check_abstract(path, arguments[1])
    else:
        raise CheckError(f"{' '.join(map(str, arguments))}: expected .odb, .gds, or .lef with .odb")

    offending = tracks.on_track + tracks.too_close + outside
    for line in offending[:20]:
        print(f"reserved-tracks: {line}")
    if path.suffix != ".lef":
        summary = (f"{len(tracks.on_track)} of {tracks.shapes} M7 shapes on a reserved track, "
                   f"{len(tracks.too_close)} within spacing of one, in {path}")
        if tracks.shapes == 0:
            raise CheckError(f"no M7 shapes in {path}, so the layers were not read")
    if offending:
        raise CheckError(summary)
    print(f"reserved-tracks: PASS {summary}")


# openroad -python turns sys.exit(0) into an error, so a pass ends the
# script and a failure leaves with os._exit
try:
    main()
except Exception as error:
    print(f"reserved-tracks: FAIL {error}", flush=True)
    sys.stdout.flush()
    os._exit(1)
