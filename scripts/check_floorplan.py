#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
CHANNEL_LIMIT = 12.0
SRAM_ORIENTATIONS = {"N", "FN"}
LANE_ORIENTATIONS = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}
TRACK_PITCH = {"M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)
        return condition


def read_text(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    with open(path) as stream:
        return stream.read()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def def_sections(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()] if match else []

    components = []
    for entry in section("COMPONENTS"):
        fields = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components.append({
            "name": fields[1].replace("\\", ""),
            "master": fields[2],
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })
    pins = []
    for entry in section("PINS"):
        name = entry.split()[1].replace("\\", "")
        layer = re.search(r"LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins.append({
            "name": name,
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "supply": special,
        })
    blockages = [entry for entry in section("BLOCKAGES") if "PLACEMENT" in entry]
    return die, components, pins, blockages


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(pin, die):
    distances = {
        "left": abs(pin["x"] - die[0]),
        "right": abs(die[2] - pin["x"]),
        "bottom": abs(pin["y"] - die[1]),
        "top": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def port_matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern)


def check_level(level, build, platform):
    failures = Failures()
    floorplan = json.loads(read_text(f"{build}/{level}/floorplan/floorplan.json"))
    placed = json.loads(read_text(f"{build}/{level}/place/place.json"))
    limits = tomllib.loads(read_text(f"signoff/{level}.limits.toml"))
    chains_text = read_text(f"{build}/{level}/place/{level}.chains")
    die, components, pins, blockages = def_sections(read_text(f"{build}/{level}/place/{level}.def"))

    lefs = [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in floorplan["macro_masters"]]
    lefs += [f"{build}/{block[1]}/abstract/{block[1]}.lef" for block in floorplan["blocks"]]
    sizes = lef_sizes(sorted(set(lefs)))
    figures = {}

    # UTILIZATION
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    own = floorplan["cell_area"] + floorplan["macro_area"]
    failures.check(floorplan["utilization"] == UTILIZATION,
                   f"{level}: utilization setting {floorplan['utilization']} is not {UTILIZATION}")
    if floorplan["blocks"]:
        free_area = core_area - floorplan["block_area"]
        share = own / free_area
        failures.check(share <= UTILIZATION + UTILIZATION_TOLERANCE,
                       f"{level}: own cells and SRAMs fill {100 * share:.1f}% of the area beside the partitions")
    else:
        share = own / core_area
        failures.check(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"{level}: synthesized cells and SRAMs fill {100 * share:.1f}% of the core, not 52%")
    figures["synthesized utilization"] = f"{100 * share:.1f}%"
    free_placed = placed["core_area"] - placed.get("block_area", 0.0)
    figures["placed utilization"] = f"{100 * (placed['cell_area'] + placed['macro_area']) / free_placed:.1f}%"
    figures["cells"] = placed["cells"]
    failures.check(abs(placed["core_area"] - core_area) < 1.0, f"{level}: placed core differs from the floorplan")

    # MACROS AND KEEP-OUTS
    macros = [c for c in components if c["master"] in floorplan["macro_masters"]]
    blocks = [c for c in components if c["master"] in {block[1] for block in floorplan["blocks"]}]
    cells = [c for c in components if sizes.get(c["master"], (0, 0, "CORE"))[2] == "CORE"]
    for component in components:
        failures.check(component["master"] in sizes, f"{level}: no LEF size for {component['master']}")
        failures.check(component["orient"] is not None, f"{level}: {component['name']} is not placed")
    for macro in macros:
        failures.check(macro["orient"] in SRAM_ORIENTATIONS,
                       f"{level}: SRAM {macro['name']} has orientation {macro['orient']}, not R0 or MY")
    failures.check(len([b for b in blockages if "SOFT" in b]) >= len(macros),
                   f"{level}: fewer hold-room blockages than SRAMs")
    halo = floorplan["macro_halo"]
    keep_outs = []
    for hard in macros + blocks:
        box = box_of(hard, sizes)
        keep_outs.append((hard["name"], (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for cell in cells:
        if cell["orient"] is None or cell["master"] not in sizes:
            continue
        box = box_of(cell, sizes)
        for name, keep_out in keep_outs:
            if overlaps(box, keep_out):
                failures.append(f"{level}: {cell['name']} lies in the keep-out of {name}")
                break
    figures["SRAMs"] = len(macros)

    # PARTITIONS AND CHANNELS
    if floorplan["blocks"]:
        by_name = {block["name"]: block for block in blocks}
        for name, master, corner, orient in floorplan["blocks"]:
            block = by_name.get(name)
            if failures.check(block is not None, f"{level}: partition {name} is missing"):
                if master == "hash_lane":
                    failures.check(block["orient"] == LANE_ORIENTATIONS[orient],
                                   f"{level}: {name} is {block['orient']}, not {orient}")
        spine = [float(value) for value in floorplan["spans"]["spine"].split("-")]
        lanes = [box_of(by_name[name], sizes) for name, master, _, _ in floorplan["blocks"]
                 if master == "hash_lane" and name in by_name]
        widest = 0.0
        for lane in lanes:
            gap = spine[0] - lane[2] if lane[2] <= spine[0] else lane[0] - spine[1]
            widest = max(widest, gap)
            for other in lanes:
                if other is not lane and other[0] < lane[2] and lane[0] < other[2] and other[1] >= lane[3]:
                    widest = max(widest, other[1] - lane[3])
        failures.check(floorplan["channel"] <= CHANNEL_LIMIT, f"{level}: channel setting above 12 um")
        failures.check(widest <= CHANNEL_LIMIT + 1e-3, f"{level}: a channel is {widest:.2f} um wide")
        figures["widest channel"] = f"{widest:.2f} um"

    # PIN SIDES
    signal_pins = [pin for pin in pins if not pin["supply"]]
    for pin in signal_pins:
        if not failures.check(pin["x"] is not None, f"{level}: pin {pin['name']} is not placed"):
            continue
        side = next((side for side, patterns in floorplan["pin_sides"].items()
                     if any(port_matches(pin["name"], pattern) for pattern in patterns)), None)
        if not failures.check(side is not None, f"{level}: pin {pin['name']} belongs to no side"):
            continue
        edge, _, span = side.partition(":")
        failures.check(pin_edge(pin, die) == edge, f"{level}: pin {pin['name']} is on the {pin_edge(pin, die)} edge, not {edge}")
        if span:
            low, high = [float(value) for value in floorplan["spans"].get(span, span).split("-")]
            along = pin["x"] if edge in ("top", "bottom") else pin["y"]
            failures.check(low - 1e-3 <= along <= high + 1e-3, f"{level}: pin {pin['name']} lies outside {side}")
    figures["pins"] = len(signal_pins)

    # PIN SPACING
    # Neighbours on one edge and layer stay two tracks apart, and a spread side
    # fills at least nine tenths of its edge.
    by_edge = {}
    for pin in signal_pins:
        if pin["x"] is not None:
            along = pin["x"] if pin_edge(pin, die) in ("top", "bottom") else pin["y"]
            by_edge.setdefault((pin_edge(pin, die), pin["layer"]), []).append(along)
    for (edge, layer), positions in by_edge.items():
        positions.sort()
        gaps = [second - first for first, second in zip(positions, positions[1:])]
        failures.check(not gaps or min(gaps) >= 2 * TRACK_PITCH.get(layer, 0.0) - 1e-3,
                       f"{level}: pins on the {edge} edge ({layer}) stand {min(gaps or [0]):.3f} um apart")
    for side in floorplan.get("spread_sides", []):
        positions = sorted(p for (edge, _), values in by_edge.items() if edge == side for p in values)
        length = die[3] - die[1] if side in ("left", "right") else die[2] - die[0]
        failures.check(positions and positions[-1] - positions[0] >= 0.9 * length,
                       f"{level}: the {side} pins are not spread over the edge")

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    failures.check(floorplan["signal_layers"][-1] == top_layer,
                   f"{level}: signals route to {floorplan['signal_layers'][-1]}, the limit is {top_layer}")
    for layer in floorplan["supply_pin_layers"]:
        failures.check(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_supply),
                       f"{level}: supply pins on {layer} above {top_supply}")
    for pin in signal_pins:
        if pin["layer"]:
            failures.check(LAYER_ORDER.index(pin["layer"]) <= LAYER_ORDER.index(top_layer),
                           f"{level}: pin {pin['name']} on {pin['layer']} above {top_layer}")

    # SCAN CHAINS
    rows = [line.split("\t") for line in chains_text.splitlines() if line and not line.startswith("#")]
    failures.check(rows and rows[0] == ["chain", "position", "clock", "instance"], f"{level}: chain list has no header")
    chains = {}
    for chain, position, clock, instance in rows[1:]:
        chains.setdefault(int(chain), []).append((int(position), clock, instance))
    expected = {index: clock for clock, (first, last) in floorplan["scan_chains"].items()
                for index in range(first, last + 1)}
    failures.check(set(chains) == set(expected), f"{level}: chains {sorted(chains)} differ from the plan")
    stitched = []
    for index, members in chains.items():
        members.sort()
        failures.check(len(members) <= floorplan["scan_chain_limit"],
                       f"{level}: chain {index} holds {len(members)} flops")
        failures.check({clock for _, clock, _ in members} == {expected.get(index)},
                       f"{level}: chain {index} mixes clocks or has the wrong one")
        last = members[-1][2]
        failures.check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in floorplan["sync_first_stages"]),
                       f"{level}: chain {index} ends on synchronizer stage {last}")
        stitched += [instance for _, _, instance in members]
    scan_flops = {c["name"] for c in components if c["master"].startswith("SDFH")}
    failures.check(len(stitched) == len(set(stitched)), f"{level}: a flop sits in two chains")
    failures.check(set(stitched) == scan_flops,
                   f"{level}: {len(scan_flops - set(stitched))} scan flops are in no chain")
    figures["chains"] = len(chains)
    figures["longest chain"] = max((len(members) for members in chains.values()), default=0)
    return failures, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    failed = 0
    for level in args.levels:
        try:
            failures, figures = check_level(level, args.build, args.platform)
        except (FileNotFoundError, KeyError, ValueError) as error:
            failures, figures = [f"{level}: cannot check, {type(error).__name__}: {error}"], {}
        summary = ", ".join(f"{name} {value}" for name, value in figures.items())
        print(f"{level}: {'FAIL' if failures else 'PASS'} {summary}")
        for failure in failures[:20]:
            print(f"  {failure}")
        if len(failures) > 20:
            print(f"  ... {len(failures) - 20} more")
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
