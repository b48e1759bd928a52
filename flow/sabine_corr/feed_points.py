import sys

from openroad import Design, Tech

PAD_PITCH = 200.0  # supply pad pairs along the west, south and east edges
INSET = 0.5        # feed point inside the strap end

def_file, output, *lef_files = sys.argv[1:]
tech = Tech()
for lef in lef_files:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / scale
height = die.yMax() / scale


def straps(net, layer):
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            found.append([value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    return found


def pad_sites(length):
    count = int(length // PAD_PITCH)
    margin = (length - (count - 1) * PAD_PITCH) / 2
    return [margin + index * PAD_PITCH for index in range(count)]


# FEED POINTS
# Each pad site feeds the strap of each supply that lies nearest to it. met5 straps are fed at
# their west and east ends, met4 straps at their south end.
lines = ["[power]"]
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    horizontal = straps(net, "met5")
    vertical = straps(net, "met4")
    west = min(box[0] for box in horizontal)
    east = max(box[2] for box in horizontal)
    south = min(box[1] for box in vertical)
    points = []
    for y in pad_sites(height):
        reaching = [box for box in horizontal if box[0] <= west + 1.0]
        box = min(reaching, key=lambda box: abs((box[1] + box[3]) / 2 - y))
        points.append(("met5", box[0] + INSET, (box[1] + box[3]) / 2))
        reaching = [box for box in horizontal if box[2] >= east - 1.0]
        box = min(reaching, key=lambda box: abs((box[1] + box[3]) / 2 - y))
        points.append(("met5", box[2] - INSET, (box[1] + box[3]) / 2))
    for x in pad_sites(width):
        reaching = [box for box in vertical if box[1] <= south + 1.0]
        box = min(reaching, key=lambda box: abs((box[0] + box[2]) / 2 - x))
        points.append(("met4", (box[0] + box[2]) / 2, box[1] + INSET))
    points = sorted(set(points), key=lambda point: (point[0], point[2], point[1]))
    entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
    lines.append(f"sources.{net.getName()} = [{entries}]")
    print(f"{net.getName()}: {len(points)} feed points")

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
