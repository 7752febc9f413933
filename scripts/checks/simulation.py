import json
import os
import re
import shlex
import subprocess

from netlist import Design, NetlistError, read_cell_directions, read_header_directions, read_modules, read_text

LEVELS = ["chunker", "hash_lane", "dedup_top"]
PARTITIONS = {"dedup_top": ["chunker", "hash_lane"]}
MACRO_MODELS = ["macros/sram_model.sv", "macros/fakeram7_64x28.sv", "macros/fakeram_256x128.sv",
                "macros/fakeram7_64x256.sv"]
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["R", "L", "SL"]
SIMULATION_SECONDS = 1800


def platform_dir():
    folder = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    if not os.path.isdir(folder):
        raise NetlistError(f"no platform folder at '{folder}' (set PLATFORM_DIR or FLOW_HOME)")
    return folder


def kit_models():
    folder = os.path.join(platform_dir(), "verilog/stdcell")
    paths = []
    for group in CELL_GROUPS:
        found = sorted(name for name in os.listdir(folder) if name.startswith(f"asap7sc7p5t_{group}_RVT"))
        if not found:
            raise NetlistError(f"no {group} cell model in {folder}")
        paths.append(os.path.join(folder, found[0]))
    paths.append(os.path.join(folder, "empty.v"))
    return paths


# CELL MODELS
# The kit ships RVT models only. LVT and SLVT cells have the same function, so
# each flavor gets a copy with its own suffix. The primitives inside are
# guarded by ifdef and are compiled once.
def cell_models(work):
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    text = "\n".join(read_text(path) for path in kit_models())
    paths = []
    for flavor in FLAVORS:
        path = os.path.join(folder, f"cells_{flavor}.v")
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
        if not os.path.exists(path) or read_text(path) != renamed:
            with open(path, "w") as stream:
                stream.write(renamed)
        paths.append(path)
    return paths


def netlist_path(build, level, stage):
    return os.path.join(build, level, stage, f"{level}.v")


def rtl_files(level):
    design = json.loads(read_text(f"designs/{level}.json"))
    return [os.path.abspath(path) for path in design["files"]]


# The top's netlist holds the partitions as instances, so their netlists of
# the same stage come with it.
def design_files(build, level, stage):
    if stage == "rtl":
        files = rtl_files(level)
    else:
        files = [netlist_path(build, name, stage) for name in PARTITIONS.get(level, []) + [level]]
    for path in files:
        if not os.path.exists(path):
            raise NetlistError(f"{path} is missing")
    return [os.path.abspath(path) for path in files]


def model_files():
    return [os.path.abspath(path) for path in MACRO_MODELS]


# Taps, fillers and decaps without a model of their own become empty modules.
def physical_models(work, models, design):
    defined = set()
    used = set()
    for path in models + design:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    for path in design:
        used |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", read_text(path), re.M))
    path = os.path.join(work, "cells", "physical.v")
    with open(path, "w") as stream:
        stream.write("".join(f"module {name};\nendmodule\n" for name in sorted(used - defined)))
    return path


def simulation_files(work, design):
    models = cell_models(work) + model_files()
    return models + [physical_models(work, models, design)] + design


def simulation_arguments(parser, work):
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default=work)
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""))


def write_source(work, name, text):
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, f"{name}.sv")
    with open(path, "w") as stream:
        stream.write(text)
    return path


def simulate(simulator, work, name, files, top, plusargs=()):
    if not simulator:
        raise NetlistError("no simulator command given")
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, f"{name}.f")
    with open(listing, "w") as stream:
        stream.write("\n".join(files) + "\n")
    command = shlex.split(simulator) + ["-f", listing, "--top", top, *plusargs]
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
        stream.flush()
        try:
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, timeout=SIMULATION_SECONDS)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"the simulation ran past {SIMULATION_SECONDS} s, see {log}")
    return status, read_text(log), log


def load_design(build, level, stage):
    directions = read_cell_directions(kit_models())
    directions.update(read_header_directions(model_files()))
    return Design(design_files(build, level, stage), level, directions)


def top_ports(build, level, stage):
    if stage == "rtl":
        directions = read_header_directions(rtl_files(level))
        if level not in directions:
            raise NetlistError(f"no RTL file of {level} defines it")
        return directions[level]
    module = read_modules(netlist_path(build, level, stage))[level]
    return {port: module.directions[port] for port in module.ports}


def instance_text(module, ports, sources, default_input):
    lines = []
    for port, direction in ports.items():
        source = sources.get(port, default_input if direction == "input" else "")
        lines.append(f"    .{port}({source})")
    return f"  {module} dut (\n" + ",\n".join(lines) + "\n  );"


def report(name, faults, figures, shown=12):
    print(f"{name}: {'FAIL' if faults else 'PASS'} {figures}".rstrip())
    for fault in faults[:shown]:
        print(f"  {fault}")
    if len(faults) > shown:
        print(f"  ... {len(faults) - shown} more")
    return bool(faults)


# Runs one check and reports it. A check that cannot run fails.
def run_check(name, check, *arguments):
    try:
        faults, figures = check(*arguments)
    except (NetlistError, KeyError, ValueError, OSError) as error:
        faults, figures = [f"cannot check: {error}"], ""
    return report(name, faults, figures)
