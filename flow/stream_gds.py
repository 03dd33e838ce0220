#!/usr/bin/env python3
"""GDS stream of the final DEF."""

import os
import re
import sys

import klayout.db as kdb


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Take the layer map from the platform's technology, and give the LEF
    # paths in full, because the .lyt counts its own from the DEF's folder.
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_64x256.lef")]
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing {path}")
    config.lef_files = lefs
    config.read_lef_with_def = False
    print(f"stream_gds: {len(lefs)} LEF files, reading {def_path}")

    layout = kdb.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    top_name = top.name

    # Empty the cells that the DEF made from LEF, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the kit's cell layouts over them
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
    for path in cell_gds:
        print(f"stream_gds: merging {os.path.basename(path)}")
        layout.read(path)

    # Copy the design alone into a new layout
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    # Check that every cell has a layout
    # The SRAM macros have no GDS in the kit and stay empty as black boxes.
    errors = 0
    empty = []
    for cell in result.each_cell():
        if cell.is_empty():
            if re.match(r"fakeram", cell.name):
                empty.append(cell.name)
            else:
                print(f"stream_gds: ERROR cell {cell.name} has no layout")
                errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream_gds: ERROR orphan cell {cell.name}")
            errors += 1
    print(f"stream_gds: empty macro cells kept as black boxes: {', '.join(sorted(empty))}")

    # Count the vias, which are lost without the LEFs
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"stream_gds: {result.cells()} cells, {vias} via cells")
    if vias == 0:
        print("stream_gds: ERROR no via cells, the LEFs were not read")
        errors += 1

    if errors:
        sys.exit(f"stream_gds: {errors} errors, {gds_path} not written")
    result.write(gds_path)
    print(f"stream_gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
