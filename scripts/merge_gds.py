# ============================================================================
# merge_gds.py: layout GDS from a DEF and the cells' GDS
# ============================================================================
# klayout -zz -r scripts/merge_gds.py -rd design=TOP -rd in_def=IN.def -rd out_gds=OUT.gds
#         -rd lyt=TECH.lyt -rd tech_lef=TECH.lef -rd lefs="CELLS.lef MACRO.lef"
#         -rd gds="A.gds B.gds" -rd allow_empty=REGEX
import os
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# Technology
# The layer map comes from the kit's .lyt. Its LEF paths count from the DEF's
# folder, and so would any relative path given here, so each is made absolute.
# The DEF reader needs every cell's size: without it a flipped or mirrored
# instance lands one cell height or width off its place.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [tech_lef] + lefs.split()]
options.lefdef_config.read_lef_with_def = False

# Design
# Placed cells come with their LEF shapes, which are cleared here. As ghost
# cells they take their content from the first GDS that holds them; later
# files skip cells already filled, so that a partition's GDS and the cell
# library do not add up. Vias stay as the DEF made them.
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {in_def}")
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
with open(in_def) as def_file:
    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", def_file.read(), re.M | re.S)
placed = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(0), re.M)) if components else set()
unknown = sorted(placed - macros)
if unknown:
    fail(f"{len(unknown)} placed cells have no LEF: {' '.join(unknown[:10])}")
needed = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).name in macros)
for name in needed:
    cell = layout.cell(name)
    cell.clear()
    cell.ghost_cell = True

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

# Top alone, without the unused cells of the libraries, and without a date, so
# that the same layout gives the same file
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_gds, save)
print(f"merge_gds: wrote {out_gds}: {len(needed)} cells from GDS, {len(empty)} left empty ({' '.join(empty)})")
