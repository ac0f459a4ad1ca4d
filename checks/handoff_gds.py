# ------------------------------------------------------------------
# handoff_gds.py  Partitions and SRAMs in the merged top GDS
# ------------------------------------------------------------------

import sys

import klayout.db as db

# Placements of each cell under shp_top, counted through the hierarchy.
EXPECTED = {
    "shp_part": 4,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 8,
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 4,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 4,
    "RM_IHPSG13_1P_256x48_c2_bm_bist": 1,
}


def placements(layout, cell, target, memo):
    key = (cell.cell_index(), target)
    if key not in memo:
        total = 0
        for instance in cell.each_inst():
            child = instance.cell_index
            if child == target:
                total += instance.size()
            else:
                total += instance.size() * placements(layout, layout.cell(child), target, memo)
        memo[key] = total
    return memo[key]


def main(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL: {path} has no cell {top_name}")
        return 1

    failures = 0
    ghosts = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_ghost_cell()]
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() and cell.name not in ghosts:
            ghosts.append(cell.name)
    for name in ghosts:
        print(f"FAIL: {name} is referenced but has no layout in {path}")
        failures += 1

    memo = {}
    for name, expected in EXPECTED.items():
        cell = layout.cell(name)
        if cell is None:
            print(f"FAIL: {path} has no cell {name}")
            failures += 1
            continue
        count = placements(layout, top, cell.cell_index(), memo)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        status = "pass" if count == expected and not cell.bbox().empty() else "FAIL"
        if status == "FAIL":
            failures += 1
        print(f"{status} {name:34s} {count:3d} placed of {expected:3d}, "
              f"{cell.bbox().width() * layout.dbu:9.2f} x {cell.bbox().height() * layout.dbu:8.2f} um, "
              f"{shapes} shapes of its own")

    if failures:
        print(f"handoff_gds: FAIL ({failures})")
        return 1
    print(f"handoff_gds: PASS, {top_name} holds every partition and SRAM with its layout")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: handoff_gds.py GDS TOP")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
