"""Summary of an antenna_gds.drc report: one line per failing structure, worst first.

Usage: antenna_gds_summary.py LEVEL REPORT OUTPUT [FRACTION]

A structure is one net on one layer. Its markers are its gates; the line gives
the centre of the lowest-left one. A net inside a cell that is placed several
times is reported once, with the number of places, which is its markers' total
area over its gate area.

With the deck run at a FRACTION below 1, structures over that fraction of their
limit but within it are listed too, marked "near"; they are not counted.

Exits 0 with no violation, 1 with violations, 2 when the report cannot be read.
"""

import sys
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

CATEGORIES = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3",
              "met4", "via4", "met5"]
FIGURES = ["ratio", "limit", "gate_area", "antenna_area", "diffusion_area"]


class ReportError(Exception):
    pass


def item_values(database, item):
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
            raise ReportError("item %d: unexpected value %s" % (item.rdb_id(), value))
    if len(polygons) != 1:
        raise ReportError("item %d: %d marker shapes" % (item.rdb_id(), len(polygons)))
    missing = [name for name in FIGURES + ["net"] if name not in figures]
    if missing:
        raise ReportError("item %d: no %s" % (item.rdb_id(), ", ".join(missing)))
    numbers = {}
    for name in FIGURES:
        if not figures[name].is_float():
            raise ReportError("item %d: %s is not a number" % (item.rdb_id(), name))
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
            polygon, numbers, net = item_values(database, item)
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
        places = sum(marker.area() for marker in markers) / gate_area
        first = min(markers, key=lambda marker: (marker.bbox().left, marker.bbox().bottom))
        centre = first.bbox().center()
        structures.append({
            "layer": layer, "over": ratio > limit, "ratio": ratio, "limit": limit,
            "x": centre.x, "y": centre.y, "net": net, "gates": len(markers),
            "places": max(1, round(places)), "gate_area": gate_area,
            "antenna_area": antenna_area, "diffusion_area": diffusion_area,
        })
    structures.sort(key=lambda s: (-s["ratio"] / s["limit"], s["layer"], s["x"], s["y"]))
    return structures


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    level, path, output = sys.argv[1:4]
    try:
        fraction = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0
        if not 0 <= fraction <= 1:
            raise ValueError(fraction)
    except ValueError:
        print("antenna_gds %s: fraction %s is not within 0 to 1" % (level, sys.argv[4]),
              file=sys.stderr)
        return 2
    try:
        structures = read(path, fraction)
    except ReportError as error:
        print("antenna_gds %s: report unreadable: %s" % (level, error), file=sys.stderr)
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
        lines.append(line)
    lines.append("antenna_gds %s: %d violations" % (level, count))
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
