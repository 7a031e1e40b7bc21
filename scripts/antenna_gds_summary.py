"""Summary of an antenna_gds.drc report: one line per failing structure, worst first.

Usage: antenna_gds_summary.py LEVEL REPORT OUTPUT [--fraction F] [--gds GDS --topcell CELL]

A structure is one net on one layer. Its markers are its gates; the line gives
the centre of the lowest-left one, and OUTPUT's .json twin keeps them all. A
net inside a cell that is placed several times is reported once, with the
number of places, which is its markers' total area over its gate area.

With the GDS, each line also names the cell and the input pin of its reported
gate. With the deck run at a fraction below 1, structures over that fraction
of their limit but within it are listed too, marked "near"; they are not
counted.

Exits 0 with no violation, 1 with violations, 2 when the report cannot be read.
"""

import argparse
import json
import os
import sys
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

CATEGORIES = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3",
              "met4", "via4", "met5"]
FIGURES = ["ratio", "limit", "gate_area", "antenna_area", "diffusion_area"]


class ReportError(Exception):
    pass


class GatePins:
    """Names the cell and the input pin of a gate from the layout itself.

    The gate's poly leads through licon to li1, and the li1 label there is the
    pin. A gate whose poly reaches no labelled li1 is on a net inside its cell.
    """

    def __init__(self, path, topcell):
        self.layout = db.Layout()
        self.layout.read(path)
        if not self.layout.has_cell(topcell):
            raise ReportError("no cell %s in %s" % (topcell, path))
        self.top = self.layout.cell(topcell)
        self.layers = {name: self.layout.find_layer(*number) for name, number in
                       {"poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
                        "label": (67, 5)}.items()}
        self.cells = {}

    def shapes(self, cell):
        if cell.cell_index() not in self.cells:
            found = {}
            for name, index in self.layers.items():
                if index is None:
                    found[name] = db.Texts() if name == "label" else db.Region()
                elif name == "label":
                    found[name] = db.Texts(cell.shapes(index))
                else:
                    found[name] = db.Region(cell.shapes(index))
            self.cells[cell.cell_index()] = found
        return self.cells[cell.cell_index()]

    def pin(self, cell, probe):
        shapes = self.shapes(cell)
        poly = shapes["poly"].interacting(probe)
        if poly.is_empty():
            return None
        li1 = shapes["li1"].interacting(shapes["licon"].interacting(poly))
        labels = sorted(set(text.string for text in shapes["label"].interacting(li1).each()))
        return {"cell": cell.name, "pin": labels[0] if len(labels) == 1 else None}

    def name(self, marker):
        """The cell that draws the gate's poly, and the pin its li1 label names."""
        x = (marker[0] + marker[2]) / 2
        y = (marker[1] + marker[3]) / 2
        probe = db.DBox(x, y, x, y).enlarged(0.001).to_itype(self.layout.dbu)
        found = self.pin(self.top, db.Region(probe))
        instances = db.RecursiveInstanceIterator(self.layout, self.top, probe, True)
        while found is None and not instances.at_end():
            transform = instances.trans() * instances.inst_trans()
            found = self.pin(instances.inst_cell(), db.Region(transform.inverted() * probe))
            instances.next()
        return found or {"cell": None, "pin": None}


def item_values(database, item, number):
    polygons = []
    figures = {}
    for value in item.each_value():
        if value.is_polygon():
            polygons.append(value.polygon())
        elif value.is_box():
            polygons.append(db.DPolygon(value.box()))
        elif value.tag_id != 0:
            figures[database.tag_name(value.tag_id)] = value
        else:
            raise ReportError("item %s: unexpected value %s" % (number, value))
    if len(polygons) != 1:
        raise ReportError("item %s: %d marker shapes" % (number, len(polygons)))
    missing = [name for name in FIGURES + ["net"] if name not in figures]
    if missing:
        raise ReportError("item %s: no %s" % (number, ", ".join(missing)))
    numbers = {}
    for name in FIGURES:
        if not figures[name].is_float():
            raise ReportError("item %s: %s is not a number" % (number, name))
        numbers[name] = figures[name].float()
    return polygons[0], numbers, figures["net"].string()


