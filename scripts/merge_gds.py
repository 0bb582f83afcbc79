from pathlib import Path

import klayout.db as db

# klayout -rd gives design_def, macros (the run-time macro list), kit and out.
kit_root = Path(kit)
cell_ref = kit_root / "libs.ref" / "sg13g2_stdcell"
sram_ref = kit_root / "libs.ref" / "sg13g2_sram"
macro_names = Path(macros).read_text().split()

# ROUTED DESIGN
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = str(kit_root / "libs.tech" / "klayout" / "tech" / "sg13g2.map")
config.lef_files = [str(cell_ref / "lef" / "sg13g2_tech.lef"), str(cell_ref / "lef" / "sg13g2_stdcell.lef")]
config.lef_files += [str((Path(macros).parent / "lef" / f"{name}.lef").resolve()) for name in macro_names]
layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF. Those drawings are emptied and
# the kit's GDS then fills the cells of the same name.
placed = set()
for cell in layout.each_cell():
    if cell.name.startswith("sg13g2_") or cell.name in macro_names:
        cell.clear()
        placed.add(cell.name)
unknown = sorted(name for name in placed if name.startswith("RM_IHPSG13_") and name not in macro_names)
if unknown:
    raise RuntimeError(f"merge_gds: macros outside the list: {unknown}")
layout.read(str(cell_ref / "gds" / "sg13g2_stdcell.gds"))
for name in sorted(placed & set(macro_names)):
    layout.read(str(sram_ref / "gds" / f"{name}.gds"))

# The kit's libraries bring every cell they hold, and those that the design
# does not use stand as extra top cells.
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.cell(index).prune_cell()

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    raise RuntimeError(f"merge_gds: no layout for {empty}")
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"merge_gds: {len(layout.top_cells())} top cells")

# Polygons are split at 4,000 points, so that no GDS record passes 32 KB.
save = db.SaveLayoutOptions()
save.gds2_max_vertex_count = 4000
layout.write(out, save)
print(f"merge_gds: {top.name} with {len(placed)} cell layouts written to {out}")
