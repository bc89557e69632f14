import pya

# the LEF paths of the .lyt count from the DEF's folder, so they are given here in full
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

# the cells take their layouts from the kit's GDS; those it lacks stay empty and must be allowed so
config.macro_resolution_mode = 0
config.macro_layout_files = cells.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        empty.append(cell.name)
allowed = [name for name in empty if name.startswith(allow_empty)]
missing = [name for name in empty if not name.startswith(allow_empty)]
print("cells without a layout: %d allowed (%s), %d missing" % (len(allowed), " ".join(sorted(set(allowed))), len(missing)))
if missing:
    print("missing: " + " ".join(sorted(set(missing))[:20]))
    raise SystemExit(1)

layout.write(gds_file)
print("wrote %s, top cell %s" % (gds_file, top.name))
