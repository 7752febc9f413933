#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

from netlist import BUFFER_CELLS, INVERTER_CELLS, NetlistError, cell_family, read_text, split_bit
from simulation import (design_files, instance_text, load_design, run_check, simulate, simulation_arguments,
                        simulation_files, write_source)

CHAIN_LIMIT = 350
COMPARED_BITS = 64        # shifted bits compared beyond the longest chain
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
HELD_HIGH = {"test_mode", "rst_n", "cfg_rst_n"}
CLOCKS = {"clk", "cfg_clk"}


class ChainError(Exception):
    pass


# NETLIST TRACE
# A chain link runs from a scan flop's QN, or a scan input, through buffers and
# inverters only, to exactly one SI pin or scan output. Partition pins are
# crossed in both directions.
def link_ends(design, path, net, parity):
    pending = [(path, net, parity)]
    seen = set()
    ends = []
    while pending:
        path, net, parity = pending.pop()
        if net is None or (path, net) in seen:
            continue
        seen.add((path, net))
        for load in design.connectivity(design.module_at(path)).loads.get(net, []):
            if load[0] == "port":
                if path:
                    pending.append((path[:-1], design.outside_net(path, load[1]), parity))
                elif split_bit(load[1])[0] == "scan_out":
                    ends.append(("port", path, load[1], parity))
            elif load[0] == "assign":
                pending.append((path, load[1], parity))
            else:
                instance, pin, offset = load
                family = cell_family(instance.cell)
                if instance.cell in design.modules:
                    inside = design.modules[instance.cell].bits(pin)[offset]
                    pending.append((path + (instance.name,), inside, parity))
                elif BUFFER_CELLS.match(family):
                    pending.append((path, instance.pins["Y"][0], parity))
                elif INVERTER_CELLS.match(family):
                    pending.append((path, instance.pins["Y"][0], parity ^ 1))
                elif SCAN_FLOP.match(family) and pin == "SI":
                    ends.append(("flop", path, instance, parity))
    return ends


def trace_chain(design, index):
    path, net, parity = (), f"scan_in[{index}]", 0
    flops = []
    seen = set()
    while True:
        ends = link_ends(design, path, net, parity)
        if len(ends) != 1:
            where = "the scan input" if not flops else "/".join(flops[-1])
            found = ", ".join("/".join(end[1] + (end[2] if end[0] == "port" else end[2].name,)) for end in ends)
            raise ChainError(f"chain {index}: {where} reaches {len(ends)} scan inputs or outputs ({found or 'none'})")
        kind, path, target, parity = ends[0]
        if kind == "port":
            if split_bit(target) != ("scan_out", index):
                raise ChainError(f"chain {index} ends at {target}")
            return flops, parity
        name = path + (target.name,)
        if name in seen:
            raise ChainError(f"chain {index} loops at {'/'.join(name)}")
        seen.add(name)
        flops.append(name)
        net = target.pins["QN"][0]
        parity ^= 1


# Every scan flop and clock gate must take scan_en through buffers and an even
# number of inverters.
def enable_faults(design):
    faults = []
    memo = {}

    def source(path, net):
        key = (path, net)
        if key not in memo:
            driver = design.connectivity(design.module_at(path)).drivers.get(net)
            if driver is None:
                memo[key] = ("undriven", 0)
            elif driver[0] == "port":
                memo[key] = source(path[:-1], design.outside_net(path, net)) if path else (net, 0)
            elif driver[0] == "assign":
                memo[key] = source(path, driver[1])
            elif BUFFER_CELLS.match(cell_family(driver[0].cell)):
                memo[key] = source(path, driver[0].pins["A"][0])
            elif INVERTER_CELLS.match(cell_family(driver[0].cell)):
                origin, parity = source(path, driver[0].pins["A"][0])
                memo[key] = (origin, parity ^ 1)
            else:
                memo[key] = (f"{driver[0].cell} {driver[0].name}", 0)
        return memo[key]

    count = 0
    for path, instance in design.leaves():
        family = cell_family(instance.cell)
        if SCAN_FLOP.match(family) or CLOCK_GATE.match(family):
            count += 1
            origin, parity = source(path, instance.pins["SE"][0]) if instance.pins.get("SE") else ("nothing", 0)
            if (origin, parity) != ("scan_en", 0):
                inverted = " inverted" if parity else ""
                faults.append(f"{'/'.join(path + (instance.name,))} SE comes from {origin}{inverted}")
    return count, faults


