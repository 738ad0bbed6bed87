"""usage: merge_gds.py DEF OUT.gds TECH.lyt "LEF ..." "GDS ..." [EMPTY_CELLS_REGEX]"""
import os
import re
import sys

import klayout.db as db


def main():
    def_file, out_file, tech_file, lef_files, gds_files = sys.argv[1:6]
    empty = re.compile(sys.argv[6]) if len(sys.argv) > 6 and sys.argv[6] else None

    # The technology file names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere would
    # lose its vias with no more than a warning, so the LEF files are given by absolute path.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True

    # cell layouts come from the GDS files, never from LEF geometry
    cells = []
    for path in gds_files.split():
        cell_layout = db.Layout()
        cell_layout.read(path)
        cells.append(cell_layout)
    lefdef.macro_layouts = cells
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Every instantiated cell has a layout. The fakeram macros have none in the platform and stay empty, so that
    # sign-off reads them as black boxes.
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or not cell.is_ghost_cell():
            continue
        if empty and empty.match(cell.name):
            cell.clear()
            continue
        missing.append(cell.name)
    if missing:
        sys.exit("merge_gds: no layout for %s" % ", ".join(sorted(missing)[:20]))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(out_file, save)
    print("merge_gds: %s with %d cells, top %s" % (out_file, layout.cells(), top.name))


if __name__ == "__main__":
    main()
