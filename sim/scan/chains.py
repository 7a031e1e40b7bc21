#!/usr/bin/env python3
"""Trace the scan chains of a flat or partitioned netlist from scan_in[i] to scan_out[i].

usage: chains.py TOP NETLIST...   prints one line a chain: index, flops, inverted
"""
import re
import sys

# cells that the chain may pass: scan flops count a cycle, the rest pass the bit on
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+|probe_p|probec_p|lpflow_isobufsrc)_")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_")
LATCH = re.compile(r"__dlx(tn|tp|bn|bp)_")
SCAN_FLOP = re.compile(r"__s(e)?df")
PLAIN_FLOP = re.compile(r"__e?df")

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*;\s*$", re.S)


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return "\\" + token[1:].strip()
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    statement = []
    for line in text.split("\n"):
        statement.append(line)
        if line.rstrip().endswith(";") or line.strip() == "endmodule":
            yield " ".join(statement).strip()
            statement = []


def split_items(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        current += char
    if current.strip():
        items.append(current)
    return items


def parse(files):
    modules = {}
    module = None
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            if statement.startswith("module "):
                module = Module(name_of(statement.split()[1].split("(")[0]))
                modules[module.name] = module
                continue
            if statement == "endmodule":
                module = None
                continue
            if module is None or not statement:
                continue
            match = DECLARATION.match(statement)
            if match:
                kind, _, msb, lsb, names = match.groups()
                for raw in names.split(","):
                    net = name_of(raw)
                    if msb is not None:
                        module.widths[net] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[net] = kind
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].rstrip(";").split("=", 1)
                module.assigns.append((name_of(left), name_of(right)))
                continue
            if statement.startswith(("supply", "tri", "reg ", "`", "parameter", "timeunit")):
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, instance, body = match.groups()
            pins = {}
            for item in split_items(body):
                item = item.strip()
                pin = PIN.match(item)
                if not pin:
                    continue
                value = item[pin.end():].rstrip()
                assert value.endswith(")"), item
                pins[pin.group(1)] = value[:-1].strip()
            module.instances.append((name_of(cell), name_of(instance), pins))
    return modules


