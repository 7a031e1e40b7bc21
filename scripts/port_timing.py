#!/usr/bin/env python3
"""usage: port_timing.py SIGNOFF_TIMING_FOLDER [MODE ...]"""
import collections
import os
import re
import sys

GROUPS = [
    ("adc_data", r"adc_data\[\d+\]", 12),
    ("dec_data, dec_valid", r"dec_data\[\d+\]|dec_valid", 57),
    ("dec_ready", r"dec_ready", 1),
    ("out_ready", r"out_ready", 1),
    ("out_data, out_valid", r"out_data\[\d+\]|out_valid", 17),
    ("reg_req, reg_we, reg_addr, reg_wdata", r"reg_req|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]", 42),
    ("reg_ack, reg_rdata", r"reg_ack|reg_rdata\[\d+\]", 33),
    ("scan_in[12:0]", r"scan_in\[(\d|1[0-2])\]", 13),
    ("scan_out[12:0]", r"scan_out\[(\d|1[0-2])\]", 13),
    ("scan_in[13]", r"scan_in\[13\]", 1),
    ("scan_out[13]", r"scan_out\[13\]", 1),
    ("scan_in[14]", r"scan_in\[14\]", 1),
    ("scan_out[14]", r"scan_out\[14\]", 1),
    ("scan_in[15]", r"scan_in\[15\]", 1),
    ("scan_out[15]", r"scan_out\[15\]", 1),
    ("core_rst_n, adc_rst_n, reg_rst_n", r"core_rst_n|adc_rst_n|reg_rst_n", 3),
]
CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]


def group_of(port):
    for name, pattern, _ in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


# The sign-off lists only each endpoint's worst path, so an input is seen
# only where it starts that path. The bits seen are printed with each figure.
def read_corner(path):
    worst = {}
    seen = collections.defaultdict(set)
    references = {}
    rows = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]))
                continue
            if fields[0] != "slack":
                continue
            rows += 1
            if len(fields) < 7:
                raise SystemExit(f"{path}: unread slack line: {line.strip()}")
            kind, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            # an output check ends at the port, any other check may start at one
            port = end if check.startswith("output") else start
            if "/" in port:
                continue
            group = group_of(port)
            if group is None:
                continue
            key = (group, kind)
            seen[key].add(port)
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    if rows == 0:
        raise SystemExit(f"{path}: no slack lines")
    return worst, seen, references


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    modes = sys.argv[2:] or ["func", "capture", "shift"]
    for mode in modes:
        data = {}
        for short, corner in CORNERS:
            path = os.path.join(folder, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                raise SystemExit(f"{path} is missing")
            data[short] = read_corner(path)
        print(f"mode {mode}")
        for short, _ in CORNERS:
            for clock, (pin, arrival) in sorted(data[short][2].items()):
                print(f"  reference {short} {clock} {pin.rsplit('/', 1)[0]} {arrival:.3f} ns")
        for name, _, width in GROUPS:
            setup = data["ss"][0].get((name, "max"))
            setup_bits = len(data["ss"][1].get((name, "max"), ()))
            hold = None
            hold_corner = ""
            hold_bits = 0
            for short, _ in CORNERS:
                value = data[short][0].get((name, "min"))
                if value is not None and (hold is None or value < hold):
                    hold, hold_corner = value, short
                    hold_bits = len(data[short][1].get((name, "min"), ()))
            setup_text = f"{setup:+.3f} ns ({setup_bits} of {width})" if setup is not None else "none reported"
            hold_text = f"{hold:+.3f} ns ({hold_corner}, {hold_bits} of {width})" if hold is not None else "none reported"
            print(f"  {name:40s} setup ss {setup_text:24s} hold {hold_text}")


if __name__ == "__main__":
    main()
