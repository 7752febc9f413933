"""Runs the RTL bench with the project's assertions bound into the design."""
import argparse
import json
import os
import sys

from netlist import NetlistError, read_text
from simulation import cell_models, model_files, report, rtl_files, simulate, simulation_arguments

BIND_FILES = ["tb/sram_select_check.sv", "tb/sram_select_bind.sv",
              "tb/reset_release_check.sv", "tb/reset_release_bind.sv"]
RUNS = {
    "mbist": ["+test=mbist"],
    "mbist_fault": ["+test=mbist", "+sram_fault=u_length_ram,u_lane2,u_context_store"],
    "random": ["+test=random", "+seed=1"],
    "reset_core": ["+test=reset_core"],
    "reset_cfg": ["+test=reset_cfg"],
    "reset_pulse": ["+test=reset_pulse"],
    "reset_register": ["+test=reset_register"],
}
# The message of each assertion, and the line that shows that it was armed
ASSERTIONS = {
    "BIST select change": "select_check armed",
    "reset gate opened": "release_check armed",
}


# A replacement file stands in for the RTL file of the same name.
def bench_files(work, replacements):
    bench = json.loads(read_text("designs/dedup_top.json"))["bench"]
    files = rtl_files("dedup_top") + [os.path.abspath(path) for path in bench["files"]]
    for replacement in replacements:
        name = os.path.basename(replacement)
        matches = [path for path in files if os.path.basename(path) == name]
        if len(matches) != 1:
            raise NetlistError(f"{replacement} replaces {len(matches)} files of the bench")
        files[files.index(matches[0])] = os.path.abspath(replacement)
    return cell_models(work) + model_files() + files + [os.path.abspath(path) for path in BIND_FILES], bench["top"]


def judge(log):
    faults = []
    for message, armed in ASSERTIONS.items():
        asserted = [line.strip() for line in log.splitlines() if message in line]
        if asserted:
            faults.append(f"{len(asserted)} assertions, first: {asserted[0]}")
        if armed not in log:
            faults.append(f"no line '{armed}', so that check never ran")
    if "BENCH PASS" not in log:
        faults.append("the bench printed no PASS line")
    return faults


def main():
    parser = argparse.ArgumentParser()
    simulation_arguments(parser, "build/work/checks/select")
    parser.add_argument("--replace", action="append", default=[], help="an RTL file to use in place of its namesake")
    args = parser.parse_args()

    faults = []
    try:
        files, top = bench_files(args.work, args.replace)
        for name, plusargs in RUNS.items():
            status, log, log_path = simulate(args.simulator, args.work, name, files, top, plusargs)
            run_faults = judge(log)
            if status != 0:
                run_faults.append(f"the simulation ended with status {status}")
            faults += [f"{name}: {fault} (see {log_path})" for fault in run_faults]
    except (NetlistError, KeyError, ValueError, OSError) as error:
        faults.append(f"cannot check: {error}")
    report("assertion check dedup_top rtl", faults, f"{len(RUNS)} runs, {len(BIND_FILES)} bench files added")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
