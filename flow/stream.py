# words in klayout -rd: def_file, out, tech (the platform's .lyt), lefs and gds
# (lists separated by spaces), top
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# the platform's layer map, with the lef files named in full, because the
# technology's own paths count from the def's folder
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# cells as instances, their layouts from the kit's and the blocks' gds; an
# empty cell of the def takes its layout from the first file that has it
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in gds.split():
    layout.read(name, gds_options)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.child_instances() == 0 and cell.cell_index() != top_cell.cell_index())
print("cells without layout: " + (" ".join(empty) if empty else "none"))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# no dates in the records, so that a rebuild gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
