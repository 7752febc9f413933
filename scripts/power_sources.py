#!/usr/bin/env python3
"""Writes the top's bump list from the power grid stage into its sign-off settings."""
import argparse
import csv
import re
import sys

BEGIN = "# POWER\n"
# A bump pad of 16 um touches its net's M9 straps over its whole length, so
# each bump feeds each of them at its centre and 6 um either side.
PAD_POINTS = [-6.0, 0.0, 6.0]
HEADER = """# POWER
# Written by scripts/power_sources.py from the power grid stage's bumps.tsv
# (make power-sources). Three feed points under each 16 um bump pad, on each
# M9 strap of its net in its column; VDD and VSS bumps form a checkerboard.
[power]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps")
    parser.add_argument("config")
    args = parser.parse_args()

    points = {}
    with open(args.bumps) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            for offset in PAD_POINTS:
                y = float(row["y_um"]) + offset
                points.setdefault(row["net"], []).append(f'["{row["layer"]}", {float(row["x_um"]):.3f}, {y:.3f}]')
    if sorted(points) != ["VDD", "VSS"]:
        sys.exit(f"{args.bumps}: expected bumps of VDD and VSS, found {sorted(points)}")

    lines = []
    for net in ["VDD", "VSS"]:
        lines.append(f"sources.{net} = [")
        for first in range(0, len(points[net]), 4):
            lines.append("  " + ", ".join(points[net][first:first + 4]) + ",")
        lines.append("]")
    block = HEADER + "\n".join(lines) + "\n"

    with open(args.config) as stream:
        text = stream.read()
    # The power block is the last section of the file.
    start = text.find(BEGIN)
    if start < 0 or re.search(r"^\[(?!power\])", text[start:], re.M):
        sys.exit(f"{args.config}: no power block at the end of the file")
    with open(args.config, "w") as stream:
        stream.write(text[:start] + block)
    print(f"{args.config}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
