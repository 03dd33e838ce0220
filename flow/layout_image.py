#!/usr/bin/env python3
"""Placed layout picture from a DEF."""

import gzip
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    rows = []
    components = []
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [float(value) / units for value in numbers.groups()]
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (float(value) for value in match.groups())
        rows.append((x / units, y / units, count * step / units))
    body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body, re.S):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, rows, components


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_sizes(lefs)
    die, rows, components = read_def(def_path)
    print(f"layout_image: {len(components)} components, {len(rows)} rows")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {key: layout.layer(number, 0) for number, key in enumerate(
        ["die", "row", "macro", "dense1", "dense2", "dense3", "dense4"], start=1)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(kdb.DBox(x0, y0, x1, y1))

    box("die", *die)
    for x, y, width in rows:
        box("row", x, y, x + width, y + 0.27)

    # Bin the cell area for a density map
    bin_size = 4.0
    bins = {}
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if height > 2.0:
            box("macro", x, y, x + width, y + height)
            continue
        key = (int(x // bin_size), int(y // bin_size))
        bins[key] = bins.get(key, 0.0) + width * height
    for (column, row), area in bins.items():
        density = area / (bin_size * bin_size)
        level = "dense4" if density > 0.75 else "dense3" if density > 0.55 else "dense2" if density > 0.35 else "dense1"
        box(level, column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placed"
    styles = {
        "die": "#000000", "row": "#f0f0f0", "macro": "#c04040",
        "dense1": "#dce6f4", "dense2": "#a8c0e4", "dense3": "#6890cc", "dense4": "#2c5aa0",
    }
    for key in ["row", "dense1", "dense2", "dense3", "dense4", "macro", "die"]:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
        properties.fill_color = int(styles[key][1:], 16)
        properties.frame_color = 0x401010 if key == "macro" else int(styles[key][1:], 16)
        properties.dither_pattern = 1 if key == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1600, 850)
    print(f"layout_image: wrote {png_path}")


if __name__ == "__main__":
    main()
