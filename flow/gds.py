# Stream the final DEF to GDS and merge the kit's cell layouts into it
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[], help="cell GDS")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, because the .lyt counts its own from the DEF's folder
    # and a missing via LEF only warns.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    # Via cells come from the DEF itself, so only the LEF's macros are looked up.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    placed = {layout.cell(index).name for index in top.called_cells()} & macros

    # cell layouts
    # Each cell that the DEF placed is cleared and filled from the kit's GDS.
    found = set()
    for path in args.cells:
        library = kdb.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in found:
                continue
            target = layout.cell(layout.cell_by_name(cell.name))
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)

    # The SRAM abstracts have no layout in the kit, so they stay as empty cells.
    allow_empty = re.compile(args.allow_empty)
    missing = sorted(name for name in placed - found if not allow_empty.search(name))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")
    for name in sorted(placed - found):
        layout.cell(layout.cell_by_name(name)).clear()

    layout.write(args.output)
    print(f"gds: {top.name}, {len(found)} cells from the kit, {len(placed - found)} left empty")


if __name__ == "__main__":
    main()
