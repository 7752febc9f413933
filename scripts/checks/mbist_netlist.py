#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from netlist import NetlistError, read_text
from simulation import PARTITIONS, netlist_path, report, rtl_files, simulate, simulation_arguments, simulation_files

SRAMS = 22
CYCLE_LIMIT = 20000
# One March of the 256-word SRAMs takes 10 x 256 + 16 cycles. Twice that can
# only be reached when the levels run one after another.
PARALLEL_LIMIT = 2 * (10 * 256 + 16)

# Fault runs, one with no fault and two whose faulty SRAMs together cover all
# 22 bits of BIST_RESULT.
RUNS = {
    "clean": "",
    "faults_a": "u_length_ram,u_lane2,u_context_store",
    "faults_b": "u_hash_ram,u_lane0,u_lane1,u_lane3",
}


# BIST_RESULT bit of an SRAM instance path, after the register map. The map
# gives bits 1:0 to the chunker, and the hash SRAM takes bit 0 as in the
# testbench.
def result_bit(path):
    plain = path.replace("\\", "").replace(" ", "")
    chunker = re.search(r"u_chunker\.u_(hash|length)_ram\b", plain)
    lane = re.search(r"u_lane(\d)\.g_buffer\[(\d)\]", plain)
    context = re.search(r"u_context_store\.g_ram\[(\d)\]", plain)
    if chunker:
        return 0 if chunker[1] == "hash" else 1
    if lane:
        return 2 + 4 * int(lane[1]) + int(lane[2])
    if context:
        return 18 + int(context[1])
    raise NetlistError(f"SRAM {path} has no bit in BIST_RESULT")


def design_under_test(build, stage):
    files = []
    views = []
    for partition in PARTITIONS["dedup_top"]:
        path = netlist_path(build, partition, stage)
        if os.path.exists(path):
            files.append(os.path.abspath(path))
            views.append(f"{partition} {stage}")
        else:
            files += [file for file in rtl_files(partition) if file not in files]
            views.append(f"{partition} RTL")
    top = netlist_path(build, "dedup_top", stage)
    if not os.path.exists(top):
        raise NetlistError(f"{top} is missing")
    return files + [os.path.abspath(top)], views


def judge(log, patterns):
    faults = []
    if not re.search(r"^BENCH PASS$", log, re.M):
        faults.append("the testbench did not end with BENCH PASS")
    faults += re.findall(r"^ERROR.*$", log, re.M)[:5]
    faulted = {result_bit(path) for path in re.findall(r"^sram_model: stuck-at-1 fault .* in (\S+)$", log, re.M)}
    expected = re.search(r"^BIST_RESULT expected ([0-9a-fA-F]+)$", log, re.M)
    mask = sum(1 << bit for bit in faulted)
    if not expected:
        faults.append("the testbench printed no expected BIST_RESULT")
    elif int(expected.group(1), 16) != mask:
        faults.append(f"the testbench expects BIST_RESULT {expected.group(1)}, the faulty models give {mask:06x}")
    if bool(patterns) != bool(faulted):
        faults.append(f"fault patterns '{patterns}' made {len(faulted)} SRAM models faulty")
    cycles = [int(value) for value in re.findall(r"^FIGURE bist_cycles (\d+)$", log, re.M)]
    starts = len(re.findall(r"^BIST started at cycle", log, re.M))
    if not cycles or len(cycles) != starts:
        faults.append(f"{starts} BIST runs started and {len(cycles)} reported BIST_CYCLES")
    for value in cycles:
        if not 0 < value <= CYCLE_LIMIT:
            faults.append(f"BIST_CYCLES is {value}, the limit is {CYCLE_LIMIT}")
        elif value >= PARALLEL_LIMIT:
            faults.append(f"BIST_CYCLES is {value}, so the levels did not run their Marches in parallel")
    return faults, faulted, cycles


def main():
    parser = argparse.ArgumentParser()
    simulation_arguments(parser, "build/work/checks/mbist")
    parser.add_argument("--stage", default="synth")
    args = parser.parse_args()

    faults = []
    covered = set()
    longest = 0
    views = []
    try:
        bench = json.loads(read_text("designs/dedup_top.json"))["bench"]
        design, views = design_under_test(args.build, args.stage)
        files = simulation_files(args.work, design) + [os.path.abspath(path) for path in bench["files"]]
        work = os.path.join(args.work, args.stage)
        for name, patterns in RUNS.items():
            plusargs = ["+test=mbist"] + ([f"+sram_fault={patterns}"] if patterns else [])
            status, log, log_path = simulate(args.simulator, work, name, files, bench["top"], plusargs)
            run_faults, faulted, cycles = judge(log, patterns)
            if status != 0:
                run_faults.append(f"the simulation ended with status {status}")
            faults += [f"{name}: {fault} (see {log_path})" for fault in run_faults]
            covered |= faulted
            longest = max([longest] + cycles)
    except (NetlistError, KeyError, ValueError, OSError) as error:
        faults.append(f"cannot check: {error}")
    if not faults and len(covered) != SRAMS:
        faults.append(f"the fault runs reached {len(covered)} of {SRAMS} fail bits")
    figures = (f"{len(RUNS)} runs, {len(covered)} of {SRAMS} fail bits seen set, BIST_CYCLES at most {longest} "
               f"(limit {CYCLE_LIMIT}), partitions as {', '.join(views)}")
    report(f"mbist netlist dedup_top {args.stage}", faults, figures)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
