import sys

import odb
from openroad import Design, Tech

# WIRES ACROSS THE LINK STRIP
# Arguments: routed DEF, partition master, SRAM master, x positions in um, then LEF files after
# "--". Counts the nets by layer whose east-west wires cross each x between the SRAM row under
# the partitions and the partitions.
arguments = sys.argv[1:]
split = arguments.index("--")
def_file, quad_master, sram_master, *cuts = arguments[:split]
lef_files = arguments[split + 1:]
tech = Tech()
for lef in lef_files:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

quads = [inst for inst in block.getInsts() if inst.getMaster().getName() == quad_master]
rams = [inst for inst in block.getInsts()
        if inst.getMaster().getName() == sram_master and inst.getOrient() == "R0"]
top = min(inst.getBBox().yMin() for inst in quads)
bottom = max(inst.getBBox().yMax() for inst in rams)
cuts = [round(float(cut) * scale) for cut in cuts]

counts = {cut: {} for cut in cuts}
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    crossed = set()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            if shape.xMax() - shape.xMin() <= shape.yMax() - shape.yMin():
                continue
            centre = (shape.yMin() + shape.yMax()) // 2
            if not bottom <= centre <= top:
                continue
            for cut in cuts:
                if shape.xMin() < cut < shape.xMax():
                    crossed.add((cut, shape.getTechLayer().getName()))
    for cut, layer in crossed:
        counts[cut][layer] = counts[cut].get(layer, 0) + 1

print("link strip y %.2f to %.2f um" % (bottom / scale, top / scale))
for cut in cuts:
    layers = counts[cut]
    print("x %7.1f um: %s, %d in all" % (cut / scale, ", ".join(
        "%s %d" % (layer, layers[layer]) for layer in sorted(layers)), sum(layers.values())))
