import sys

import pya

errors = 0

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# the DEF reader's cells of the LEF macros are emptied, its vias and fill kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

for path in cell_files.split():
    layout.read(path)

# A hardened block's GDS holds copies of the kit cells that it uses. Read as they come, they
# would double the shapes of those cells, so the block is read with the shared cells skipped.
shared = pya.LoadLayoutOptions()
shared.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in macro_files.split():
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    held = layout.cell(name)
    if held is None:
        print(f"[ERROR] {path}: no instance of {name} in {in_def}")
        errors += 1
        continue
    held.name = name + "__lef"
    layout.read(path, shared)
    merged = layout.cell(name)
    instances = [instance for instance in top.each_inst() if instance.cell_index == held.cell_index()]
    for instance in instances:
        instance.cell_index = merged.cell_index()
    layout.delete_cell(held.cell_index())
    print(f"[INFO] {name}: {len(instances)} instances from {path}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)

for cell in result.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} is empty")
        errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is an orphan")
        errors += 1

result.write(out_file)
print(f"[INFO] {out_file}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
