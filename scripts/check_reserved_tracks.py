#!/usr/bin/env python3
"""Block shapes on the M7 tracks reserved for the NPU, in a routed database or a GDS.

Run it on a database with 'openroad -python', and on a GDS with a Python
that has KLayout's module ($PYTHON_EXE in the ORFS environment).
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
    """Direction, pitch, width and spacing of M7 from the technology LEF."""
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
    return float(rules["WIDTH"]), float(rules["SPACING"])


class Tracks:
    """Reserved tracks in database units, and the shapes that meet them."""

    def __init__(self, units_per_um):
        width, spacing = m7_rules()
        self.first = round(FIRST_TRACK_UM * units_per_um)
        self.step = round(3 * PITCH_UM * units_per_um)
        self.half_width = round(width / 2 * units_per_um)
        self.spacing = round(spacing * units_per_um)
        self.shapes = 0
        self.on_track = []
        self.too_close = []

    def check(self, spans, where):
        """A shape overlaps a reserved wire, or comes nearer to it than the M7 spacing."""
        self.shapes += 1
        reach = self.half_width + self.spacing
        closest = None
        for x_min, x_max in spans:
            first = math.ceil((x_min - reach - self.first) / self.step)
            last = math.floor((x_max + reach - self.first) / self.step)
            for track in range(max(first, 0), last + 1):
                centre = self.first + track * self.step
                if x_min < centre + self.half_width and x_max > centre - self.half_width:
                    self.on_track.append(f"{where} on track {3 * track}")
                    return
                if x_min < centre + reach and x_max > centre - reach:
                    closest = f"{where} within spacing of track {3 * track}"
        if closest:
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
            x_low, _, x_high, _ = offsets.pop(0)
            if current == layer:
                found.append((point[0] + min(x_low, x_high), point[0] + max(x_low, x_high)))
    if offsets or exits_top:
        raise CheckError(f"the wire of net {wire.getNet().getName()} did not decode")
    return found


def check_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    tracks = Tracks(units)

    layer = database.getTech().findLayer("M7")
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise CheckError("the database has no M7 track grid")
    xs = grid.getGridX()
    if len(xs) < 2 or xs[0] != tracks.first or xs[1] - xs[0] != round(PITCH_UM * units):
        raise CheckError(f"M7 tracks start at {xs[:1]} with pitch {xs[1] - xs[0] if len(xs) > 1 else None}, "
                         f"expected {tracks.first} and {round(PITCH_UM * units)}")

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
                                tracks.check([(x + box.xMin(), x + box.xMax())],
                                             f"net {net.getName()} via at {x / units:.3f} um")
                    elif item.getTechLayer() == layer:
                        tracks.check([(item.xMin(), item.xMax())],
                                     f"net {net.getName()} wire at {item.xMin() / units:.3f} um")
            for x_min, x_max in patches(wire, layer):
                tracks.check([(x_min, x_max)], f"net {net.getName()} patch at {x_min / units:.3f} um")

        # Supply and other special wires
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() == layer:
                            tracks.check([(x + part.xMin(), x + part.xMax())],
                                         f"net {net.getName()} special via at {x / units:.3f} um")
                elif box.getTechLayer() == layer:
                    tracks.check([(box.xMin(), box.xMax())],
                                 f"net {net.getName()} special wire at {box.xMin() / units:.3f} um")

    # Block pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    tracks.check([(box.xMin(), box.xMax())], f"pin {bterm.getName()}")
    return tracks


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
                tracks.check(spans, f"{name} {polygon.bbox().to_dtype(layout.dbu)}")
            shapes.next()
    return tracks


def main():
    if len(sys.argv) != 2:
        raise CheckError("usage: check_reserved_tracks.py DATABASE.odb | LAYOUT.gds")
    path = Path(sys.argv[1])
    if not path.is_file():
        raise CheckError(f"no file {path}")
    if path.suffix == ".odb":
        tracks = check_database(path)
    elif path.suffix == ".gds":
        tracks = check_gds(path)
    else:
        raise CheckError(f"{path} is neither .odb nor .gds")

    for line in (tracks.on_track + tracks.too_close)[:20]:
        print(f"reserved-tracks: {line}")
    offending = len(tracks.on_track) + len(tracks.too_close)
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