def read(path, fraction):
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(path)
    except Exception as error:
        raise ReportError("cannot load %s: %s" % (path, error))
    categories = {}
    for category in database.each_category():
        categories[category.name()] = category
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise ReportError("no category %s" % ", ".join(missing))
    extra = [name for name in categories if name not in CATEGORIES]
    if extra:
        raise ReportError("unknown category %s" % ", ".join(extra))

    groups = defaultdict(list)
    counted = 0
    for name in CATEGORIES:
        category = categories[name]
        for item in database.each_item_per_category(category.rdb_id()):
            polygon, numbers, net = item_values(database, item, "%s %d" % (name, counted + 1))
            key = (name, net) + tuple(numbers[figure] for figure in FIGURES)
            groups[key].append(polygon)
            counted += 1
    if counted != database.num_items():
        raise ReportError("%d items in categories, %d in the report"
                          % (counted, database.num_items()))

    structures = []
    for key, markers in groups.items():
        layer, net, ratio, limit, gate_area, antenna_area, diffusion_area = key
        if gate_area <= 0 or ratio <= limit * fraction:
            raise ReportError("%s net %s: ratio %.6g within %.6g of limit %.6g"
                              % (layer, net, ratio, fraction, limit))
        markers.sort(key=lambda marker: (marker.bbox().left, marker.bbox().bottom))
        places = sum(marker.area() for marker in markers) / gate_area
        centre = markers[0].bbox().center()
        structures.append({
            "layer": layer, "over": ratio > limit, "ratio": ratio, "limit": limit,
            "x": centre.x, "y": centre.y, "net": net, "gates": len(markers),
            "places": max(1, round(places)), "gate_area": gate_area,
            "antenna_area": antenna_area, "diffusion_area": diffusion_area,
            "markers": [[round(v, 4) for v in (m.bbox().left, m.bbox().bottom,
                                                 m.bbox().right, m.bbox().top)]
                        for m in markers],
            "marker_areas": [round(m.area(), 6) for m in markers],
        })
    structures.sort(key=lambda s: (-s["ratio"] / s["limit"], s["layer"], s["x"], s["y"]))
    return structures


def main():
    parser = argparse.ArgumentParser(description="summary of an antenna_gds.drc report")
    parser.add_argument("level")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--fraction", type=float, default=1.0)
    parser.add_argument("--gds", help="the checked GDS, to name each gate's cell and pin")
    parser.add_argument("--topcell")
    arguments = parser.parse_args()
    level, output = arguments.level, arguments.output
    if not 0 <= arguments.fraction <= 1:
        print("antenna_gds %s: fraction %s is not within 0 to 1" % (level, arguments.fraction),
              file=sys.stderr)
        return 2
    try:
        structures = read(arguments.report, arguments.fraction)
        if structures and arguments.gds:
            pins = GatePins(arguments.gds, arguments.topcell or level)
            for structure in structures:
                structure["pins"] = [pins.name(marker) for marker in structure["markers"]]
    except ReportError as error:
        print("antenna_gds %s: report unreadable: %s" % (level, error), file=sys.stderr)
        return 2
    except Exception as error:
        print("antenna_gds %s: summary failed: %r" % (level, error), file=sys.stderr)
        return 2

    count = sum(s["places"] for s in structures if s["over"])
    lines = []
    for s in structures:
        line = ("%-4s %-5s ratio %10.2f limit %9.2f at %10.3f %10.3f  net %s"
                % ("over" if s["over"] else "near", s["layer"], s["ratio"], s["limit"],
                   s["x"], s["y"], s["net"]))
        line += ("  gate %.4f um2  antenna %.3f um2  diffusion %.4f um2  markers %d"
                 % (s["gate_area"], s["antenna_area"], s["diffusion_area"], s["gates"]))
        if s["places"] > 1:
            line += "  places %d" % s["places"]
        if "pins" in s:
            first = s["pins"][0]
            line += "  %s %s" % (first["cell"] or "no cell", first["pin"] or "no pin")
        lines.append(line)
    lines.append("antenna_gds %s: %d violations" % (level, count))
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.splitext(output)[0] + ".json", "w") as stream:
        json.dump({"level": level, "violations": count, "lines": lines[:-1],
                   "structures": structures}, stream, indent=1)
    print(lines[-1])
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
