# ============================================================================
# merge_gds.py: layout GDS from a DEF and the cells' GDS
# ============================================================================
# klayout -zz -r scripts/merge_gds.py -rd design=TOP -rd in_def=IN.def -rd out_gds=OUT.gds
#         -rd lyt=TECH.lyt -rd tech_lef=TECH.lef -rd gds="A.gds B.gds" -rd allow_empty=REGEX
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# Technology
# The layer map comes from the kit's .lyt. Its LEF path counts from the DEF's
# folder, so the technology LEF is given by its full path instead.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef]
options.lefdef_config.read_lef_with_def = False

# Design
# Cells that the DEF places stay empty here. As ghost cells they take their
# content from the first GDS that holds them; later files skip cells already
# filled, so that a partition's GDS and the cell library do not add up.
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {in_def}")
needed = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
for name in needed:
    layout.cell(name).ghost_cell = True

# Cell GDS
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

# Cells still empty
allowed = re.compile(allow_empty) if allow_empty else None
empty = [name for name in needed if layout.cell(name).is_empty()]
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if missing:
    fail(f"{len(missing)} cells have no GDS: {' '.join(missing[:10])}")

# Top alone, without the unused cells of the libraries
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
result.write(out_gds)
print(f"merge_gds: wrote {out_gds}: {len(needed)} cells from GDS, {len(empty)} left empty ({' '.join(empty)})")
