# A copy of the partition's GDS whose standard cells are left empty. The merge reads the kit's layouts of
# these cells as well, and two layouts of one cell would be joined into one with every shape twice.
import klayout.db as db

kit_cells = set()
for name in kit_files.split():
    kit = db.Layout()
    kit.read(name)
    kit_cells.update(cell.name for cell in kit.each_cell())

layout = db.Layout()
layout.read(partition_file)
emptied = 0
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear_shapes()
        emptied += 1
layout.write(out_file)
print(f"{emptied} kit cells emptied in {out_file}")