def scan_flops(design):
    return {path + (instance.name,) for path, instance in design.leaves() if SCAN_FLOP.match(cell_family(instance.cell))}


def read_chain_list(path):
    chains = {}
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise NetlistError(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[3]))
    return {index: tuple(name for _, name in sorted(members)) for index, members in chains.items()}


# The chain list of each level must hold the same flops in the same order as
# the traced chain, segment by segment where a chain crosses a partition.
def list_faults(design, build, traced, list_stage):
    lists = {}
    faults = []
    seen = {}
    for index, (flops, _) in traced.items():
        segments = []
        for name in flops:
            path = name[:-1]
            if not segments or segments[-1][0] != path:
                segments.append((path, []))
            segments[-1][1].append(name[-1])
        for path, members in segments:
            level = design.module_at(path)
            if level not in lists:
                lists[level] = read_chain_list(os.path.join(build, level, list_stage, f"{level}.chains"))
            chains = lists[level]
            if path:
                matches = [local for local, names in chains.items() if names == tuple(members)]
                if not matches:
                    faults.append(f"chain {index}: the flops in {'/'.join(path)} match no chain of {level}.chains")
                seen.setdefault(path, set()).update(matches)
            else:
                if chains.get(index) != tuple(members):
                    faults.append(f"chain {index}: order or flops differ from {level}.chains")
                seen.setdefault(path, set()).add(index)
    for path, indices in seen.items():
        listed = set(lists[design.module_at(path)])
        if path and indices != listed:
            faults.append(f"{'/'.join(path)}: chains {sorted(listed - indices)} of the list were not traced")
        if not path and not indices <= listed:
            faults.append(f"chains {sorted(indices - listed)} are not in the list")
    return faults


# TESTBENCH
def write_bench(design, work, cycles, capture, pattern_path):
    module = design.modules[design.top]
    width = len(module.bits("scan_in"))
    ports = {port: module.directions[port] for port in module.ports}
    sources = {port: "1'b1" for port in HELD_HIGH}
    sources.update({port: "clk" for port in CLOCKS})
    sources.update({port: port for port in ("scan_en", "scan_in", "scan_out")})
    text = f"""module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [{width - 1}:0]   scan_in = '0;
  wire  [{width - 1}:0]   scan_out;
  logic [{width - 1}:0]   pattern [{cycles}];

{instance_text(design.top, ports, sources, "'0")}

  // 250 MHz tester clock on both domains
  always #2 clk = ~clk;

  initial begin
    $readmemb("{pattern_path}", pattern);
    @(negedge clk);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      scan_en = cycle != {capture};
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
    end
    $finish;
  end

endmodule
"""
    return write_source(work, "scan_shift_tb", text)


def read_outputs(log, width, cycles):
    outputs = {}
    for cycle, bits in re.findall(r"^OUT (\d+) ([01xXzZ]+)\s*$", log, re.M):
        if len(bits) != width:
            raise NetlistError(f"output line of cycle {cycle} has {len(bits)} bits, not {width}")
        outputs[int(cycle)] = bits[::-1].lower()
    if len(outputs) != cycles:
        raise NetlistError(f"the simulation printed {len(outputs)} of {cycles} output lines")
    return [outputs[cycle] for cycle in range(cycles)]


# SIMULATED CHAINS
# The shifted pattern comes out after length - 1 further edges, inverted when
# the chain holds an odd number of inversions. Both are found from the output.
def measure_chain(chain, stream, outputs, load):
    for delay in range(load - COMPARED_BITS + 1):
        for parity in (0, 1):
            if all(outputs[cycle][chain] == str(stream[cycle - delay] ^ parity) for cycle in range(delay, load)):
                return delay + 1, parity
    return None, None


