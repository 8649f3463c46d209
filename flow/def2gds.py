import sys

import pya

# Variables from klayout -rd: tech_file, def_file, gds_files, out_file, design
technology = pya.Technology()
technology.load(tech_file)

layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)

# LEF macros with FOREIGN come in as empty cells of the same name, which the
# cell and SRAM streams then fill.
for gds_file in gds_files.split():
    layout.read(gds_file)

top = layout.cell(design)
if top is None:
    sys.exit(f"def2gds: {def_file} has no cell {design}")

# STANDALONE COPY OF THE TOP
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)

empty = [cell.name for cell in streamed.each_cell()
         if cell.cell_index() != streamed_top.cell_index() and cell.is_empty()]
if empty:
    sys.exit(f"def2gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

streamed.write(out_file)
print(f"def2gds: {out_file} written, {streamed.cells()} cells")
