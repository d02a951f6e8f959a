#!/usr/bin/env python3
# ==========================================================================
# stream_gds.py  GDS of a routed DEF with the kit's cells
# ==========================================================================
"""Usage: stream_gds.py --kit KIT_TCL --def DEF --lyt LYT --top NAME --out GDS [--empty REGEX]"""

import argparse
import re
import sys

import klayout.db as db


def kit_lists(path):
    """The kit's Tcl variables, each a list of paths."""
    with open(path) as handle:
        return {name: value.split() for name, value in re.findall(r"^set\s+(\w+)\s+\{([^}]*)\}", handle.read(), re.MULTILINE)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty", default="^$")
    args = parser.parse_args()
    kit = kit_lists(args.kit)
    lefs = kit["kit_tech_lef"] + kit["kit_cell_lefs"] + kit["kit_macro_lefs"]

    # Routed design, with the layer map and LEF settings of the platform's
    # technology file and the LEFs given by absolute path, so that the vias
    # are found wherever the DEF lies.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Cell layouts
    libraries = []
    for path in kit["kit_cell_gds"]:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    macros = set()
    for path in lefs:
        with open(path) as handle:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))

    # Every cell below the top takes its drawn layout in place of the LEF's
    # abstract. A cell allowed to be empty (a memory with no layout) keeps
    # its name and placements, with no shapes, and is read as a black box.
    # Cells that are no LEF macro, such as vias, stay as the reader made them.
    empty = re.compile(args.empty)
    missing = []
    emptied = []
    for index in list(top.called_cells()):
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
        elif empty.search(cell.name):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream_gds: no layout for {', '.join(sorted(set(missing)))}")

    # Write the top and what it calls
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream_gds: {args.out} from {args.def_file}; empty cells: {', '.join(sorted(set(emptied))) or 'none'}")


if __name__ == "__main__":
    main()
