#!/usr/bin/env python3
"""Picture of a placed level: the die, the blocks and memories, every standard cell, and the spare islands in red."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as f:
            text = f.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    with open(args.def_file) as f:
        text = f.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("level")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "cells", "blocks", "spares"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    spares = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        if master not in sizes:
            raise SystemExit(f"spares_picture: no LEF size for {master}")
        width, height, block = sizes[master]
        w, h = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(int(x), int(y), int(x) + w, int(y) + h)
        if name.startswith("spare_"):
            top.shapes(layers["spares"]).insert(box.enlarged(round(2 * units), round(2 * units)))
            spares += 1
        elif block:
            top.shapes(layers["blocks"]).insert(box)
        elif not re.match(r"sg13g2_(fill|decap)", master):
            top.shapes(layers["cells"]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for kind, fill, frame in (("die", "#ffffff", "#000000"), ("blocks", "#d0d0d0", "#808080"),
                              ("cells", "#9ec5e8", "#9ec5e8"), ("spares", "#e00000", "#a00000")):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"spares_picture: {spares} spare and tie cells highlighted in {args.out}")


if __name__ == "__main__":
    main()
