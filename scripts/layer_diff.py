import sys

import klayout.db as db

# Layers of the kit's layout, by GDS number, for the report.
NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2",
    (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5",
    (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


def top_cell(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layer diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


# Library cells stand for the base layers beneath them. Every other instance
# of the top is a via of the routing.
def instances(layout, cell, library):
    placed = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(("sg13g2_", "RM_IHPSG13")) == library:
            placed.append((name, str(instance.trans)))
    return sorted(placed)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_diff.py BEFORE.gds AFTER.gds")
    before, before_top = top_cell(sys.argv[1])
    after, after_top = top_cell(sys.argv[2])

    # CELLS AND VIAS
    cells_before = instances(before, before_top, True)
    cells_after = instances(after, after_top, True)
    same_cells = cells_before == cells_after
    print(f"library cell instances: {len(cells_before)} before, {len(cells_after)} after, "
          f"{'the same masters, places and orientations' if same_cells else 'DIFFERENT'}")
    vias_before = instances(before, before_top, False)
    vias_after = instances(after, after_top, False)
    removed = {}
    added = {}
    for name, _ in sorted(set(vias_before) - set(vias_after)):
        removed[name] = removed.get(name, 0) + 1
    for name, _ in sorted(set(vias_after) - set(vias_before)):
        added[name] = added.get(name, 0) + 1
    for name in sorted(set(removed) | set(added)):
        print(f"via {name}: {removed.get(name, 0)} removed, {added.get(name, 0)} added")

    # TOP-LEVEL SHAPES BY LAYER
    keys = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = True
    changed = []
    for key in sorted(keys):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(key[0], key[1])
            region = db.Region()
            if index is not None:
                region = db.Region(top.shapes(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            area = difference.area() * before.dbu * before.dbu
            changed.append(key)
            print(f"{NAMES.get(key, str(key)):>10} {key[0]}/{key[1]}: {difference.count()} differing polygons, {area:.2f} um2")
    print("changed layers: " + (", ".join(NAMES.get(key, str(key)) for key in changed) or "none"))

    # A metal-only change of the signal routing touches Metal1 to Metal5 and
    # the vias between them alone.
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    outside = [NAMES.get(key, str(key)) for key in changed if NAMES.get(key) not in allowed]
    vias_outside = [name for name in set(removed) | set(added) if not name.startswith(("VIA_Via1", "VIA_Via2", "VIA_Via3", "VIA_Via4"))]
    if not same_cells or outside or vias_outside:
        print(f"LAYER DIFF FAIL: cells {'same' if same_cells else 'differ'}, layers outside the signal routing: "
              f"{', '.join(outside + vias_outside) or 'none'}")
        sys.exit(1)
    print("LAYER DIFF PASS: the same cells, changes on Metal1 to Metal5 and Via1 to Via4 alone")


if __name__ == "__main__":
    main()
