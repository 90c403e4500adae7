import sys

import pya

# inputs from klayout -rd: gds, kit (space separated GDS files), blocks (optional, the GDS of each
# hardened block), out (a table in reStructuredText)
# Lists every structure with its shapes, its direct references and its placements in the flat
# layout. It fails where a cell of the kit holds other shapes than the kit's own definition, or
# a via or other cell holds the same shape twice on one layer, as after a merge that adds a
# second copy to it. Kit cells and the blocks' top cells are judged by their shape count against
# their own GDS instead, since some kit cells hold doubled contacts and a block's straps and pins
# may overlap exactly.
kit_layout = pya.Layout()
for name in kit.split():
    kit_layout.read(name)
kit_cells = {cell.name: cell for cell in kit_layout.each_cell()}

# the hardened blocks' own top cells, judged by count like kit cells
block_counts = {}
for name in globals().get("blocks", "").split():
    block_layout = pya.Layout()
    block_layout.read(name)
    block_top = block_layout.top_cell()
    block_counts[block_top.name] = {str(block_layout.get_info(layer)): block_top.shapes(layer).size()
                                    for layer in block_layout.layer_indexes()}

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"GDS-STRUCTURES FAIL: {gds} has {len(tops)} top structures")
    sys.exit(1)
top = tops[0]

# placements in the flat layout, counted up the hierarchy
placements = {top.cell_index(): 1}


def placed(cell_index):
    if cell_index not in placements:
        placements[cell_index] = sum(parent.inst().size() * placed(parent.parent_cell_index())
                                     for parent in layout.cell(cell_index).each_parent_inst())
    return placements[cell_index]


rows = []
problems = []
for cell in layout.each_cell():
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    own = cell.name not in kit_cells and cell.name not in block_counts and cell.cell_index() != top.cell_index()
    for layer in layout.layer_indexes() if own else []:
        seen = set()
        doubled = 0
        for shape in cell.shapes(layer).each():
            key = str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
            doubled += key in seen
            seen.add(key)
        if doubled:
            problems.append(f"{cell.name}: {doubled} shapes on {layout.get_info(layer)} stand twice")
    references = sum(1 for _ in cell.each_parent_inst())
    rows.append((cell.name, shapes, references, placed(cell.cell_index())))
    if cell.name in block_counts:
        counts = {str(layout.get_info(layer)): cell.shapes(layer).size() for layer in layout.layer_indexes()}
        for info in set(counts) | set(block_counts[cell.name]):
            if counts.get(info, 0) != block_counts[cell.name].get(info, 0):
                problems.append(f"{cell.name}: {counts.get(info, 0)} shapes on {info}, "
                                f"the block's own GDS {block_counts[cell.name].get(info, 0)}")
    reference = kit_cells.get(cell.name)
    if reference is None:
        continue
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        kit_layer = kit_layout.find_layer(info)
        expected = 0 if kit_layer is None else reference.shapes(kit_layer).size()
        if cell.shapes(layer).size() != expected:
            problems.append(f"{cell.name}: {cell.shapes(layer).size()} shapes on {info}, the kit's cell {expected}")

width = max(len(row[0]) for row in rows)
lines = [f"{'=' * width} ====== ========== ==========",
         f"{'structure':<{width}} shapes references placements",
         f"{'=' * width} ====== ========== =========="]
for name, shapes, references, count in sorted(rows):
    lines.append(f"{name:<{width}} {shapes:>6} {references:>10} {count:>10}")
lines.append(lines[0])
with open(out, "w") as table:
    table.write("\n".join(lines) + "\n")
print(f"{gds}: {len(rows)} structures, top {top.name}, table in {out}")
for problem in problems[:20]:
    print(problem)
if problems:
    print(f"GDS-STRUCTURES FAIL: {len(problems)} layers of cells hold doubled shapes or differ from the kit")
    sys.exit(1)
print("GDS-STRUCTURES PASS")
