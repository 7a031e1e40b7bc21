# openroad -python -no_splash -exit scripts/pin_metal.py ODB TECH_LEF OUT
# For each output pin of a routed partition, the side area of the metal that
# reaches the pin through each routing layer and those below it without
# reaching the driver. The top sees none of it, and a gate there carries it
# until a higher metal joins the driver.
import re
import sys

import odb

odb_path, tech_lef, out_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# thickness of each routing layer
thickness = {}
layer = None
for line in open(tech_lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif len(words) >= 2 and words[0] == "THICKNESS" and layer:
        thickness[layer] = float(words[1])
order = [tech.getName() for tech in database.getTech().getLayers()
         if tech.getType() == "ROUTING"]
missing = [name for name in order if name not in thickness]
if missing:
    sys.exit(f"pin_metal: no THICKNESS for {' '.join(missing)} in {tech_lef}")
rank = {name: index for index, name in enumerate(order)}


def wire_shapes(net):
    # segments and via landings as boxes, with each segment's length
    shapes, vias = [], []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None:
                half = layer.getWidth() // 2
                x0, x1 = sorted((last[0], point[0]))
                y0, y1 = sorted((last[1], point[1]))
                length = (x1 - x0 + y1 - y0) / dbu
                shapes.append((layer.getName(), x0 - half, y0 - half, x1 + half, y1 + half, length))
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            x, y = last
            ends = []
            for landing in (bottom, top):
                half = landing.getWidth() // 2
                shapes.append((landing.getName(), x - half, y - half, x + half, y + half, 0.0))
                ends.append(len(shapes) - 1)
            vias.append((ends[0], ends[1], top.getName()))
            layer = top if layer.getName() == bottom.getName() else bottom
    return shapes, vias


def touching(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def root(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


lines = []
outputs = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getIoType() != "OUTPUT" or net is None or net.getSigType() != "SIGNAL":
        continue
    if net.getWire() is None:
        sys.exit(f"pin_metal: output {bterm.getName()} has no routed wire")
    outputs += 1
    shapes, vias = wire_shapes(net)
    pins = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0.0)
            for pin in bterm.getBPins() for box in pin.getBoxes()]
    # the driver's pin box, on the cell's pin layer and the one above
    drivers = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            box = iterm.getBBox()
            drivers += [(name, box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0.0) for name in order[:2]]
    if not drivers:
        sys.exit(f"pin_metal: output {bterm.getName()} has no driver")
    items = shapes + pins + drivers
    pin_items = range(len(shapes), len(shapes) + len(pins))
    driver_items = range(len(shapes) + len(pins), len(items))
    touches = [(i, j) for i in range(len(items)) for j in range(i + 1, len(items))
               if touching(items[i], items[j])]
    for name in order:
        parent = list(range(len(items)))
        for i, j in touches:
            if rank[items[i][0]] <= rank[name]:
                parent[root(parent, i)] = root(parent, j)
        for i, j, top in vias:
            if rank[top] <= rank[name]:
                parent[root(parent, i)] = root(parent, j)
        pin_roots = {root(parent, i) for i in pin_items}
        if any(root(parent, i) in pin_roots for i in driver_items):
            continue
        length = sum(item[5] for index, item in enumerate(shapes)
                     if item[0] == name and root(parent, index) in pin_roots)
        if length > 0:
            lines.append(f"{bterm.getName()} {name} {2 * thickness[name] * length:.2f}")

if outputs == 0:
    sys.exit("pin_metal: no routed output pin")
with open(out_path, "w") as out:
    out.write(f"# pin layer side_area_um2, {outputs} output pins\n")
    out.write("".join(line + "\n" for line in lines))
print(f"pin_metal: {len(lines)} pin-side stretches over {outputs} output pins")
