import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db


def main():
    platform = os.environ["PLATFORM_DIR"]
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", default=f"{platform}/KLayout/asap7.lyt")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="cells that have no layout and stay empty, as black boxes")
    args = parser.parse_args()

    # the platform's layer map, with the LEF files named here rather than the ones beside the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # every placed cell takes its layout from the libraries; only the allowed ones may stay empty
    missing = []
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
                cell.ghost_cell = False
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}: top {top.name}, {layout.cells() - 1} cells, "
          f"{top.child_instances()} instances, empty: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
