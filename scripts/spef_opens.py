#!/usr/bin/env python3
"""spef_opens.py SPEF [SPEF ...]

Lists the nets of an extraction whose pins its resistors do not join: a net
with two or more pins is open when its resistor graph leaves a pin apart from
the driver, or when it has pins and no resistor at all. The router can leave
such a net without a warning (the top's ECO round of eco-4 left twelve of its
clock trunk nets open), and timing then reads the net unannotated.

Exit status: 0 when every net is joined, 1 when a net is open, 2 when a file
cannot be read or holds no net.
"""
import sys


def read_nets(path):
    """Yield (name, pins, resistors) for each *D_NET of the file."""
    names = {}
    section = None
    net = None
    pins = []
    resistors = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == '*NAME_MAP':
                section = 'map'
            elif key in ('*PORTS', '*POWER_NETS', '*GROUND_NETS'):
                section = None
            elif key == '*D_NET':
                net = names.get(words[1], words[1])
                pins, resistors = [], []
                section = None
            elif key == '*CONN':
                section = 'conn'
            elif key == '*CAP':
                section = 'cap'
            elif key == '*RES':
                section = 'res'
            elif key == '*END':
                if net is not None:
                    yield net, pins, resistors
                net = None
                section = None
            elif section == 'map' and len(words) == 2 and key.startswith('*'):
                names[key] = words[1]
            elif section == 'conn' and key in ('*I', '*P'):
                pins.append(words[1])
            elif section == 'res' and len(words) >= 4:
                resistors.append((words[1], words[2]))


def open_nets(path):
    opens = []
    count = 0
    for net, pins, resistors in read_nets(path):
        count += 1
        if len(pins) < 2:
            continue
        if not resistors:
            opens.append((net, 'no resistor between its %d pins' % len(pins)))
            continue
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b in resistors:
            parent[find(a)] = find(b)
        groups = {find(pin) for pin in pins}
        if len(groups) > 1:
            opens.append((net, 'pins in %d separate pieces' % len(groups)))
    return count, opens


def main(paths):
    if not paths:
        print(__doc__.strip())
        return 2
    status = 0
    for path in paths:
        try:
            count, opens = open_nets(path)
        except OSError as error:
            print('%s: cannot be read (%s)' % (path, error))
            return 2
        if count == 0:
            print('%s: no net found' % path)
            return 2
        print('%s: %d nets, %d open' % (path, count, len(opens)))
        for net, why in opens:
            print('  open: %s (%s)' % (net, why))
        if opens:
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
