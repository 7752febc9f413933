#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def read(path):
    if not os.path.exists(path):
        sys.exit(f"break_netlists: {path} is missing")
    with open(path) as stream:
        return stream.read()


def write(root, level, stage, name, text):
    folder = os.path.join(root, level, stage)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as stream:
        stream.write(text)


def link(build, root, level, stage, name):
    folder = os.path.join(root, level, stage)
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, name)
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(os.path.join(build, level, stage, name)), target)


# NETLIST EDITS
def instance_span(text, name):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s+\(", text, re.M)
    if not match:
        sys.exit(f"break_netlists: no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(rf"\.{pin}\(\s*").search(text, start, end)
    if not match:
        sys.exit(f"break_netlists: {name} has no pin {pin}")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def pin_net(text, name, pin):
    start, end = pin_span(text, name, pin)
    return text[start:end].strip()


# Escaped names end at a blank, so one always follows the new net.
def set_pin(text, name, pin, net):
    start, end = pin_span(text, name, pin)
    return text[:start] + net + " " + text[end:]


def add_cells(text, module, declarations):
    match = re.search(rf"^module\s+{module}\b.*?;\s*$", text, re.M | re.S)
    return text[:match.end()] + "\n" + declarations + text[match.end():]


def chain_members(path):
    chains = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if len(fields) == 4 and fields[0].isdigit():
            chains.setdefault(int(fields[0]), []).append(fields[3])
    return chains


# CASES
# Two chains exchange their tails: chain 0 then ends at scan_out[1].
def scan_crossed(build, root):
    text = read(os.path.join(build, "chunker/place/chunker.v"))
    chains = chain_members(os.path.join(build, "chunker/place/chunker.chains"))
    first, second = chains[0][5], chains[1][5]
    first_net, second_net = pin_net(text, first, "SI"), pin_net(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    write(root, "chunker", "place", "chunker.v", text)
    link(build, root, "chunker", "place", "chunker.chains")


# mark_valid is driven from a scan input, which no reset reaches.
def reset_unknown(build, root):
    text = read(os.path.join(build, "chunker/synth/chunker.v"))
    driver = re.search(r"^\s*INV\w+\s+(\S+)\s+\(\s*\.Y\(mark_valid\)", text, re.M)
    if not driver:
        sys.exit("break_netlists: no inverter drives mark_valid")
    write(root, "chunker", "synth", "chunker.v", set_pin(text, driver.group(1).lstrip("\\"), "A", "scan_in[0]"))


# Bit 0 of the hash SRAM's read data is stuck at 0 ahead of its test mux.
def mbist_read_stuck(build, root):
    text = read(os.path.join(build, "chunker/synth/chunker.v"))
    bits = pin_net(text, "u_hash_ram.u_ram", "rd_out").strip("{} ").split(",")
    stuck = bits[-1].strip()
    bits[-1] = " broken_read_open "
    text = set_pin(text, "u_hash_ram.u_ram", "rd_out", "{" + ",".join(bits) + "}")
    text = add_cells(text, "chunker", f"  wire broken_read_open;\n  TIELOx1_ASAP7_75t_R broken_read_tie (.L({stuck} ));\n")
    write(root, "chunker", "synth", "chunker.v", text)
    for level in ("hash_lane", "dedup_top"):
        link(build, root, level, "synth", f"{level}.v")


# Every cell in SLVT, and test_mode gating the chip enable of the hash SRAM
# behind its BIST mux.
def measures_slvt_mux(build, root):
    text = read(os.path.join(build, "chunker/place/chunker.v"))
    enable = pin_net(text, "u_hash_ram.u_ram", "ce_in")
    text = set_pin(text, "u_hash_ram.u_ram", "ce_in", "broken_enable")
    text = add_cells(text, "chunker", "  wire broken_enable;\n"
                     f"  AND2x2_ASAP7_75t_R broken_gate (.A({enable} ), .B(test_mode), .Y(broken_enable));\n")
    text = re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)
    write(root, "chunker", "place", "chunker.v", text)


# Parasitics of another layout, with a net that no netlist has.
def stale_parasitics(build, root):
    for level in ("chunker", "hash_lane", "dedup_top"):
        for corner in ("SS", "FF"):
            text = f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n*NAME_MAP\n*1 broken_net\n\n*D_NET *1 0.001\n*END\n'
            write(root, level, "parasitics", f"{corner}.spef", text)


CASES = [scan_crossed, reset_unknown, mbist_read_stuck, measures_slvt_mux, stale_parasitics]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for case in CASES:
        root = os.path.join(args.out, case.__name__)
        shutil.rmtree(root, ignore_errors=True)
        case(args.build, root)
        print(f"break_netlists: wrote {root}")
    shutil.rmtree(os.path.join(args.out, "no_parasitics"), ignore_errors=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
