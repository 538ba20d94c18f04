# Shapes of other nets nearer to a clock net's wires than its non-default
# rule's spacing, by layer (run R28).
# usage: openroad -exit -no_init -python ndr_near.py ODB
import collections
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def rects(net):
    out = []
    wire = net.getWire()
    if wire is None:
        return out
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(pshape):
            shape = pshape.shape
            if not shape.isVia():
                out.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                            shape.xMax(), shape.yMax()))
    return out


bucket = 2000
grid = collections.defaultdict(list)
ndr_shapes = []
for net in block.getNets():
    if net.isSpecial():
        continue
    rule = net.getNonDefaultRule()
    shapes = rects(net)
    for s in shapes:
        for bx in range(s[1] // bucket, s[3] // bucket + 1):
            for by in range(s[2] // bucket, s[4] // bucket + 1):
                grid[(s[0], bx, by)].append((net.getName(), s))
    if rule is not None and net.getSigType() == "CLOCK":
        spacing = {}
        for layer in block.getTech().getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                spacing[layer.getName()] = layer_rule.getSpacing()
        ndr_shapes += [(net.getName(), s, spacing.get(s[0], 0)) for s in shapes]

close = collections.Counter()
nets = collections.defaultdict(set)
seen = set()
for name, s, space in ndr_shapes:
    if not space:
        continue
    layer, x1, y1, x2, y2 = s
    for bx in range((x1 - space) // bucket, (x2 + space) // bucket + 1):
        for by in range((y1 - space) // bucket, (y2 + space) // bucket + 1):
            for other, o in grid.get((layer, bx, by), ()):
                if other == name:
                    continue
                dx = max(o[1] - x2, x1 - o[3], 0)
                dy = max(o[2] - y2, y1 - o[4], 0)
                gap = max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5
                key = (name, s, other, o)
                if gap < space and key not in seen:
                    seen.add(key)
                    close[layer] += 1
                    nets[name].add(other)
print("pairs of a clock NDR shape and another net's shape nearer than the rule's spacing:", dict(close))
print("clock NDR nets with such neighbours:", len(nets), "neighbour nets:", len(set().union(*nets.values())) if nets else 0)
