# GDS stream of the routed layout

import re
import sys

import pya


def main():
    # Read the technology's layer map and LEF options
    # The LEF files are given with full paths, because the technology file would look for them
    # beside the DEF and drop the vias with only a warning.
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files.split()
    config.read_lef_with_def = False

    # Take each cell's layout from its GDS, never from its LEF view
    print(f"stream: reading {len(gds_files.split())} cell libraries", flush=True)
    libraries = []
    for path in gds_files.split():
        library = pya.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries

    # Read the routed DEF with the cells as instances
    print(f"stream: reading {def_file}", flush=True)
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Check that only the allowed cells have no layout
    allowed = re.compile(allow_empty)
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.add(cell.name)
    refused = sorted(name for name in empty if not allowed.fullmatch(name))
    if refused:
        print(f"stream: cells without a layout: {' '.join(refused)}", file=sys.stderr)
        sys.exit(1)
    print(f"stream: {len(empty)} cells left empty by rule: {' '.join(sorted(empty))}", flush=True)

    layout.write(out_file)
    print(f"stream: wrote {out_file}, top cell {top.name}, {top.child_instances()} instances", flush=True)


main()