def structure_faults(design, build, list_stage):
    faults = []
    traced = {}
    for index in range(len(design.modules[design.top].bits("scan_in"))):
        try:
            traced[index] = trace_chain(design, index)
        except ChainError as error:
            faults.append(str(error))
    flops = scan_flops(design)
    loose = sorted(flops - {name for members, _ in traced.values() for name in members})
    if loose:
        faults.append(f"{len(loose)} scan flops are in no chain, such as {'/'.join(loose[0])}")
    enables, enable_errors = enable_faults(design)
    faults += enable_errors[:10]
    faults += list_faults(design, build, traced, list_stage)
    return traced, faults, f"{len(flops)} scan flops, {enables} scan enables"


# One load of random bits, one capture cycle and a second load that shifts
# the captured state out.
def shift(args, level, design, load):
    work = os.path.join(args.work, level, args.stage)
    os.makedirs(work, exist_ok=True)
    width = len(design.modules[level].bits("scan_in"))
    cycles = 2 * load + 1
    generator = random.Random(args.seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    pattern_path = os.path.abspath(os.path.join(work, "pattern.mem"))
    with open(pattern_path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n")
    bench = write_bench(design, work, cycles, load, pattern_path)
    files = simulation_files(args.work, design_files(args.build, level, args.stage)) + [bench]
    status, log, log_path = simulate(args.simulator, work, "scan_shift", files, "scan_shift_tb")
    if status != 0:
        raise NetlistError(f"the simulation ended with status {status}, see {log_path}")
    return streams, read_outputs(log, width, cycles)


def check_level(args, level):
    design = load_design(args.build, level, args.stage)
    # The chains are stitched in placement and ordered along the clock tree in
    # the tree stage, so netlists from the tree stage on follow the later list.
    list_stage = "place" if args.stage == "place" else "cts"
    traced, faults, structure = structure_faults(design, args.build, list_stage)
    load = max([CHAIN_LIMIT] + [len(flops) for flops, _ in traced.values()]) + COMPARED_BITS
    streams, outputs = shift(args, level, design, load)

    unknown = 0
    changed = 0
    longest = 0
    for chain, stream in enumerate(streams):
        length, parity = measure_chain(chain, stream, outputs, load)
        if length is None:
            faults.append(f"chain {chain}: the shifted pattern never arrives at scan_out[{chain}]")
            continue
        longest = max(longest, length)
        if length > CHAIN_LIMIT:
            faults.append(f"chain {chain} holds {length} flops, more than {CHAIN_LIMIT}")
        if chain in traced and (length, parity) != (len(traced[chain][0]), traced[chain][1]):
            faults.append(f"chain {chain}: simulated {length} flops with parity {parity}, "
                          f"traced {len(traced[chain][0])} with parity {traced[chain][1]}")
        shifted = [str(stream[cycle - length + 1] ^ parity) for cycle in range(len(outputs))]
        captured = range(load, load + length)
        unknown += sum(outputs[cycle][chain] not in "01" for cycle in captured)
        changed += sum(outputs[cycle][chain] != shifted[cycle] for cycle in captured)
        if any(outputs[cycle][chain] != shifted[cycle] for cycle in range(load + length, len(outputs))):
            faults.append(f"chain {chain} does not shift after the capture cycle")
    if unknown:
        faults.append(f"{unknown} captured bits are unknown")
    if not changed:
        faults.append("the capture cycle changed no flop, so scan_en never fell")
    figures = f"{len(streams)} chains, longest {longest} flops, {structure}, capture changed {changed} bits"
    return faults, figures


def main():
    parser = argparse.ArgumentParser()
    simulation_arguments(parser, "build/work/checks/scan")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    failed = 0
    for level in args.levels:
        failed += run_check(f"scan shift {level} {args.stage}", check_level, args, level)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
