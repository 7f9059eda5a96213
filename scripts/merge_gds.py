import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the design")
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (repeat)")
    parser.add_argument("--gds", action="append", default=[], help="GDS file with cell layouts (repeat)")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--output", required=True, help="GDS file to write")
    return parser.parse_args()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    args = arguments()

    # The .lyt names its technology LEF relative to the DEF's folder, and a
    # DEF read from elsewhere would lose its vias with only a warning, so the
    # LEF files are always given in full here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(args.lef)
    # The block's own abstract may lie beside the DEF and must not be read.
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Cells drawn from LEF are emptied, then filled from the GDS files, which
    # merge into cells of the same name.
    masters = lef_macros(args.lef)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.name in masters and cell.is_empty() and cell.parent_cells() > 0
        and not (allowed and allowed.fullmatch(cell.name))
    )
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

    # Only the design's own tree is written, so unused library cells stay out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.output)

    instances = sum(1 for _ in result.top_cell().each_inst())
    print(f"merge_gds: wrote {args.output}, {result.cells()} cells, {instances} instances in {args.top}")


if __name__ == "__main__":
    main()
