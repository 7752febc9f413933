#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from netlist import NetlistError, read_modules

HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ["chunker", "hash_lane", "dedup_top"]
MODES = ["func", "mbist", "scan"]
CORNERS = {"slow": "SS", "fast": "FF"}     # sign-off names its SPEF files by process
RESULT = re.compile(r"^FLAT (\S+) (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$", re.M)


def run(command, script, environment, log_path):
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(command) + ["-exit", "-no_init", "-threads", "4", script],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    with open(log_path) as log:
        return status, log.read()


# Estimated parasitics come from each level's placement, written as SPEF so
# that the flat run reads them exactly as it reads extracted ones. There is
# one estimate for both corners.
def estimate(args, environment):
    pattern = os.path.join(args.work, "parasitics", "%LEVEL%", "estimated.spef")
    for level in LEVELS:
        spef = pattern.replace("%LEVEL%", level)
        settings = dict(environment, LEVEL=level, SPEF=spef)
        status, log = run(args.pnr, os.path.join(HERE, "estimate_parasitics.tcl"), settings,
                          os.path.join(args.work, "parasitics", f"{level}.log"))
        if status != 0 or not os.path.exists(spef):
            raise RuntimeError(f"no parasitics estimated for {level}, see {args.work}/parasitics/{level}.log")
    return pattern


# A SPEF from another version of the layout would leave nets unannotated with
# no more than a warning, so every net it names must be in the netlist.
def stale_nets(spef, netlist, level):
    module = read_modules(netlist)[level]
    nets = {net for port in module.ports for net in module.bits(port)}
    nets |= {net for instance in module.instances for bits in instance.pins.values() for net in bits}
    names = {}
    missing = []
    in_map = False
    with open(spef) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["*NAME_MAP"] or fields[:1] in (["*PORTS"], ["*D_NET"]):
                in_map = fields[0] == "*NAME_MAP"
            if in_map and len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields[:1] == ["*D_NET"]:
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name not in nets:
                    missing.append(name)
    return missing


def spef_files(args, pattern):
    files = {corner: {level: pattern.replace("%LEVEL%", level).replace("%CORNER%", process) for level in LEVELS}
             for corner, process in CORNERS.items()}
    missing = sorted(path for paths in files.values() for path in paths.values() if not os.path.exists(path))
    if missing:
        raise RuntimeError(f"{len(missing)} SPEF files are missing, such as {missing[0]}")
    for paths in files.values():
        for level, path in paths.items():
            stale = stale_nets(path, os.path.join(args.build, level, args.stage, f"{level}.v"), level)
            if stale:
                raise RuntimeError(f"{path} names {len(stale)} nets that the {args.stage} netlist of {level} "
                                   f"lacks, such as {stale[0]}")
    return files


# One session for each mode and corner
def time_sessions(args, environment, files, results, faults):
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            settings = dict(environment, MODE=mode, CORNER=corner,
                            SPEF_FILES=" ".join(f"{level} {path}" for level, path in files[corner].items()),
                            REPORT_DIR=os.path.join(args.work, args.stage, name))
            log_path = os.path.join(args.work, args.stage, f"{name}.log")
            status, log = run(args.pnr, os.path.join(HERE, "flat_timing.tcl"), settings, log_path)
            found = RESULT.search(log)
            if status != 0 or not found:
                faults.append(f"{mode} {corner}: no result (status {status}), see {log_path}")
                continue
            figures = [float(value) for value in found.groups()[3:]]
            results.append((mode, corner, *figures))
            for check, wns, tns in (("setup", figures[0], figures[1]), ("hold", figures[2], figures[3])):
                if wns < 0:
                    faults.append(f"{mode} {corner}: {check} WNS {wns:.1f} ps, TNS {tns:.1f} ps "
                                  f"(paths in {args.work}/{args.stage}/{name}/{check}.rpt)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/work/checks/flat")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--spef", default="build/signoff/%LEVEL%/parasitics/%CORNER%.spef",
                        help="path of each level's SPEF, with %%LEVEL%% and %%CORNER%% (SS or FF)")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from the placement instead")
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()

    faults = []
    results = []
    environment = dict(os.environ, BUILD_DIR=args.build, PLATFORM_DIR=args.platform, STAGE=args.stage)
    try:
        if not args.pnr:
            raise RuntimeError("no timing tool command given")
        files = spef_files(args, estimate(args, environment) if args.estimate else args.spef)
        time_sessions(args, environment, files, results, faults)
    except (RuntimeError, NetlistError, OSError) as error:
        faults.append(f"cannot check: {error}")

    figures = ""
    if results:
        setup = min(results, key=lambda row: row[2])
        hold = min(results, key=lambda row: row[4])
        figures = (f"setup WNS {setup[2]:.1f} ps ({setup[0]} {setup[1]}), "
                   f"hold WNS {hold[4]:.1f} ps ({hold[0]} {hold[1]}), {len(results)} sessions")
    source = "estimated" if args.estimate else "extracted"
    print(f"flat timing {args.stage} with {source} parasitics: {'FAIL' if faults else 'PASS'} {figures}".rstrip())
    if results:
        print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in results:
        print(f"  {mode:6} {corner:6} {setup_wns:10.1f} {setup_tns:10.1f} {hold_wns:10.1f} {hold_tns:10.1f}")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
