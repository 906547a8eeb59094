#!/usr/bin/env python3
"""Write a copy of a layout in which exactly one standard cell of the top cell is moved along x."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="kind of the cell that is moved")
    parser.add_argument("--shift", type=float, default=0.48, help="move in um, one placement site by default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"masks_bad: {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"masks_bad: {args.gds}: no cell {args.top}")

    # the south-west instance of the kind, so that every run moves the same one
    instances = [instance for instance in top.each_inst()
                 if instance.cell.name == args.cell and not instance.is_regular_array()]
    if not instances:
        sys.exit(f"masks_bad: {args.top} places no {args.cell}")
    moved = min(instances, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    origin = moved.trans.disp
    moved.transform(db.Trans(round(args.shift / layout.dbu), 0))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"masks_bad: {args.cell} at {origin.x * layout.dbu:.3f},{origin.y * layout.dbu:.3f} um moved "
          f"{args.shift} um along x, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
