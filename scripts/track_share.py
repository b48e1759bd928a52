import json
import sys

import odb
from openroad import Design, Tech

# ROUTED WIRE ON AND OFF THE TRACK GRID
# Arguments: routed DEF, output JSON, LEF files. A wire is on the grid where its centre line lies
# on one of its layer's tracks across its direction.
def_file, output, *lef_files = sys.argv[1:]
tech = Tech()
for lef in lef_files:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def grid(layer, vertical):
    """Track coordinates of a layer across the given direction of wire."""
    tracks = block.findTrackGrid(layer)
    if tracks is None:
        return set()
    return set(tracks.getGridX() if vertical else tracks.getGridY())


grids = {}
figures = {}
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
      segment = odb.dbWirePathShape()
      while paths.getNextShape(segment):
        shape = segment.shape
        if shape.isVia():
            continue
        layer = shape.getTechLayer()
        if layer.getRoutingLevel() == 0:
            continue
        width = layer.getWidth()
        dx, dy = shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()
        vertical = dy > dx
        length = (dy if vertical else dx) - width
        if length <= 0:
            continue
        centre = (shape.xMin() + shape.xMax()) // 2 if vertical else (shape.yMin() + shape.yMax()) // 2
        key = (layer.getName(), vertical)
        if key not in grids:
            grids[key] = grid(layer, vertical)
        entry = figures.setdefault(layer.getName(), [0, 0])
        entry[0] += length
        if centre not in grids[key]:
            entry[1] += length

# FIGURES
total = sum(entry[0] for entry in figures.values())
off = sum(entry[1] for entry in figures.values())
record = {
    "wire_mm": round(total / scale / 1000.0, 3),
    "off_track_mm": round(off / scale / 1000.0, 3),
    "layers": {name: {"wire_mm": round(entry[0] / scale / 1000.0, 3),
                      "off_track_mm": round(entry[1] / scale / 1000.0, 3)}
               for name, entry in sorted(figures.items())},
}
with open(output, "w") as handle:
    json.dump(record, handle, indent=2)
