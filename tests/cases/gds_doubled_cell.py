import pya

# inputs from klayout -rd: kit (space separated GDS files), out
# A top cell with two inverters, whose cell holds every shape of the kit's inverter twice.
layout = pya.Layout()
for name in kit.split():
    layout.read(name)
inverter = layout.cell("sg13g2_inv_1")
for layer in layout.layer_indexes():
    for shape in list(inverter.shapes(layer).each()):
        inverter.shapes(layer).insert(shape)
top = layout.create_cell("doubled_top")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(5000, 0)))
keep = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
    if cell_index not in keep:
        layout.delete_cell(cell_index)
layout.write(out)
