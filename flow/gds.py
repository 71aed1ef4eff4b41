# GDS merge

import re
import sys

import pya

write_timestamps = globals().get("timestamps", "1")


def main():
    # Read the DEF with the platform's layer map and the LEF views named here
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files.split()
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        print(f"gds: no cell {design} in {def_file}")
        return 1

    # Empty the cells made from LEF, keeping vias, and take their layouts from the cell GDS files
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files.split():
        print(f"gds: reading {path}")
        layout.read(path)

    # Copy the design's tree alone into the output
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(design)
    merged_top.copy_tree(top)

    # Fail on any cell left without a layout, but for the memories that ship none
    allowed = re.compile(allow_empty)
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is an orphan")
            errors += 1

    # Leave the time out of the library and cell headers where asked, so that the same DEF gives the same bytes
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = write_timestamps != "0"
    merged.write(out_file, save_options)
    print(f"gds: wrote {out_file} with {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(main())