def bits(module, token):
    """The nets of one connection, most significant first."""
    token = token.strip()
    if token == "":
        return []
    if token.startswith("{"):
        result = []
        for item in split_items(token[1:-1]):
            result.extend(bits(module, item))
        return result
    if re.match(r"^\d+'[bhd]", token):
        return ["const"] * 1
    name = name_of(token)
    part = re.match(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$", name)
    if part:
        base, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{base}[{i}]" for i in range(msb, lsb + step, step)]
    if name in module.widths and not name.startswith("\\"):
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


class Graph:
    """Where each net of a module goes: (kind, instance, detail)."""

    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        module = self.module
        self.loads = {}
        self.scan_flops = 0
        self.reached = 0
        self.alias = {}
        for left, right in module.assigns:
            left_bits = bits(module, left)
            right_bits = bits(module, right)
            for target, source in zip(left_bits, right_bits):
                self.loads.setdefault(source, []).append(("assign", target, None))
        for cell, instance, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                for pin, value in pins.items():
                    if pin != "scan_in" or child.ports.get(pin) != "input":
                        continue
                    width = child.widths.get(pin)
                    names = [f"{pin}[{i}]" for i in range(width[0], width[1] - 1, -1)] if width else [pin]
                    for child_net, net in zip(names, bits(module, value)):
                        self.loads.setdefault(net, []).append(("child", instance, (cell, child_net, pins)))
                continue
            if SCAN_FLOP.search(cell):
                self.scan_flops += 1
                if "SCD" in pins:
                    self.loads.setdefault(name_of(pins["SCD"]), []).append(("flop", instance, pins))
            elif PLAIN_FLOP.search(cell) and "D" in pins:
                self.loads.setdefault(name_of(pins["D"]), []).append(("plain", instance, pins))
            elif BUFFER.search(cell) and "A" in pins:
                self.loads.setdefault(name_of(pins["A"]), []).append(("buffer", instance, pins))
            elif INVERTER.search(cell) and "A" in pins:
                self.loads.setdefault(name_of(pins["A"]), []).append(("inverter", instance, pins))
            elif LATCH.search(cell) and "D" in pins:
                self.loads.setdefault(name_of(pins["D"]), []).append(("latch", instance, pins))
        self.outputs = {}
        for port, kind in module.ports.items():
            if kind != "output":
                continue
            width = module.widths.get(port)
            if port != "scan_out":
                continue
            for net in ([f"{port}[{i}]" for i in range(width[0], width[1] - 1, -1)] if width else [port]):
                self.outputs[net] = net

    def next_elements(self, net, inverted):
        """Scan flops, child ports and output ports reached from a net through buffers, inverters and latches."""
        found = []
        stack = [(net, inverted, 0)]
        seen = set()
        while stack:
            current, polarity, latches = stack.pop()
            if (current, polarity) in seen:
                continue
            seen.add((current, polarity))
            if current in self.outputs:
                found.append(("output", current, polarity, latches))
            for kind, instance, detail in self.loads.get(current, []):
                if kind == "assign":
                    stack.append((instance, polarity, latches))
                elif kind == "flop":
                    found.append(("flop", instance, polarity, latches))
                elif kind == "child":
                    found.append((kind, instance, polarity, latches, detail))
                elif kind == "plain":
                    found.append((kind, instance, polarity, latches))
                elif kind in ("buffer", "inverter"):
                    output = detail.get("X") or detail.get("Y")
                    if output:
                        stack.append((name_of(output), polarity ^ (kind == "inverter"), latches))
                elif kind == "latch":
                    for pin, flip in (("Q", 0), ("Q_N", 1)):
                        if pin in detail:
                            stack.append((name_of(detail[pin]), polarity ^ flip, latches + 1))
        return found


def trace(modules, graphs, name, start, limit=200000):
    """Follow a chain from a net of module name to an output port: (port, flops, inverted, latches)."""
    if name not in graphs:
        graphs[name] = Graph(modules, name)
    graph = graphs[name]
    net, polarity, flops, latches = start, 0, 0, 0
    visited = set()
    for _ in range(limit):
        found = graph.next_elements(net, polarity)
        # a flop's output also feeds its functional loads, so only chain elements count here
        flops_found = [item for item in found if item[0] in ("flop", "child")]
        outputs = [item for item in found if item[0] == "output"]
        # the clock-control chain is made of plain enable flops, which are followed through their data pin
        # only where no scan flop and no port continues the chain
        if not flops_found and not outputs:
            flops_found = [item for item in found if item[0] == "plain"]
        if len(flops_found) > 1:
            raise ValueError(f"{name}: net {net} forks to {len(flops_found)} chain elements")
        if not flops_found:
            if len(outputs) != 1:
                raise ValueError(f"{name}: chain ends at net {net} with {len(outputs)} output ports after {flops} flops")
            return outputs[0][1], flops, outputs[0][2], latches + outputs[0][3]
        kind, instance, polarity, extra = flops_found[0][:4]
        latches += extra
        if outputs:
            # a scan_out port on the way is the end only when no flop follows, so both at once is a fork
            raise ValueError(f"{name}: net {net} reaches {outputs[0][1]} and {instance}")
        if instance in visited:
            raise ValueError(f"{name}: chain loops at {instance}")
        visited.add(instance)
        if kind in ("flop", "plain"):
            flops += 1
            if kind == "flop":
                graph.reached += 1
            detail = graph_flop(graph, instance)
            if "Q" in detail and detail["Q"].strip():
                net, polarity = name_of(detail["Q"]), polarity
            elif "Q_N" in detail and detail["Q_N"].strip():
                net, polarity = name_of(detail["Q_N"]), polarity ^ 1
            else:
                raise ValueError(f"{name}: flop {instance} drives nothing")
        else:
            cell, child_net, pins = flops_found[0][4]
            port, count, flip, child_latches = trace(modules, graphs, cell, child_net, limit)
            flops += count
            latches += child_latches
            polarity ^= flip
            port_name, _, index = port.partition("[")
            width = modules[cell].widths.get(port_name)
            connection = bits(graph.module, pins[port_name])
            if width:
                position = width[0] - int(index.rstrip("]"))
                net = connection[position]
            else:
                net = connection[0]
    raise ValueError(f"{name}: chain longer than {limit}")


def graph_flop(graph, instance):
    if not hasattr(graph, "flop_pins"):
        graph.flop_pins = {i: p for c, i, p in graph.module.instances if PLAIN_FLOP.search(c) or SCAN_FLOP.search(c)}
    return graph.flop_pins[instance]


def main():
    top = sys.argv[1]
    modules = parse(sys.argv[2:])
    if top not in modules:
        sys.exit(f"no module {top}")
    graphs = {}
    module = modules[top]
    msb, lsb = module.widths["scan_in"]
    failed = 0
    for index in range(lsb, msb + 1):
        try:
            port, flops, inverted, latches = trace(modules, graphs, top, f"scan_in[{index}]")
            if port != f"scan_out[{index}]":
                print(f"chain {index} ERROR ends at {port}")
                failed += 1
            else:
                print(f"chain {index} flops {flops} inverted {inverted} latches {latches}")
        except ValueError as error:
            print(f"chain {index} ERROR {error}")
            failed += 1
    # a scan flop that no chain reaches can be neither loaded nor observed
    for name, graph in graphs.items():
        print(f"module {name} scan flops {graph.scan_flops}, on the chains {graph.reached}")
        if graph.reached != graph.scan_flops:
            print(f"module {name} ERROR {graph.scan_flops - graph.reached} scan flops on no chain")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
