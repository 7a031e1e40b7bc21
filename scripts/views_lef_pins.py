#!/usr/bin/env python3
"""usage: views_lef_pins.py LEF GDS TOP"""
import collections
import re
import sys

import klayout.db as db

METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, LABEL = 16, 5
SUPPLIES = ("VPWR", "VGND")

if len(sys.argv) != 4:
    sys.exit(__doc__)
lef_path, gds_path, top_name = sys.argv[1:4]
errors = []

layout = db.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"error: no cell {top_name} in {gds_path}")
dbu = layout.dbu

# pin rectangles of the LEF by pin and metal, with any other geometry refused
text = open(lef_path).read()
macro = re.search(rf"^MACRO {re.escape(top_name)}\n(.*?)^END {re.escape(top_name)}\n", text, re.M | re.S)
if macro is None:
    sys.exit(f"error: no MACRO {top_name} in {lef_path}")
rectangles = collections.defaultdict(list)
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
    name, layer = pin.group(1), None
    for line in pin.group(2).splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("DIRECTION", "USE", "SHAPE", "PORT", "END") or words[0].startswith("ANTENNA"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
            if layer not in METALS:
                errors.append(f"{name}: pin on layer {layer}, which has no pin purpose here")
        elif words[0] == "RECT" and len(words) == 5 and layer in METALS:
            x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
            rectangles[name].append((layer, db.Box(x1, y1, x2, y2)))
        else:
            errors.append(f"{name}: line not read: {line.strip()}")
pin_count = len(re.findall(r"^  PIN ", macro.group(1), re.M))
if pin_count != len(rectangles):
    errors.append(f"{pin_count} PIN sections, {len(rectangles)} with rectangles")


def shapes_on(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return [] if index is None else list(top.shapes(index).each())


# pin shapes of the top cell with the labels that lie on them
pin_shapes = {}
labels = collections.defaultdict(list)
for metal, number in METALS.items():
    pin_shapes[metal] = [shape for shape in shapes_on(number, PIN) if not shape.is_text()]
    for shape in shapes_on(number, LABEL) + shapes_on(number, PIN):
        if shape.is_text():
            labels[metal].append((shape.text_string, shape.text_pos))
labelled = {}
for metal, shapes in pin_shapes.items():
    for shape in shapes:
        polygon = shape.polygon
        labelled[(metal, id(shape))] = {name for name, point in labels[metal] if polygon.inside(point)}


# the flow's layout labels each supply once, on one met5 strap, and its other
# pin shapes carry the net only as the shape property that the DEF reader
# writes, so a shape without a label is taken as a supply's when the property
# names it and that supply has a labelled pin shape
def owner(metal, shape):
    names = labelled[(metal, id(shape))]
    if len(names) == 1:
        return next(iter(names)), "label"
    if not names and shape.property(1) in SUPPLIES:
        return shape.property(1), "property"
    return None, "none" if not names else "labels " + " ".join(sorted(names))


# each LEF rectangle on pin shapes of its own pin and metal
counts = collections.Counter()
for name, pins in sorted(rectangles.items()):
    for metal, box in pins:
        region = db.Region()
        kinds = set()
        for shape in pin_shapes[metal]:
            if not shape.bbox().overlaps(box):
                continue
            label, kind = owner(metal, shape)
            if label == name:
                region.insert(shape.polygon)
                kinds.add(kind)
        if (db.Region(box) - region).is_empty():
            counts["label" if "label" in kinds else "property"] += 1
        else:
            errors.append(f"{name}: LEF {metal} {box.to_dtype(dbu)} lies on no pin shape of {name} in {top_name}")

# each pin shape with a label, and each supply pin shape, covered by its pin's
# LEF rectangles on that metal
shape_counts = collections.Counter()
for metal, shapes in pin_shapes.items():
    for shape in shapes:
        name, kind = owner(metal, shape)
        if name is None:
            if kind != "none":
                errors.append(f"{metal} pin shape {shape.bbox().to_dtype(dbu)} carries {kind}")
            else:
                shape_counts["unlabelled"] += 1
            continue
        covered = db.Region([box for layer, box in rectangles.get(name, []) if layer == metal])
        if (db.Region(shape.polygon) - covered).is_empty():
            shape_counts[kind] += 1
            shape_counts[f"{kind} {name}"] += 1
        else:
            errors.append(f"{name}: {metal} pin shape {shape.bbox().to_dtype(dbu)} of {top_name} is not a LEF pin")

for name in SUPPLIES:
    if shape_counts[f"property {name}"] and not shape_counts[f"label {name}"]:
        errors.append(f"{name}: {shape_counts[f'property {name}']} pin shapes named by their property, none by a label")

supply_rectangles = sum(len(rectangles.get(name, [])) for name in SUPPLIES)
print(f"LEF: {len(rectangles)} pins, {sum(len(pins) for pins in rectangles.values())} rectangles "
      f"({supply_rectangles} of {' and '.join(SUPPLIES)})")
print(f"LEF rectangles on a pin shape with its own label: {counts['label']}, on supply pin shapes named by their property: {counts['property']}")
print(f"GDS pin shapes of {top_name}: {sum(len(shapes) for shapes in pin_shapes.values())}, within their pin's LEF rectangles "
      f"{shape_counts['label']} with a label and {shape_counts['property']} supply shapes by property, "
      f"{shape_counts['unlabelled']} with neither a label nor a supply's name")
if shape_counts["unlabelled"]:
    errors.append(f"{shape_counts['unlabelled']} pin shapes carry neither a label nor a supply's name")
for error in errors[:20]:
    print(f"error: {error}")
if len(errors) > 20:
    print(f"error: {len(errors) - 20} more")
sys.exit(1 if errors else 0)
