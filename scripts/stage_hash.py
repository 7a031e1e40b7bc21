#!/usr/bin/env python3
"""Print the content hash of one flow stage's inputs.

The hash covers the upstream stamp, the ORFS variables that the stage reads
(from the flow's own vars.sh and variables.yaml), the content of every file
that those variables name, extra files given on the command line, and the
tool versions.  File dates play no part.
"""
import hashlib
import os
import re
import shlex
import subprocess
import sys

# variables that name where a run writes, or how many threads it uses
IGNORED = {
    "WORK_HOME", "RESULTS_DIR", "LOG_DIR", "OBJECTS_DIR", "REPORTS_DIR",
    "NUM_CORES", "FLOW_HOME", "DESIGN_CONFIG", "DESIGN_DIR", "UTILS_DIR",
    "SCRIPTS_DIR", "TEST_DIR", "PLATFORM_HOME", "DESIGN_HOME", "SYNTH_STATS",
    "SDC_FILE_CLOCK_PERIOD", "GUI_TIMING",
    # lists of the products that the results folder holds, which grow as the
    # stages run
    "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V",
}


# the flow's own variables, by the stage that reads them
OWN = {
    "NBIS_MACRO_HALO": ["floorplan", "place"],
    "NBIS_CHANNEL": ["floorplan"],
    "NBIS_STRAP_PITCH": ["floorplan"],
    "NBIS_STRAP_OFFSET": ["floorplan"],
    "NBIS_FREE_DENSITY": [],
    "NBIS_SCAN_EXCLUDE": ["floorplan"],
    "NBIS_SCAN_CHAINS": ["cts"],
    "NBIS_SOUTHWEST": ["floorplan"],
    "NBIS_READ_EDGE_CLEAR": ["floorplan"],
    "NBIS_SCAN_ENABLE_LOADS": ["place"],
    "NBIS_SCAN_ENABLE_BRANCHES": ["place"],
    "SRAM_TYPICAL_LIBS": ["generate_abstract"],
    "TYPICAL_LIB_FILES": ["generate_abstract"],
    "NBIS_TYPICAL_BLOCK_LIBS": ["generate_abstract"],
    "NBIS_TRUNK_STEP": ["cts"],
    "NBIS_TRUNK_EXTRA": ["cts"],
    "NBIS_TRUNK_GROUPS": ["cts"],
    "NBIS_TRUNK_SPLIT": ["cts"],
    "NBIS_TRUNK_BALANCE": ["cts"],
    "NBIS_TRUNK_VIA": ["cts"],
    "NBIS_LEAF_SINKS": ["cts"],
    "NBIS_LEAF_SPAN": ["cts"],
    "NBIS_LEAF_BUFFER": ["cts"],
    "NBIS_BALANCE_TOLERANCE": ["cts"],
    "NBIS_SPLIT_SLEW": ["cts"],
    "NBIS_SPLIT_ROUNDS": ["cts"],
    "NBIS_SDC": ["cts"],
    "NBIS_HOLD_MARGIN": ["cts", "grt"],
    "NBIS_DIODE_DRIVERS": ["grt"],
    "NBIS_DIODE_MARGIN": ["grt"],
    "NBIS_DIODE_MAX": ["grt"],
    "NBIS_DIODE_BUFFER": ["grt"],
    "NBIS_ECO_SLEW_MARGIN": ["eco"],
    "NBIS_ECO_CAP_MARGIN": ["eco"],
    "NBIS_ECO_SETUP_MARGIN": ["eco"],
    "NBIS_ECO_HOLD_MARGIN": ["eco"],
    "NBIS_ECO_SINK_REACH": ["eco"],
    "NBIS_ECO_CORNERS": ["eco"],
    "NBIS_ECO_CLOCK_SLEW": ["eco"],
    "NBIS_ECO_CLOCK": ["eco"],
    "NBIS_ECO_TRIM_SLACK": ["eco"],
    "NBIS_ECO_TRIM_HOLD": ["eco"],
    "NBIS_ECO_SPLIT_FEED": ["eco"],
    "NBIS_ECO_SKEW_WINDOW": ["eco"],
    "NBIS_ECO_FAR_SLEW": ["eco"],
    "NBIS_ECO_FAR_REACH": ["eco"],
    "NBIS_ECO_TRUNK_FIRST": ["eco"],
    "NBIS_ECO_TRUNK_DROP": ["eco"],
    "NBIS_ECO_TRUNK_DELAYS": ["eco"],
    "NBIS_SHIFT_SDC": ["eco"],
    "NBIS_ECO_SELECT_MUXES": ["eco"],
    "NBIS_ECO_SELECT_CELL": ["eco"],
    "NBIS_ECO_SELECT_HOLD": ["eco"],
    "NBIS_ECO_SELECT_SETUP": ["eco"],
}

# the ECO round reads what the final report reads, and its own settings
ALSO = {"eco": "final"}


def stage_of(variables_yaml):
    import yaml
    with open(variables_yaml) as handle:
        data = yaml.safe_load(handle)
    stages = {name: entry.get("stages") for name, entry in data.items()}
    stages.update(OWN)
    return stages


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'export (\w+)="(.*)"$', line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2)
    return values


def file_digest(path, digest):
    digest.update(path.encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def main():
    stage, vars_sh, upstream = sys.argv[1:4]
    extra = sys.argv[4:]
    flow_home = os.environ["FLOW_HOME"]
    stages = stage_of(os.path.join(flow_home, "scripts", "variables.yaml"))
    values = read_vars(vars_sh)
    digest = hashlib.sha256()
    digest.update(stage.encode())

    if upstream != "-":
        with open(upstream) as handle:
            digest.update(handle.read().split()[0].encode())

    # what went in, a line per input, so that a changed hash can be traced
    inputs = []
    own = values.get("WORK_HOME", "").rstrip("/")
    own = own + "/" if own else ""
    for name in sorted(values):
        if name in IGNORED:
            continue
        wanted = stages.get(name)
        if wanted is not None and stage not in wanted and ALSO.get(stage) not in wanted and "All stages" not in wanted:
            continue
        value = values[name].replace("${FLOW_HOME}", flow_home)
        digest.update(f"{name}={value}\n".encode())
        inputs.append(f"{name}={value}")
        for word in shlex.split(value) if value.count('"') % 2 == 0 else value.split():
            # the level's own products are inputs through the upstream stamp;
            # hashing them here would change a stage's hash once a later
            # stage (or the stage itself) has written them
            if own and word.startswith(own):
                continue
            if word.startswith("/") and os.path.isfile(word):
                file_digest(word, digest)
                inputs.append(f"  {word} {file_hash(word)}")

    for path in extra:
        file_digest(path, digest)
        inputs.append(f"extra {path} {file_hash(path)}")

    if os.environ.get("STAGE_HASH_INPUTS"):
        with open(os.environ["STAGE_HASH_INPUTS"], "w") as handle:
            handle.write("\n".join(inputs) + "\n")

    for tool in (["openroad", "-version"], ["yosys", "-V"]):
        digest.update(subprocess.run(tool, capture_output=True, text=True).stdout.encode())

    print(digest.hexdigest())


if __name__ == "__main__":
    main()
