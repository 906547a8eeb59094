#!/usr/bin/env python3
"""Footprint of a level: the outline, every pin's shapes and place, and the pin order along each edge.

  pins.py write --def FINAL.def --source TEXT --out REF     writes the reference from a layout
  pins.py check --def FINAL.def --ref REF                   compares a layout with the reference

The reference holds the die area, then one line per pin shape (name, direction, use, place, orientation, layer and
rectangle, in the DEF's database units; the placement status is not compared), then the pin order along each edge: the signal pins
whose shapes touch that edge, west and east from south to north, south and north from west to east.  The check
fails on any difference: a pin missing or added, a shape, layer, place or direction changed, a different order, or
a section of the DEF that it cannot read.
"""
import argparse
import re
import sys


def read_def(path):
    """The die area and the pins of a DEF, or an error for a section it cannot read."""
    with open(path) as f:
        text = f.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"pins: {path} has no UNITS, DIEAREA or PINS section that this script can read")
    count = int(section.group(1))
    pins = []
    for block in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        block = " ".join(block.split())
        head = re.match(r"(\S+) \+ NET (\S+)", block)
        if not head:
            raise SystemExit(f"pins: cannot read the pin entry '{block[:80]}' in {path}")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        use = re.search(r"\+ USE (\S+)", block)
        shapes = []
        # each PORT of a pin: its shapes, and its place
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            rects = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                               r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not rects:
                continue
            if not place:
                raise SystemExit(f"pins: pin {name} in {path} has a shape without a place")
            for layer, x1, y1, x2, y2 in rects:
                shapes.append((place.group(1), int(place.group(2)), int(place.group(3)), place.group(4), layer,
                               int(x1), int(y1), int(x2), int(y2)))
        if not shapes:
            raise SystemExit(f"pins: pin {name} in {path} has no shape")
        pins.append({"name": name, "direction": direction.group(1) if direction else "-",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if len(pins) != count:
        raise SystemExit(f"pins: {path} declares {count} pins and this script read {len(pins)}")
    return int(units.group(1)), tuple(int(v) for v in die.groups()), pins


def edge_order(die, pins):
    """Signal pins on each edge of the die, in order along it."""
    x1, y1, x2, y2 = die
    sides = {"west": [], "east": [], "south": [], "north": []}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for status, px, py, orient, layer, a, b, c, d in pin["shapes"]:
            left, right, low, high = px + min(a, c), px + max(a, c), py + min(b, d), py + max(b, d)
            if left <= x1:
                sides["west"].append(((low + high) // 2, pin["name"]))
            if right >= x2:
                sides["east"].append(((low + high) // 2, pin["name"]))
            if low <= y1:
                sides["south"].append(((left + right) // 2, pin["name"]))
            if high >= y2:
                sides["north"].append(((left + right) // 2, pin["name"]))
    return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}


def lines(units, die, pins):
    out = [f"units {units}", "die {} {} {} {}".format(*die)]
    for pin in sorted(pins, key=lambda p: p["name"]):
        for shape in sorted(pin["shapes"]):
            # the placement status is left out: a layout that places every pin from this reference fixes them all
            out.append("pin {} {} {} {} {} {} {} {} {} {} {}".format(pin["name"], pin["direction"], pin["use"], *shape[1:]))
    for side, names in edge_order(die, pins).items():
        out.append(f"order {side} {len(names)} " + " ".join(names))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ref")
    parser.add_argument("--out")
    parser.add_argument("--source", default="", help="what the reference was written from, for its header")
    args = parser.parse_args()
    units, die, pins = read_def(args.def_file)
    mine = lines(units, die, pins)
    if args.action == "write":
        if not args.out:
            raise SystemExit("pins: write needs --out")
        with open(args.out, "w") as f:
            f.write("# footprint reference, generated by flow/pins.py write; do not edit\n")
            f.write(f"# written from {args.source}\n")
            f.write("\n".join(mine) + "\n")
        print(f"pins: {len(pins)} pins written to {args.out}")
        return 0
    if not args.ref:
        raise SystemExit("pins: check needs --ref")
    with open(args.ref) as f:
        ref = [line.rstrip("\n") for line in f if line.strip() and not line.startswith("#")]
    if not ref or not ref[0].startswith("units "):
        raise SystemExit(f"pins: {args.ref} is not a footprint reference")
    missing = [line for line in ref if line not in set(mine)]
    extra = [line for line in mine if line not in set(ref)]
    for line in missing:
        print(f"pins: reference only: {line[:200]}")
    for line in extra:
        print(f"pins: layout only:    {line[:200]}")
    if missing or extra:
        print(f"PINS FAIL: {args.def_file} differs from {args.ref} in {len(missing)} reference lines and {len(extra)} layout lines")
        return 1
    print(f"PINS PASS: {args.def_file} has the outline, the {len(pins)} pins and the pin order of {args.ref}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
