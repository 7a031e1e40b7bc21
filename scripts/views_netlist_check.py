#!/usr/bin/env python3
"""usage: views_netlist_check.py NETLIST FLOW_NETLIST DIODES MASTER[,MASTER...] SPEF..."""
import re
import sys

if len(sys.argv) < 5:
    sys.exit(__doc__)
netlist_path, flow_path, expected, masters = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4].split(",")
spef_paths = sys.argv[5:]
errors = []

# write_verilog puts each diode instance on one line, and every other line
# must be the flow's own
instance = re.compile(r"^ (" + "|".join(map(re.escape, masters)) + r") (\S+) \(\.\w+\((\\\S+ |[^()\s]+)\)\);$")
diodes, nets, rest = [], set(), []
with open(netlist_path) as netlist:
    for line in netlist:
        words = line.split(None, 1)
        if words and words[0] in masters:
            match = instance.match(line.rstrip("\n"))
            if match is None:
                errors.append(f"diode instance not read: {line.strip()[:100]}")
                continue
            diodes.append(match[2])
            nets.add(match[3].strip())
        else:
            rest.append(line)
flow = open(flow_path).readlines()
if rest != flow:
    extra = sum(1 for line in set(rest) - set(flow))
    missing = sum(1 for line in set(flow) - set(rest))
    first = next((index for index, (mine, theirs) in enumerate(zip(rest, flow)) if mine != theirs), min(len(rest), len(flow)))
    errors.append(f"without its diodes the netlist differs from {flow_path}: {len(rest)} against {len(flow)} lines, "
                  f"{extra} lines not in it, {missing} of its lines missing, first difference at line {first + 1}")
if len(diodes) != expected:
    errors.append(f"{len(diodes)} diode instances, the database has {expected}")
if len(set(diodes)) != len(diodes):
    errors.append(f"{len(diodes) - len(set(diodes))} diode instance names repeated")

# every diode's net is declared by the flow's netlist
declared = set()
for line in flow:
    match = re.match(r"^ *(wire|input|output|inout) +(\[\d+:\d+\] +)?(\\\S+|\w+) *;", line)
    if match:
        declared.add(match[3])
undeclared = [net for net in nets if net not in declared and re.sub(r"\[\d+\]$", "", net) not in declared]
if undeclared:
    errors.append(f"{len(undeclared)} diode nets not declared in {flow_path}, first {sorted(undeclared)[:5]}")


# the diodes that each extraction connects, by instance name
def spef_diodes(path):
    names, found, in_map = {}, set(), False
    pattern = re.compile(r"^\*I (\S+):\S+ I \*D (" + "|".join(map(re.escape, masters)) + r")\s*$")
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = name
            elif in_map and line.strip():
                in_map = False
            if line.startswith("*I "):
                match = pattern.match(line)
                if match:
                    found.add(names.get(match[1], match[1]).replace("\\", ""))
    return found


own = {name.replace("\\", "") for name in diodes}
for path in spef_paths:
    found = spef_diodes(path)
    if found != own:
        errors.append(f"{path}: {len(found)} diodes, {len(found - own)} not in the netlist, {len(own - found)} of the netlist's missing")
    print(f"{path}: {len(found)} diode pins")

print(f"{netlist_path}: {len(diodes)} diode instances on {len(nets)} nets, the other {len(rest)} lines equal to {flow_path}")
for error in errors:
    print(f"error: {error}")
sys.exit(1 if errors else 0)
