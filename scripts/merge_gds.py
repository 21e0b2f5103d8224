import collections
import re
import sys

import klayout.db as db

# variables from klayout -rd
def_file = globals()["def"]
out_file = globals()["out"]
top_name = globals()["top"]


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def fail(message):
    print(f"merge_gds: error: {message}")
    sys.exit(1)


options = db.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths are given whole, so nothing is looked up beside the DEF, where a
# missing via LEF would drop the signal vias with only a warning.
config.read_lef_with_def = False
config.lef_files = read_list(lefs)
config.map_file = map
config.macro_layout_files = read_list(layouts)
# every cell and macro comes from its layout, never from its LEF abstract
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells after reading {def_file}")
top = tops[0]
top.name = top_name

# each placed master must carry its own layout
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty()
)
if empty:
    fail(f"{len(empty)} cells without layout, such as {', '.join(empty[:5])}")

# every via of the routed nets, counted by name in the DEF and as placed via
# cells in the layout
used = collections.Counter()
in_nets = False
with open(def_file) as handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            used.update(re.findall(r"\)\s+(?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([A-Za-z_]\w*)", line))
if not used:
    fail(f"{def_file} holds no routed via")
placed = collections.Counter(instance.cell.name for instance in top.each_inst())
lost = {name: count - placed[f"VIA_{name}"] for name, count in used.items() if placed[f"VIA_{name}"] < count}
if lost:
    fail(f"{sum(lost.values())} routed vias were lost, such as {', '.join(sorted(lost)[:3])}")

layout.write(out_file)
instances = sum(1 for _ in top.each_inst())
masters = sum(1 for _ in top.each_child_cell())
print(f"merge_gds: {instances} instances of {masters} masters, top {top_name}, written {out_file}")
