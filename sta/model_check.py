#!/usr/bin/env python3
"""usage: model_check.py VIEWS_FOLDER SRAM_VIEWS_FOLDER OUT_FOLDER"""
import os
import re
import subprocess
import sys
import time

# The netlists leave out the antenna diodes that the SPEF files carry.
ALLOWED = re.compile(r"^Warning (1648: \S+ line \d+, instance ANTENNA_(?:PORT_)?\d+:DIODE"
                     r"|1650: \S+ line \d+, net ANTENNA_\d+) not found\.$")

TOLERANCE = 0.020
MODES = ("func", "shift")
CORNERS = ("ss", "ff")


def write_wrapper(netlist, path):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+nbis\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"{netlist}: no module nbis")
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(2), re.M)
    if len(ports) < 20:
        raise SystemExit(f"{netlist}: only {len(ports)} port declarations read")
    names = [name for _, _, name in ports]
    with open(path, "w") as wrapper:
        wrapper.write(f"module nbis_wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            wrapper.write(f"  {direction} {width} {name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        wrapper.write(f"  nbis u_block ({connections});\nendmodule\n")


def read_table(path):
    values = {}
    unclocked = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "unclocked":
            unclocked = int(fields[1])
        elif len(fields) == 5 and fields[0] in ("output", "setup", "hold"):
            kind, port, clock, edge, value = fields
            values[(kind, port, clock, edge)] = float(value)
        else:
            raise SystemExit(f"{path}: unread line: {line.strip()}")
    if unclocked is None or not any(key[0] == "output" for key in values) \
            or not any(key[0] == "setup" for key in values):
        raise SystemExit(f"{path}: incomplete table")
    return values, unclocked


def group_names(ports):
    bits = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bits.setdefault(match[1], []).append(int(match[2]))
    names = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        names[port] = f"{match[1]}[{max(bits[match[1]])}:{min(bits[match[1]])}]" if match else port
    return names


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    views, srams, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    wrapper = os.path.join(out, "nbis_wrapper.v")
    write_wrapper(os.path.join(views, "nbis", "nbis.v"), wrapper)
    here = os.path.dirname(os.path.abspath(__file__))

    # four lanes side by side, flat and model at ss and ff, one thread each,
    # each lane running its modes one after the other
    lanes = [(side, corner) for corner in CORNERS for side in ("flat", "model")]
    queue = {index: [(side, mode, corner) for mode in MODES] for index, (side, corner) in enumerate(lanes)}
    running = {}
    failed = False
    durations = []

    def start(index):
        side, mode, corner = queue[index].pop(0)
        table = os.path.join(out, f"{side}_{mode}_{corner}.txt")
        log = os.path.join(out, f"{side}_{mode}_{corner}.log")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, MODEL_VIEWS=views, MODEL_SRAMS=srams, MODEL_MODE=mode,
                           MODEL_CORNER=corner, MODEL_SIDE=side, MODEL_OUT=table, MODEL_WRAPPER=wrapper)
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(here, "model_check.tcl")]
        process = subprocess.Popen(command, env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT)
        running[index] = (side, mode, corner, table, log, process, time.time())

    for index in queue:
        start(index)
    while running:
        for index, (side, mode, corner, table, log, process, began) in list(running.items()):
            if process.poll() is None:
                continue
            del running[index]
            durations.append(f"{side} {mode} {corner} {time.time() - began:.0f} s")
            lines = open(log).read().splitlines()
            unexpected = [line for line in lines
                          if line.startswith("Error") or (line.startswith("Warning") and not ALLOWED.search(line))]
            if process.returncode != 0 or not os.path.isfile(table):
                print(f"model check: the {side} {mode} session at {corner} failed, see {log}")
                failed = True
            elif unexpected:
                print(f"model check: the {side} {mode} session at {corner} reported {len(unexpected)} errors or "
                      f"warnings, first: {unexpected[0]}")
                failed = True
            elif side == "flat":
                partial = [int(match[1]) for match in map(re.compile(r"^annotation: (\d+) ").match, lines) if match]
                if not partial:
                    print(f"model check: the flat {mode} session at {corner} reported no annotation count")
                    failed = True
                elif partial[0] and not any(ALLOWED.search(line) for line in lines):
                    print(f"model check: {partial[0]} drivers of the flat {mode} session at {corner} are partly "
                          f"annotated with no antenna diode missing")
                    failed = True
            if queue[index]:
                start(index)
        time.sleep(1)
    print("sessions: " + ", ".join(durations))
    if failed:
        sys.exit(1)

    # residuals, model minus flat. the ss model must not arrive earlier than
    # the flat latest arrival, the ff model not later than the flat earliest,
    # and no model slack may be better than flat
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            flat, flat_unclocked = read_table(os.path.join(out, f"flat_{mode}_{corner}.txt"))
            model, _ = read_table(os.path.join(out, f"model_{mode}_{corner}.txt"))
            for key in sorted(set(flat) ^ set(model)):
                where = "flat only" if key in flat else "model only"
                misses.append((float("inf"), f"{mode} {corner}: {' '.join(key)} is timed in the {where}"))

            # optimism is the part of the residual that would hide a violation
            rows = {}
            groups = group_names({key[1] for key in flat} | {key[1] for key in model})
            for key in sorted(set(flat) & set(model)):
                kind, port, clock, edge = key
                residual = model[key] - flat[key]
                if kind == "output":
                    optimism = -residual if corner == "ss" else residual
                else:
                    optimism = residual
                if optimism > TOLERANCE:
                    misses.append((optimism, f"{mode} {corner}: {kind} {port} {edge} against {clock}, model "
                                             f"{model[key]:+.3f} ns, flat {flat[key]:+.3f} ns"))
                cell = rows.setdefault(groups[port], {}).setdefault(kind, [])
                cell.append((optimism, residual, f"{port} {edge}"))

            side = "latest" if corner == "ss" else "earliest"
            print(f"\n{mode} at {corner}: model minus flat (ns), clock-to-output against the flat {side} arrival")
            print(f"{'ports':18} {'clock-to-output':>17} {'setup slack':>17} {'hold slack':>17}  worst port")
            for name in sorted(rows):
                cells = []
                worst = None
                for kind in ("output", "setup", "hold"):
                    entries = rows[name].get(kind)
                    if not entries:
                        cells.append(f"{'-':>17}")
                        continue
                    residuals = [residual for _, residual, _ in entries]
                    cells.append(f"{min(residuals):+.3f} to {max(residuals):+.3f}")
                    top = max(entries)
                    if worst is None or top[0] > worst[0]:
                        worst = (top[0], f"{top[2]} ({'clock-to-output' if kind == 'output' else kind})")
                print(f"{name:18} {cells[0]:>17} {cells[1]:>17} {cells[2]:>17}  {worst[1]}")
            if flat_unclocked:
                print(f"path ends without a clock, not carried by the model: {flat_unclocked}")

    misses.sort(key=lambda miss: -miss[0])
    for _, miss in misses[:40]:
        print(f"miss: {miss}")
    if len(misses) > 40:
        print(f"miss: {len(misses) - 40} more")
    print(f"model check: {'FAIL' if misses else 'PASS'}, {len(misses)} arcs missing or outside {TOLERANCE * 1000:.0f} ps")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
