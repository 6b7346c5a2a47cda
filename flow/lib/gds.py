# ============================================================================
# gds.py : stream a routed DEF and its cells' layouts to GDS
# ============================================================================

import os
import sys

import klayout.db as db


def block_sizes(lef_files, names):
    sizes = {}
    for lef_file in lef_files:
        macro = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro in names:
                    sizes[macro] = (float(words[1]), float(words[3]))
    missing = [name for name in names if name not in sizes]
    if missing:
        sys.exit(f"ERROR no SIZE in the LEF files for {' '.join(missing)}")
    return sizes


def main():
    tech_file, def_file, top_name, out_file = sys.argv[1:5]
    lef_files = os.environ["GDS_LEF_FILES"].split()
    gds_files = os.environ["GDS_CELL_FILES"].split()

    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)

    # The DEF reader puts a hardened partition's origin at its DEF location
    # whatever its orientation, so a mirrored or turned copy lands outside its
    # place. Each copy is moved until its outline starts at that location.
    blocks = block_sizes(lef_files, os.environ.get("GDS_BLOCKS", "").split())
    for inst in list(top.each_inst()):
        if inst.cell.name not in blocks:
            continue
        width, height = blocks[inst.cell.name]
        outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        placed = inst.trans * outline
        shift = db.Vector(inst.trans.disp.x - placed.left, inst.trans.disp.y - placed.bottom)
        if shift.x != 0 or shift.y != 0:
            inst.transform(db.Trans(shift))
            print(f"moved {inst.cell.name} at {inst.trans.disp} by {shift}")

    # The DEF reader draws every cell from its LEF, so each is emptied and
    # filled again from the kit's layout or the partition's own GDS. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds_file in gds_files:
        layout.read(gds_file, merge)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    # Memories are abstracts in this kit and have no layout
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not cell.name.startswith("fake"):
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"ERROR cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(1)
    # Without timestamps the stream is the same for the same layout, so a
    # rebuilt GDS keeps the hash that the sign-off of its level judged
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(out_file, options)
    print(f"wrote {out_file}: {result.cells()} cells")


main()
