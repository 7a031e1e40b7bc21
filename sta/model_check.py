#!/usr/bin/env python3
"""usage: model_check.py VIEWS_FOLDER SRAM_VIEWS_FOLDER OUT_FOLDER"""
import os
import re
import statistics
import subprocess
import sys

# The netlists leave out the antenna diodes that the SPEF files carry, and
# path searches to the scan outputs meet crossings that no check times.
ALLOWED = re.compile(r"Warning 16(48|50): .* (net ANTENNA_\S+|instance ANTENNA_\S+:DIODE) not found"
                     r"|Warning 1010: No common period was found between clocks")

GROUPS = [
    ("dec_ready", r"dec_ready"),
    ("out_data[15:0]", r"out_data\[\d+\]"),
    ("out_valid", r"out_valid"),
    ("reg_ack", r"reg_ack"),
    ("reg_rdata[31:0]", r"reg_rdata\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
]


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


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"{path}: unread line: {line.strip()}")
        label, port, edge, late, early = fields
        if late == "-":
            continue
        arrivals[(label, port, edge)] = (float(late), float(early))
    if not arrivals:
        raise SystemExit(f"{path}: no arrivals")
    return arrivals


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    views, srams, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    wrapper = os.path.join(out, "nbis_wrapper.v")
    write_wrapper(os.path.join(views, "nbis", "nbis.v"), wrapper)

    # four sessions side by side
    here = os.path.dirname(os.path.abspath(__file__))
    sessions = []
    for corner in ("ss", "ff"):
        for side in ("flat", "model"):
            table = os.path.join(out, f"{side}_{corner}.txt")
            log = open(os.path.join(out, f"{side}_{corner}.log"), "w")
            environment = dict(os.environ, MODEL_VIEWS=views, MODEL_SRAMS=srams, MODEL_CORNER=corner,
                               MODEL_SIDE=side, MODEL_OUT=table, MODEL_WRAPPER=wrapper)
            command = ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                       os.path.join(here, "model_check.tcl")]
            sessions.append((side, corner, table, log.name,
                             subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)))
    failed = False
    for side, corner, table, log, process in sessions:
        if process.wait() != 0 or not os.path.isfile(table):
            print(f"model check: the {side} session at {corner} failed, see {log}")
            failed = True
        elif any(line.startswith("Error") or (line.startswith("Warning") and not ALLOWED.search(line))
                 for line in open(log)):
            print(f"model check: the {side} session at {corner} reported an error or warning, see {log}")
            failed = True
    if failed:
        sys.exit(1)

    # model minus flat, late arrivals, and the flat early arrival at ff
    rows = []
    model_only = set()
    medians = {"ss": [], "ff": [], "plain": [], "hold": []}
    for name, pattern in GROUPS:
        spans = {"ss": [], "ff": [], "plain": [], "hold": []}
        for corner in ("ss", "ff"):
            flat = read_arrivals(os.path.join(out, f"flat_{corner}.txt"))
            model = read_arrivals(os.path.join(out, f"model_{corner}.txt"))
            for (label, port, edge), (late, early) in model.items():
                if not re.fullmatch(pattern, port):
                    continue
                if ("derated", port, edge) not in flat:
                    model_only.add(f"{port} {edge} at {corner}")
                    continue
                flat_late, flat_early = flat[("derated", port, edge)]
                spans[corner].append(late - flat_late)
                if corner == "ss":
                    spans["plain"].append(late - flat[("plain", port, edge)][0])
                else:
                    spans["hold"].append(late - flat_early)
        if not spans["ss"]:
            raise SystemExit(f"{name}: no port edge in the model")
        for key in spans:
            medians[key] += spans[key]
        rows.append((name, len(spans["ss"]), spans))

    print(f"{'ports':18} {'edges':>5}  {'ss, model - flat late':>22}  {'ff, model - flat late':>22}  "
          f"{'ss, flat without derates':>24}  {'ff, model - flat early':>22}")
    for name, count, spans in rows:
        cells = [f"{min(spans[key]):+.3f} to {max(spans[key]):+.3f}" for key in ("ss", "ff", "plain", "hold")]
        print(f"{name:18} {count:5d}  {cells[0]:>22}  {cells[1]:>22}  {cells[2]:>24}  {cells[3]:>22}")
    for item in sorted(model_only):
        print(f"in the model with no timed path in the flat run: {item}")
    cells = [f"{statistics.median(medians[key]):+.3f}" for key in ("ss", "ff", "plain", "hold")]
    print(f"{'all, median':18} {len(medians['ss']):5d}  {cells[0]:>22}  {cells[1]:>22}  {cells[2]:>24}  {cells[3]:>22}")


if __name__ == "__main__":
    main()
