# ----------------------------------------------------------------------------
# gds.py  GDS of the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import pya

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------

# The platform's technology file holds the layer map. Its LEF list counts
# from the DEF's folder, so the LEFs are given here by full path instead.
technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The cells made from the LEF views of the cells and macros are emptied
# and filled from the kit's layouts, and a hardened block from its own
# GDS, so every cell stays an instance. The vias of the DEF keep their
# shapes, and a macro with no layout (the SRAM) stays empty.
blocks = os.environ.get("BLOCK_GDS", "").split()
kit = set()
for path in os.environ["GDS_FILES"].split():
    if path not in blocks:
        library = pya.Layout()
        library.read(path)
        kit.update(cell.name for cell in library.each_cell())
replaced = set(kit)
for path in os.environ["MACRO_LEFS"].split():
    with open(path) as lef:
        replaced.update(line.split()[1] for line in lef if line.startswith("MACRO "))

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in replaced:
        cell.clear_shapes()
        cell.clear_insts()

# A block's own GDS holds its via cells under the names that its DEF gave
# them, which the top's DEF may give to other vias. They take the block's
# name as a prefix, so that reading it replaces only the block, the kit's
# cells and the macros.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    if path in blocks:
        block = pya.Layout()
        block.read(path)
        block_top = block.top_cell().name
        for cell in block.each_cell():
            if cell.name not in replaced:
                cell.name = block_top + "_" + cell.name
        renamed = os.path.join(os.path.dirname(os.environ["GDS_OUT"]), "gds", block_top + "_renamed.gds")
        block.write(renamed)
        layout.read(renamed, gds_options)
        os.remove(renamed)
        print("figure gds block %s instances %d" % (block_top, layout.cell(block_top).child_instances()))
    else:
        layout.read(path, gds_options)

# The reads add the libraries' other cells as extra top cells: only the
# design's own tree is kept.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index())
print("figure gds cells %d" % layout.cells())
print("figure gds empty_cells %s" % (" ".join(empty) if empty else "none"))

layout.write(os.environ["GDS_OUT"])
print("wrote %s" % os.environ["GDS_OUT"])
