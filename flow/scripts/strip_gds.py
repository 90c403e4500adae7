import sys

import pya

# inputs from klayout -rd: source (the partition's GDS), kit (space separated GDS files), out
# Cells that the kit's own GDS defines are emptied, so that the top's merge takes each of them from
# the kit alone and the partition refers to the same cell. The partition's own cells (its vias)
# take its name as a prefix, since the top's DEF defines vias of the same names and the merge
# would add both into one cell. A kit cell whose layout differs from the kit's stops the run.
kit_layout = pya.Layout()
for name in kit.split():
    kit_layout.read(name)
kit_cells = {cell.name: cell for cell in kit_layout.each_cell()}

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
emptied = 0
renamed = 0
for cell in layout.each_cell():
    reference = kit_cells.get(cell.name)
    if reference is None:
        if cell.cell_index() != top.cell_index():
            cell.name = f"{top.name}_{cell.name}"
            renamed += 1
        continue
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        kit_layer = kit_layout.find_layer(info)
        expected = 0 if kit_layer is None else reference.shapes(kit_layer).size()
        if cell.shapes(layer).size() != expected:
            print(f"strip_gds: {cell.name} has {cell.shapes(layer).size()} shapes on {info}, "
                  f"the kit's cell {expected}")
            sys.exit(1)
    cell.clear()
    emptied += 1

layout.write(out)
print(f"strip_gds: {emptied} kit cells emptied, {renamed} own cells renamed, wrote {out}")
