# ==============================================================================
# gds.py
# GDS of fme from the routed DEF
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

PLATFORM_DIR = os.environ.get(
    "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
SRAM_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
SRAM_MASTERS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

TOP = "fme"

# Via and metal layers by GDS number, for the check below
ROUTING_LAYERS = {
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0),
    "Metal5": (67, 0),
}


def view(folder, name):
    """The platform's copy of a view where it has one, else the kit's."""
    platform_file = os.path.join(PLATFORM_DIR, folder, name)
    if os.path.exists(platform_file):
        return platform_file
    return os.path.join(SRAM_DIR, folder, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Reader settings
    # --------------------------------------------------------------------------

    # Every path is absolute. The technology file names its map and LEF files
    # relative to the DEF's folder, and a DEF read from elsewhere would then
    # lose its vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM_DIR, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(PLATFORM_DIR, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(PLATFORM_DIR, "lef/sg13g2_tech.lef"),
                        os.path.join(PLATFORM_DIR, "lef/sg13g2_stdcell.lef")] \
        + [view("lef", master + ".lef") for master in SRAM_MASTERS]

    # Cells and SRAMs come from their own layouts, not from their LEF outlines.
    libraries = []
    for gds in [os.path.join(PLATFORM_DIR, "gds/sg13g2_stdcell.gds")] \
            + [view("gds", master + ".gds") for master in SRAM_MASTERS]:
        library = db.Layout()
        library.read(gds)
        libraries.append(library)
    lefdef.macro_layouts = libraries
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    # --------------------------------------------------------------------------
    # Merge
    # --------------------------------------------------------------------------

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: no top cell {TOP} in {args.def_file}")

    # --------------------------------------------------------------------------
    # Checks
    # --------------------------------------------------------------------------

    faults = 0

    # Every cell that the DEF places has a layout of its own.
    library_cells = set()
    for library in libraries:
        library_cells.update(cell.name for cell in library.each_cell())
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in library_cells and cell.is_empty():
            print(f"gds: cell {cell.name} has no layout")
            faults += 1

    # The top's wiring, with the via cells that the DEF's vias became but
    # without the cells and SRAMs, holds shapes on every signal layer.
    own_wiring_only = [layout.cell(name).cell_index() for name in library_cells
                       if layout.cell(name) is not None]
    for name, (number, datatype) in ROUTING_LAYERS.items():
        index = layout.find_layer(number, datatype)
        count = 0
        if index is not None:
            shapes = db.RecursiveShapeIterator(layout, top, index)
            shapes.unselect_cells(own_wiring_only)
            while not shapes.at_end():
                count += 1
                shapes.next()
        print(f"gds: {name:7s} {count:9d} shapes in the wiring of {TOP}")
        if count == 0:
            print(f"gds: no {name} shapes in the routing of {TOP}")
            faults += 1

    if faults:
        sys.exit(f"gds: {faults} faults, {args.gds} not written")

    layout.write(args.gds)
    print(f"gds: wrote {args.gds}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
