#!/usr/bin/env python3
import argparse
import functools
import os
import re
import sys

from netlist import BUFFER_CELLS, FILLER_CELLS, INVERTER_CELLS, NetlistError, cell_family, read_text
from simulation import LEVELS, load_design, run_check

SLVT_LIMIT = 0.25
TEST_MUX_LIMIT = 1
SRAM_TOTAL = 22
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
SRAM_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
SRAM_OUTPUT = "rd_out"
TEST_SELECT_PORTS = {"test_mode", "scan_en"}
TEST_SELECT_FLOPS = re.compile(r"(^|\.)bist_sel\b")
CONE_ENDS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|TIE)")   # flops, latches, clock gates and ties


def is_macro(cell):
    return cell.startswith("fakeram")


@functools.lru_cache(maxsize=None)
def design_of(build, level, stage):
    return load_design(build, level, stage)


# SLVT SHARE
# Cells as the placer counts them, without taps, fillers and decaps.
def slvt_share(args, level):
    design = design_of(args.build, level, args.stage)
    cells = [instance.cell for instance in design.modules[level].instances
             if instance.cell not in design.modules and not is_macro(instance.cell)
             and not FILLER_CELLS.match(cell_family(instance.cell))]
    slvt = sum(cell.endswith("_ASAP7_75t_SL") for cell in cells)
    share = slvt / len(cells) if cells else 1.0
    faults = [] if cells and share <= SLVT_LIMIT else [f"SLVT is {100 * share:.1f}% of {len(cells)} cells"]
    return faults, f"{100 * share:.1f}% ({slvt} of {len(cells)} cells, limit {100 * SLVT_LIMIT:.0f}%)"


# SRAM TEST MUXES
# A test mux is logic that a test select steers: the March's select flop,
# test_mode or scan_en, reached through buffers and inverters. Synthesis
# splits a mux over gates of both sides, so the muxes on a pin are counted as
# the distinct selects in its input cone, or on the paths from its read data
# to the next flops.
class TestLogic:
    def __init__(self, design):
        self.design = design
        self.table = design.connectivity(design.top)
        self.select_memo = {}
        self.backward_memo = {}
        self.forward_memo = {}

    def select(self, net):
        if net not in self.select_memo:
            driver = self.table.drivers.get(net)
            result = None
            if driver is not None and driver[0] == "port":
                result = net if net in TEST_SELECT_PORTS else None
            elif driver is not None and driver[0] == "assign":
                result = self.select(driver[1])
            elif driver is not None:
                instance = driver[0]
                family = cell_family(instance.cell)
                if BUFFER_CELLS.match(family) or INVERTER_CELLS.match(family):
                    result = self.select(instance.pins["A"][0])
                elif CONE_ENDS.match(family) and TEST_SELECT_FLOPS.search(instance.name):
                    result = instance.name
            self.select_memo[net] = result
        return self.select_memo[net]

    def pins_of(self, instance, direction):
        pins = self.design.directions[cell_family(instance.cell)]
        return [net for pin, nets in instance.pins.items() if pins.get(pin) == direction for net in nets]

    def is_gate(self, instance):
        return (instance.cell not in self.design.modules and not is_macro(instance.cell)
                and not CONE_ENDS.match(cell_family(instance.cell)))

    def backward(self, net):
        if net not in self.backward_memo:
            self.backward_memo[net] = frozenset()
            driver = self.table.drivers.get(net)
            selects = set()
            if driver is not None and driver[0] == "assign":
                selects = self.backward(driver[1])
            elif driver is not None and driver[0] != "port" and self.is_gate(driver[0]):
                for source in self.pins_of(driver[0], "input"):
                    selects |= {self.select(source)} - {None}
                    selects |= self.backward(source)
            self.backward_memo[net] = frozenset(selects)
        return self.backward_memo[net]

    def forward(self, net):
        if net not in self.forward_memo:
            self.forward_memo[net] = frozenset()
            selects = set()
            for load in self.table.loads.get(net, []):
                if load[0] == "assign":
                    selects |= self.forward(load[1])
                elif load[0] != "port" and self.is_gate(load[0]):
                    instance = load[0]
                    selects |= {self.select(source) for source in self.pins_of(instance, "input")} - {None}
                    for output in self.pins_of(instance, "output"):
                        selects |= self.forward(output)
            self.forward_memo[net] = frozenset(selects)
        return self.forward_memo[net]


def test_muxes(args, level):
    design = design_of(args.build, level, args.stage)
    logic = TestLogic(design)
    faults = []
    worst = 0
    pins = 0
    unmuxed = 0
    macros = [instance for instance in design.modules[level].instances if is_macro(instance.cell)]
    for macro in macros:
        for pin, nets in macro.pins.items():
            if pin not in SRAM_INPUTS + (SRAM_OUTPUT,):
                continue
            for offset, net in enumerate(nets):
                selects = logic.forward(net) if pin == SRAM_OUTPUT else logic.backward(net)
                pins += 1
                worst = max(worst, len(selects))
                unmuxed += not selects
                if len(selects) > TEST_MUX_LIMIT:
                    bit = f"{pin}[{len(nets) - 1 - offset}]" if len(nets) > 1 else pin
                    faults.append(f"{macro.name}/{bit} is steered by {', '.join(sorted(selects))}")
    figures = (f"{len(macros)} SRAMs, {pins} pins, at most {worst} test mux (limit {TEST_MUX_LIMIT}), "
               f"{unmuxed} pins without one")
    return faults, figures


def sram_count(args):
    design = design_of(args.build, "dedup_top", args.stage)
    srams = sum(is_macro(instance.cell) for _, instance in design.leaves())
    faults = [] if srams == SRAM_TOTAL else [f"{srams} SRAMs, not {SRAM_TOTAL}"]
    return faults, f"{srams} SRAMs in the block (plan {SRAM_TOTAL})"


def outline(args):
    path = os.path.join(args.build, "dedup_top", args.stage, "dedup_top.def")
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise NetlistError(f"{path}: no units or die area")
    left, bottom, right, top = (int(value) / int(units.group(1)) for value in area.groups())
    ratio = (right - left) / (top - bottom)
    faults = [] if abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT else [f"width over height is {ratio:.3f}"]
    return faults, f"{right - left:.1f} x {top - bottom:.1f} um, ratio {ratio:.3f} (plan {ASPECT:.0f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="place")
    parser.add_argument("levels", nargs="*", default=LEVELS)
    args = parser.parse_args()

    failed = 0
    for level in args.levels:
        failed += run_check(f"slvt share {level} {args.stage}", slvt_share, args, level)
        failed += run_check(f"sram test muxes {level} {args.stage}", test_muxes, args, level)
    if "dedup_top" in args.levels:
        failed += run_check(f"sram count {args.stage}", sram_count, args)
        failed += run_check(f"outline dedup_top {args.stage}", outline, args)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
