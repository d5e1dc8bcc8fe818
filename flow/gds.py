import os
import re
import sys

import pya

# run as: klayout -zz -r flow/gds.py -rd design_def=D -rd out=O -rd tech=LYT -rd lefs="L ..."
#   -rd cells="G ..." [-rd allow_empty=REGEX]
design_def, out, tech_file = os.path.abspath(design_def), os.path.abspath(out), os.path.abspath(tech)
allow_empty = globals().get("allow_empty", "")

# the platform's layer map; LEF paths in the technology file count from the
# DEF's folder, so they are replaced by absolute ones
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.paths_relative_to_cwd = True

# the cells' and any hardened block's own layouts stand in for their LEF views,
# as instances
cell_layouts = [os.path.abspath(path) for path in cells.split()]
for path in [design_def, *options.lefdef_config.lef_files, *cell_layouts]:
    if not os.path.isfile(path):
        sys.exit(f"gds.py: no file {path}")
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = cell_layouts

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# every placed cell needs its layout, but for those that allow_empty names (the
# memories, which the kit ships without one); they stay empty cells of their
# outline's name
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
allowed = [name for name in empty if re.fullmatch(allow_empty, name)]
missing = [name for name in empty if name not in allowed]
if missing:
    sys.exit(f"gds.py: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# only the design and the cells under it go into the file
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out)
print(f"gds.py: wrote {out} with {sum(1 for _ in result.each_cell())} cells; no layout for {', '.join(allowed) or 'none'}")
