#!/usr/bin/env python3
"""Write a copy of a layout without the spare islands whose centre lies in the south-west quadrant of the die: their
components and tie nets go, and their pins leave any other net."""
import argparse
import re
import sys

# no bytecode folder in the checkout
sys.dont_write_bytecode = True
from spares import Unreadable, box, read_def, read_lef, spare_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        cells = read_lef(args.lef)
        design = read_def(args.def_file, with_nets=False)
    except Unreadable as error:
        sys.exit(f"spares_bad: {error}")

    # island boxes
    # An island whose centre lies on a centre line of the die is not in the quadrant.
    boxes = {}
    for name, (island, kind, n) in spare_cells(design["components"]).items():
        x0, y0, x1, y1 = box(design["components"][name], cells, design["units"])
        held = boxes.get(island, (x0, y0, x1, y1))
        boxes[island] = (min(held[0], x0), min(held[1], y0), max(held[2], x1), max(held[3], y1))
    die = design["die"]
    removed = sorted(island for island, (x0, y0, x1, y1) in boxes.items()
                     if x0 + x1 < die[0] + die[2] and y0 + y1 < die[1] + die[3])
    if not removed:
        sys.exit("spares_bad: no island lies in the south-west quadrant")
    prefix = re.compile(r"spare_(?:" + "|".join(removed) + r")_")

    with open(args.def_file) as f:
        lines = f.read().split("\n")
    out = []
    section = None
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            out.append(line)
            count_at = len(out) - 1
            kept = 0
            skipping = False
            continue
        if section and words[:2] == ["END", section]:
            out[count_at] = f"{section} {kept} ;"
            section = None
            out.append(line)
            continue
        if section and words[:1] == ["-"]:
            skipping = bool(prefix.match(words[1]))
            kept += not skipping
        if section and skipping:
            continue
        if section == "NETS":
            line = re.sub(r" \( spare_(?:" + "|".join(removed) + r")_\S+ \S+ \)", "", line)
        out.append(line)
    with open(args.out, "w") as f:
        f.write("\n".join(out))
    print(f"spares_bad: islands {' '.join(removed)} taken out of {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
