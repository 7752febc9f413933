import glob
import os
import re
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE).
level = globals()["level"]
build = os.path.abspath(globals()["build"])
platform = globals()["platform"]
stage_dir = os.path.join(build, level, "final")

partitions = ["chunker", "hash_lane"] if level == "dedup_top" else []
empty_allowed = re.compile(r"fakeram.*")

# LEF AND DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
lefs += [os.path.join(build, name, "abstract", name + ".lef") for name in partitions]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(stage_dir, level + ".def"), options)
top_index = layout.cell(level).cell_index()

# Cells from the LEF are emptied and filled again from their GDS. The vias that
# the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

streams = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
streams += [os.path.join(build, name, "final", name + ".gds") for name in partitions]
for stream in streams:
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(level).copy_tree(layout.cell(level))

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"MERGE {level}: cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"MERGE {level}: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

# Without timestamps the same layout always gives the same file, which the
# top's sign-off compares with the partitions' own runs.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(os.path.join(stage_dir, level + ".gds"), save_options)
print(f"MERGE {level}: {len(streams)} cell libraries merged into {level}.gds")
