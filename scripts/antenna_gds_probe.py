"""Bad-input layouts for scripts/antenna_gds.drc.

Writes wire.gds, diode.gds and upper.gds into the folder given as its argument,
each with an inverter whose input carries a via stack and a 300 um met3 wire:
wire.gds has no diode, diode.gds joins a diode at li1 and met1, upper.gds joins
the same diode to the wire only through met4. The cells are copied from the
installed library at run time.
"""

import os
import sys

import klayout.db as db

LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")

LAYERS = {
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44),
    "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20),
}

# cut and pad sizes in um, centred on the stack
STACK = [
    ("mcon", 0.17), ("met1", 0.29), ("via", 0.15), ("met2", 0.29),
    ("via2", 0.20), ("met3", 0.30), ("via3", 0.20), ("met4", 0.40),
]

WIRE_LENGTH = 300.0
WIRE_WIDTH = 0.3


def box(layout, cell, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def stack_cell(layout, name, top):
    """A via stack from li1 up to the given layer, as the router's via cells are."""
    cell = layout.create_cell(name)
    for layer, size in STACK:
        half = size / 2
        box(layout, cell, layer, -half, -half, half, half)
        if layer == top:
            break
    return cell


def place(parent, cell, x, y):
    parent.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))


def copy_cell(layout, library, name):
    cell = layout.create_cell(name)
    cell.copy_tree(library.cell(name))
    return cell


def build(case):
    library = db.Layout()
    library.read(LIBRARY)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")
    inverter = copy_cell(layout, library, "sky130_fd_sc_hd__inv_1")
    place(top, inverter, 0, 0)

    # input A of the inverter: li1 pin centre
    ax, ay = 0.485, 1.195
    to_met3 = stack_cell(layout, "stack_met3", "met3")
    place(top, to_met3, ax, ay)
    box(layout, top, "met3", ax - 0.3, ay - WIRE_WIDTH / 2,
        ax - 0.3 + WIRE_LENGTH, ay + WIRE_WIDTH / 2)

    if case == "wire":
        return layout

    diode = copy_cell(layout, library, "sky130_fd_sc_hd__diode_2")
    place(top, diode, 1.38, 0)
    if case == "diode":
        # mcon on the diode's li1 and a met1 strap to the inverter's stack
        dx = 1.38 + 0.46
        to_met1 = stack_cell(layout, "stack_met1", "met1")
        place(top, to_met1, dx, ay)
        box(layout, top, "met1", ax, ay - 0.145, dx, ay + 0.145)
        return layout

    # upper: the diode reaches met4 through its own stack, and met4 comes
    # down onto the wire with a via3 pad 1 um to the right
    dx, dy = 1.38 + 0.46, 2.1
    to_met4 = stack_cell(layout, "stack_met4", "met4")
    place(top, to_met4, dx, dy)
    landing = layout.create_cell("landing_met4")
    for layer in ("met3", "via3", "met4"):
        size = dict(STACK)[layer]
        box(layout, landing, layer, -size / 2, -size / 2, size / 2, size / 2)
    place(top, landing, dx, ay)
    box(layout, top, "met4", dx - 0.2, ay, dx + 0.2, dy)
    return layout


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_gds_probe.py OUT", file=sys.stderr)
        return 2
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    for case in ("wire", "diode", "upper"):
        path = os.path.join(output, case + ".gds")
        build(case).write(path)
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
