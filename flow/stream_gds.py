"""mou GDS merge"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", default="fake.*", help="masters that may stay without layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and every LEF given by full path.
    # The technology file's own LEF paths count from the DEF's folder, so they are replaced.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    # Leave placement blockages and regions out, which the layer map sends to no mask layer
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")
    print(f"stream: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Empty the abstract cells, keeping the vias that the DEF reader made, and load the cell layouts over them
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
    for gds in args.gds:
        layout.read(gds)
        print(f"stream: merged {gds}")

    # Copy the top cell alone, which leaves out library cells that the design does not use
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    black_box = re.compile(args.black_box)
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if black_box.fullmatch(cell.name):
            print(f"stream: {cell.name} stays a black box")
        else:
            missing.append(cell.name)
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
    if missing or orphans:
        for name in missing:
            print(f"stream: FAIL {name} has no layout")
        for name in orphans:
            print(f"stream: FAIL {name} is placed nowhere")
        sys.exit(1)

    # Write no time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"stream: written {args.out}, {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
