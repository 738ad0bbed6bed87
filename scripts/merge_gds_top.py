"""usage: merge_gds_top.py DEF OUT.gds TECH.lyt "LEF ..." "CELL_GDS ..." "BLOCK_GDS ..." """
import os
import sys

import klayout.db as db


def main():
    def_file, out_file, tech_file, lef_files, cell_gds, block_gds = sys.argv[1:7]

    # The technology file names its LEF relative to the DEF's folder, so the LEF files are given by absolute path.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True

    # standard cells from the platform's layouts, never from LEF geometry
    cells = []
    for path in cell_gds.split():
        cell_layout = db.Layout()
        cell_layout.read(path)
        cells.append(cell_layout)
    lefdef.macro_layouts = cells
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Each hardened block fills its empty cell from its own GDS. The standard cells inside it keep the platform's
    # layouts read above rather than becoming second copies under new names.
    blocks = db.LoadLayoutOptions()
    blocks.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in block_gds.split():
        layout.read(path, blocks)

    # Only the fakeram macros may stay without a layout, so that sign-off reads them as black boxes.
    missing = [cell.name for cell in layout.each_cell()
               if cell.is_ghost_cell() and not cell.name.startswith("fakeram")]
    if missing:
        sys.exit("merge_gds_top: no layout for %s" % ", ".join(sorted(missing)[:20]))
    renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if renamed:
        sys.exit("merge_gds_top: cells read twice under new names: %s" % ", ".join(sorted(renamed)[:20]))

    layout.cleanup()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(out_file, save)
    print("merge_gds_top: %s with %d cells, top %s" % (out_file, layout.cells(), top.name))


if __name__ == "__main__":
    main()
