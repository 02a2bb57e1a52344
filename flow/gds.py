# ============================================================================
# gds.py : routed DEF merged with cell and SRAM layouts
# ============================================================================

import os
import sys

import klayout.db as db


def main():
    def_path, gds_path = sys.argv[1:3]

    # LEF paths are given in full, so that no via is lost to a path that
    # counts from the DEF's folder
    lef_paths = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    lef_paths = [os.path.abspath(path) for path in lef_paths]

    # Layouts of the standard cells and the SRAMs
    libraries = []
    for path in os.environ["CELL_GDS"].split():
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(os.environ["GDS_LAYER_MAP"])
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_cell_outlines = False
    config.produce_regions = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)

    # Every cell that the DEF places must come with its drawn layout
    top = layout.top_cell()
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit("gds: cells without layout: " + " ".join(sorted(empty)[:20]))

    layout.write(gds_path)
    print(f"gds: {top.name} written to {gds_path}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
