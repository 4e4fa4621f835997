"""Layout picture of a DEF."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the picture: (number, name, fill colour, frame colour, dither pattern)
LAYERS = [
    (1, "cells", "#b9c9e4", "#8fa6cc", 0),
    (2, "clock", "#1f4e9c", "#1f4e9c", 0),
    (3, "macros", "#f2c572", "#9c6b10", 0),
    (4, "blocks", "#a8d5a2", "#3f7f38", 0),
    (5, "pins", "#d62728", "#d62728", 0),
    (6, "die", "#ffffff", "#000000", 1),
]
SKIPPED = ("FILLER", "DECAP", "TAPCELL")
CLOCK_PREFIX = "clock_"
PIN_SIZE_UM = 1.2


def macro_sizes(lef_files):
    """Width, height and class of every LEF macro, in microns."""
    sizes = {}
    for path in lef_files:
        name = None
        kind = "CORE"
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = "CORE"
                elif words[0] == "CLASS" and name:
                    kind = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]), kind)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if name in sizes:
                        sizes[name] = sizes[name][:2] + (kind,)
                    name = None
    return sizes


def read_def(path):
    """Die, placed components and pin locations of a DEF, in database units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section)
    pins = []
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in re.split(r"\n\s*-\s", section)[1:]:
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if place and not re.search(r"USE\s+(POWER|GROUND)", entry):
                pins.append(place.groups())
    return units, die, components, pins


def build(units, die, components, pins, sizes):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    index = {name: layout.layer(number, 0, name) for number, name, *_ in LAYERS}
    counts = {"cells": 0, "clock": 0, "macros": 0, "blocks": 0, "pins": 0}
    for name, master, x, y, orient in components:
        if master.startswith(SKIPPED) or master not in sizes:
            continue
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + int(round(width * units)), int(y) + int(round(height * units)))
        if kind == "BLOCK" and width * height > 5000:
            layer = "blocks"
        elif kind == "BLOCK":
            layer = "macros"
        elif name.startswith(CLOCK_PREFIX) or "_leaf_" in name or "_driver_" in name:
            layer = "clock"
        else:
            layer = "cells"
        top.shapes(index[layer]).insert(box)
        counts[layer] += 1
    half = int(round(PIN_SIZE_UM * units / 2))
    for x, y in pins:
        top.shapes(index["pins"]).insert(db.Box(int(x) - half, int(y) - half, int(x) + half, int(y) + half))
        counts["pins"] += 1
    top.shapes(index["die"]).insert(db.Box(*die))
    return layout, counts


def main():
    def_file, png_file, *lef_files = sys.argv[1:]
    print(f"Picture: reading {def_file}")
    units, die, components, pins = read_def(def_file)
    layout, counts = build(units, die, components, pins, macro_sizes(lef_files))
    print("Picture: {cells} cells, {clock} clock cells, {macros} macros, {blocks} blocks, {pins} pins".format(**counts))
    if counts["cells"] == 0:
        raise SystemExit(f"Picture: no placed cell of a known LEF macro in {def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    for number, name, fill, frame, pattern in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.name = name
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    # Keep the die's proportions in the picture
    width = 640
    height = max(200, int(round(width * (die[3] - die[1]) / (die[2] - die[0]))))
    view.save_image(png_file, width, height)
    print(f"Picture: {png_file}, {width} x {height}")


if __name__ == "__main__":
    main()
