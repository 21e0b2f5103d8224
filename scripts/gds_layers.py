"""Lists the GDS layers on which two layouts of one block differ.

    python gds_layers.py BEFORE.gds AFTER.gds TOP [LAYER_PROPERTIES.lyp]

Every cell is compared by name, shape by shape on each layer, and the top
cell's placements too. A layer that differs in any cell is a mask that the
change needs. The script fails on a missing top cell or a cell that only
one layout holds.
"""

import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


def layer_names(path):
    names = {}
    if not path:
        return names
    for item in tree.parse(path).getroot().iter("properties"):
        name = item.findtext("name")
        source = item.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def shapes(layout, cell, index):
    return {str(shape) for shape in cell.shapes(index).each()}


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    before_path, after_path, top = sys.argv[1:4]
    names = layer_names(sys.argv[4] if len(sys.argv) == 5 else "")
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    if top not in cells_before or top not in cells_after:
        fail(f"no cell {top} in both layouts")
    if set(cells_before) != set(cells_after):
        fail(f"cells in one layout only: {sorted(set(cells_before) ^ set(cells_after))[:10]}")

    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[id(layout)] = index

    changed = {}
    for name in sorted(cells_before):
        for key, indexes in sorted(layers.items()):
            old = shapes(before, cells_before[name], indexes[id(before)]) if id(before) in indexes else set()
            new = shapes(after, cells_after[name], indexes[id(after)]) if id(after) in indexes else set()
            if old != new:
                counts = changed.setdefault(key, [0, 0, set()])
                counts[0] += len(old - new)
                counts[1] += len(new - old)
                counts[2].add(name)

    # Placements in the top cell: cells of the kit (standard cells and
    # macros) must stay, and a via cell placed or removed counts on its layers.
    def placements(cell, layout):
        counted = {}
        for instance in cell.each_inst():
            key = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb)
            counted[key] = counted.get(key, 0) + 1
        return counted

    placed_before = placements(cells_before[top], before)
    placed_after = placements(cells_after[top], after)
    differing = {}
    for key in set(placed_before) | set(placed_after):
        count = placed_after.get(key, 0) - placed_before.get(key, 0)
        if count:
            differing[key] = count
    kit_cells = sorted({key[0] for key in differing if key[0].startswith(("sg13g2_", "RM_"))})
    print(f"placements in {top}: {sum(placed_before.values())} before, {sum(placed_after.values())} after, "
          f"{len(differing)} differ; cells of the kit among them: {len(kit_cells)} {' '.join(kit_cells[:5])}")
    for (cell_name, transform, first, second), count in differing.items():
        cell = cells_after.get(cell_name) if count > 0 else cells_before.get(cell_name)
        layout = after if count > 0 else before
        for key, indexes in layers.items():
            index = indexes.get(id(layout))
            if index is not None and not cell.bbox_per_layer(index).empty():
                counts = changed.setdefault(key, [0, 0, set()])
                counts[1 if count > 0 else 0] += abs(count)
                counts[2].add(cell_name)
    for key in sorted(layers):
        name = names.get(key, "")
        if key in changed:
            removed, added, cells = changed[key]
            print(f"layer {key[0]}/{key[1]} {name}: differs, {removed} shapes removed, {added} added, "
                  f"in {', '.join(sorted(cells)[:3])}")
        else:
            print(f"layer {key[0]}/{key[1]} {name}: same")
    if kit_cells:
        fail(f"cells of the kit placed differently: {' '.join(kit_cells[:5])}")
    print(f"masks changed: {len(changed)} layers: "
          f"{' '.join(names.get(key, f'{key[0]}/{key[1]}') for key in sorted(changed))}")


if __name__ == "__main__":
    main()
