"""Deliberate test bug: a 5 um M7 wire on a reserved track near the middle of the ECO's routed database.

Run with 'openroad -python' from the project's root.
"""

import os

import odb

DATABASE = os.environ.get("FAULT_PATH", "build/flow/results/asap7/lodgepole/eco/6_final.odb")

if not os.path.isfile(DATABASE):
    raise RuntimeError(f"no routed database {DATABASE}")
database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
layer = database.getTech().findLayer("M7")

# Reserved tracks are every third M7 track from x = 0.016 um
grid = block.findTrackGrid(layer)
if grid is None:
    raise RuntimeError(f"{DATABASE} has no M7 track grid")
tracks = grid.getGridX()
if len(tracks) < 3 or tracks[0] != round(0.016 * units) or tracks[1] - tracks[0] != round(0.064 * units):
    raise RuntimeError(f"M7 tracks of {DATABASE} do not start at 0.016 um with a 0.064 um pitch")
track = len(tracks) // 6 * 3
x = tracks[track]

die = block.getDieArea()
y = die.yMin() + die.dy() // 2
net = odb.dbNet_create(block, "reserved_track_wire")
if net is None:
    raise RuntimeError(f"{DATABASE} already has a net reserved_track_wire")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 5 * units)
encoder.end()

# The wire must read back on M7 at the track
found = []
paths = odb.dbWirePathItr()
paths.begin(net.getWire())
path, shape = odb.dbWirePath(), odb.dbWirePathShape()
while paths.getNextPath(path):
    while paths.getNextShape(shape):
        if not shape.shape.isVia() and shape.shape.getTechLayer() == layer:
            found.append((shape.shape.xMin(), shape.shape.xMax()))
if not any(x_min < x < x_max for x_min, x_max in found):
    raise RuntimeError(f"the wire on track {track} did not land: {found}")
print(f"M7 wire of net reserved_track_wire on track {track} at x = {x / units:.3f} um")

# Written beside the database and renamed, so that a linked file is replaced rather than written through
odb.write_db(database, DATABASE + ".damaged")
os.replace(DATABASE + ".damaged", DATABASE)
