"""Names the gates of the structures that antenna_gds.sh reported.

Usage: openroad -python -no_splash -exit antenna_gds_nets.py ODB OUT

Reads OUT/antenna.json and the level's final database and writes
OUT/antenna_nets.txt: each line of OUT/antenna.txt with the instance pin of
its reported gate and that pin's net, as "inst/pin (net NAME)". The summary
names each gate's cell and pin from the layout; here the instance of that cell
under the gate gives the net. A gate inside a macro's outline (a partition or
an SRAM) names the macro instance, and a gate on a net inside its cell names
the instance alone. "gates k/n" says on how many of the structure's n gates
the net was found.
"""

import json
import os
import sys
from collections import defaultdict

import odb

BUCKET = 10.0


class Placement:
    def __init__(self, block):
        self.units = block.getDbUnitsPerMicron()
        self.buckets = defaultdict(list)
        for inst in block.getInsts():
            box = inst.getBBox()
            for i in range(self.bucket(box.xMin()), self.bucket(box.xMax()) + 1):
                for j in range(self.bucket(box.yMin()), self.bucket(box.yMax()) + 1):
                    self.buckets[(i, j)].append(inst)

    def bucket(self, value):
        return int(value / self.units // BUCKET)

    def under(self, marker):
        x = (marker[0] + marker[2]) / 2 * self.units
        y = (marker[1] + marker[3]) / 2 * self.units
        found = []
        for inst in self.buckets.get((self.bucket(x), self.bucket(y)), []):
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                found.append(inst)
        return found


def name_gate(placement, marker, pin):
    """(text, net name or None) for one gate."""
    insts = placement.under(marker)
    for inst in insts:
        if inst.getMaster().isBlock():
            return "%s (macro %s)" % (inst.getName(), inst.getMaster().getName()), None
    cells = [inst for inst in insts if inst.getMaster().getName() == pin["cell"]]
    if len(cells) != 1:
        return "no single %s under the gate" % pin["cell"], None
    inst = cells[0]
    if pin["pin"] is None:
        return "inside %s (%s)" % (inst.getName(), pin["cell"]), None
    iterm = inst.findITerm(pin["pin"])
    if iterm is None or iterm.getNet() is None:
        return "%s/%s (no net)" % (inst.getName(), pin["pin"]), None
    net = iterm.getNet().getName()
    return "%s/%s (net %s)" % (inst.getName(), pin["pin"], net), net


def name_structure(placement, structure):
    named = [name_gate(placement, marker, pin)
             for marker, pin in zip(structure["markers"], structure["pins"])]
    nets = defaultdict(int)
    for _, net in named:
        if net is not None:
            nets[net] += 1
    text = named[0][0]
    if nets:
        best = max(nets, key=nets.get)
        text = next(name for name, net in named if net == best)
        text += "  gates %d/%d" % (nets[best], len(named))
        if len(nets) > 1:
            text += "  other nets %s" % " ".join(sorted(net for net in nets if net != best))
    return text


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    path, out = sys.argv[1:]
    with open(os.path.join(out, "antenna.json")) as stream:
        summary = json.load(stream)
    structures = summary["structures"]
    if len(summary["lines"]) != len(structures):
        print("antenna_gds_nets: %d lines for %d structures"
              % (len(summary["lines"]), len(structures)), file=sys.stderr)
        return 2
    if any("pins" not in structure for structure in structures):
        print("antenna_gds_nets: the summary ran without the GDS", file=sys.stderr)
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block.getName() != summary["level"]:
        print("antenna_gds_nets: database of %s, report of %s"
              % (block.getName(), summary["level"]), file=sys.stderr)
        return 2
    placement = Placement(block)
    lines = ["%s  %s" % (line, name_structure(placement, structure))
             for line, structure in zip(summary["lines"], structures)]
    lines.append("antenna_gds %s: %d violations" % (summary["level"], summary["violations"]))
    with open(os.path.join(out, "antenna_nets.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
