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

# NITRIDE POLY CUT BETWEEN ABUTTING CELLS
# Two cells that abut can bring their npc shapes closer than the kit's
# 0.27 um (npc.2, "should be manually merged if less than 0.27um"): in R34's
# final layout an o21ai_0 beside an and2_0 at (683.1, 553.3) um left a notch
# of 0.16 um, the only npc.2 of the design. The flattened npc is closed by
# half that spacing, and what the closing adds is drawn in the top cell. On
# R34's final layout that is one shape of 0.0576 um2 among 238,971, and no
# npc spacing under 0.27 um is left.
NPC = (95, 20)
NPC_SPACE_UM = 0.27
npc = streamed.layer(*NPC)
drawn = pya.Region(streamed_top.begin_shapes_rec(npc))
drawn.merge()
half = int(round(NPC_SPACE_UM / 2 / streamed.dbu))
fill = drawn.sized(half).sized(-half) - drawn
streamed_top.shapes(npc).insert(fill)
left = (drawn + fill).merged().space_check(int(round(NPC_SPACE_UM / streamed.dbu))).count()
print(f"def2gds: {fill.count()} npc fill shapes ({fill.area() * streamed.dbu ** 2:.4f} um2) "
      f"between abutting cells, {left} npc spacings under {NPC_SPACE_UM} um left")

streamed.write(out_file)
print(f"def2gds: {out_file} written, {streamed.cells()} cells")
