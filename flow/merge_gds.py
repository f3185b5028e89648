import re
import sys

import pya

# Called as klayout -zz -r flow/merge_gds.py -rd design=DEF -rd lyt=... -rd lefs="..." -rd gds="..."
# -rd top=... -rd empty=REGEX -rd out=...

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The technology's own LEF path counts from the DEF's folder, so every LEF is given in full instead,
# or the layout would lose its vias with only a warning.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# cell views from the kit's GDS
# Every cell but the top and the vias loses what the LEF gave it and takes its GDS layout instead.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty)
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.match(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.name != top:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

merged.write(out)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
