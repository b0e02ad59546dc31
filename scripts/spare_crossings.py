# Nets whose routed wires run over the spare cells (openroad -python)
import argparse
import collections

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", default="spare_g")
parser.add_argument("--margin", type=float, default=0.05, help="um around each cell's shapes")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
margin = round(args.margin * dbu)

# Layers that each spare master draws on, and the cells' boxes by layer
layers_of = {}
boxes = collections.defaultdict(list)
for inst in block.getInsts():
    if not inst.getName().startswith(args.prefix):
        continue
    master = inst.getMaster()
    if master.getName() not in layers_of:
        layers = set()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
        for box in master.getObstructions():
            if box.getTechLayer() is not None:
                layers.add(box.getTechLayer().getName())
        layers_of[master.getName()] = layers
    box = inst.getBBox()
    for layer in layers_of[master.getName()]:
        boxes[layer].append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

# Boxes in bins of 2 um, so that each wire shape looks at a few
bin_size = 2 * dbu
bins = collections.defaultdict(list)
for layer, layer_boxes in boxes.items():
    for x0, y0, x1, y1 in layer_boxes:
        for bx in range(x0 // bin_size, x1 // bin_size + 1):
            for by in range(y0 // bin_size, y1 // bin_size + 1):
                bins[(layer, bx, by)].append((x0, y0, x1, y1))


def crosses(layer, x0, y0, x1, y1):
    for bx in range(x0 // bin_size, x1 // bin_size + 1):
        for by in range(y0 // bin_size, y1 // bin_size + 1):
            for bx0, by0, bx1, by1 in bins.get((layer, bx, by), ()):
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    return True
    return False


# Wire shapes of every other net; a via counts on both of its metal layers
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
crossing = []
for net in block.getNets():
    if net.getName().startswith(args.prefix) or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    found = False
    path_itr.begin(wire)
    while not found and path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                names = [layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer()) if layer is not None]
            else:
                names = [shape.getTechLayer().getName()]
            if any(crosses(name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()) for name in names):
                found = True
                break
    if found:
        crossing.append(net.getName())

with open(args.out, "w") as file:
    file.write("\n".join(sorted(crossing)) + "\n")
print(f"spare crossings: {len(crossing)} nets run over the spares on {sorted(boxes)}")
