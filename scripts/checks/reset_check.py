#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from netlist import NetlistError
from simulation import (design_files, instance_text, run_check, simulate, simulation_arguments, simulation_files,
                        top_ports, write_source)

CLOCK_PERIODS_PS = {"clk": 943, "cfg_clk": 5000}
RESETS = ["rst_n", "cfg_rst_n"]
RESET_CYCLES = 8          # of the slowest clock of the level
AFTER_CYCLES = 32

# CONTROL PORTS
# Inputs that qualify others are held idle, every other input is unknown.
# Outputs listed here must be known from the last reset cycle on. The rest
# are data, which may stay unknown while their valid is low.
IDLE_INPUTS = {
    "chunker": {"page_valid": "1'b0", "bist_start": "1'b0"},
    "hash_lane": {"page_valid": "1'b0", "mark_valid": "1'b0", "mark_page_end": "1'b0", "grant_busy": "1'b0",
                  "ctx_ld_valid": "1'b0", "ctx_st_ack": "1'b0", "desc_grant": "1'b0", "bist_start": "1'b0"},
    "dedup_top": {"s_axis_tvalid": "1'b0", "desc_ready": "1'b1", "cfg_req": "1'b0"},
}
CONTROL_OUTPUTS = {
    "chunker": ["mark_valid", "mark_page_end", "bist_done"],
    "hash_lane": ["page_free", "grant_req", "ctx_st_req", "ctx_st_valid", "desc_req", "desc_valid", "bist_done"],
    "dedup_top": ["s_axis_tready", "desc_valid", "cfg_ack"],
}

# Outputs that the interface holds low while a reset is asserted, from the
# moment it is asserted, and outputs that are low once reset has acted.
LOW_IN_RESET = {"dedup_top": {"s_axis_tready": "rst_n", "desc_valid": "rst_n", "cfg_ack": "cfg_rst_n"}}
LOW_AFTER_RESET = {"bist_done"}


def write_bench(work, level, ports):
    clocks = [clock for clock in CLOCK_PERIODS_PS if clock in ports]
    resets = [reset for reset in RESETS if reset in ports]
    slowest = max(CLOCK_PERIODS_PS[clock] for clock in clocks)
    reset_cycles = math.ceil(RESET_CYCLES * slowest / CLOCK_PERIODS_PS["clk"])
    watched = CONTROL_OUTPUTS[level]
    missing = [port for port in watched + list(IDLE_INPUTS[level]) if port not in ports]
    if missing:
        raise NetlistError(f"{level} has no port {', '.join(missing)}")

    sources = {"test_mode": "1'b0", "scan_en": "1'b0"}
    sources.update(IDLE_INPUTS[level])
    sources.update({port: port for port in clocks + resets + watched})
    declarations = [f"  logic {port} = 1'b0;" for port in clocks]
    declarations += [f"  logic {port} = 1'b0;" for port in resets]
    declarations += [f"  wire  {port};" for port in watched]
    toggles = [f"  always #({CLOCK_PERIODS_PS[clock] // 2}ps) {clock} = ~{clock};" for clock in clocks]
    releases = "\n".join(f"        {reset} = 1'b1;" for reset in resets)
    values = ", ".join(resets + watched)
    formats = " ".join(["%b"] * len(resets + watched))
    text = f"""module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

{chr(10).join(declarations)}

{instance_text(level, ports, sources, "'x")}

{chr(10).join(toggles)}

  initial begin
    $display("NAMES {' '.join(resets + watched)}");
    #1ps;
    $display("SAMPLE -1 {formats}", {values});
    for (int cycle = 0; cycle < {reset_cycles + AFTER_CYCLES}; cycle++) begin
      @(negedge clk);
      $display("SAMPLE %0d {formats}", cycle, {values});
      if (cycle == {reset_cycles - 1}) begin
{releases}
      end
    end
    $finish;
  end

endmodule
"""
    return write_source(work, "reset_check_tb", text), reset_cycles


def judge(log, level, reset_cycles):
    names = re.search(r"^NAMES (.*)$", log, re.M)
    samples = re.findall(r"^SAMPLE (-?\d+) (.*)$", log, re.M)
    if not names or len(samples) != reset_cycles + AFTER_CYCLES + 1:
        raise NetlistError(f"the simulation printed {len(samples)} of {reset_cycles + AFTER_CYCLES + 1} samples")
    names = names.group(1).split()
    faults = []
    last_reset = reset_cycles - 1
    for cycle, text in samples:
        cycle = int(cycle)
        if len(text.split()) != len(names):
            raise NetlistError(f"cannot read the sample of cycle {cycle}: '{text}'")
        values = dict(zip(names, text.split()))
        for port, value in values.items():
            reset = LOW_IN_RESET.get(level, {}).get(port)
            if reset and values[reset] == "0" and value != "0":
                faults.append(f"{port} is {value} in cycle {cycle} while {reset} is asserted")
            if cycle < last_reset or port in RESETS:
                continue
            if value not in "01":
                faults.append(f"{port} is {value} in cycle {cycle}, {cycle - last_reset} after reset")
            elif port in LOW_AFTER_RESET and value != "0":
                faults.append(f"{port} is high in cycle {cycle}, {cycle - last_reset} after reset")
    return faults


def check(args, level, stage):
    work = os.path.join(args.work, level, stage)
    ports = top_ports(args.build, level, stage)
    bench, reset_cycles = write_bench(work, level, ports)
    files = simulation_files(args.work, design_files(args.build, level, stage)) + [bench]
    status, log, log_path = simulate(args.simulator, work, "reset_check", files, "reset_check_tb")
    if status != 0:
        raise NetlistError(f"the simulation ended with status {status}, see {log_path}")
    faults = judge(log, level, reset_cycles)
    return faults, f"{len(CONTROL_OUTPUTS[level])} control outputs over {AFTER_CYCLES} cycles after {reset_cycles} in reset"


def main():
    parser = argparse.ArgumentParser()
    simulation_arguments(parser, "build/work/checks/reset")
    parser.add_argument("--stages", default="rtl synth place")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    failed = 0
    for level in args.levels:
        for stage in args.stages.split():
            failed += run_check(f"reset check {level} {stage}", check, args, level, stage)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
