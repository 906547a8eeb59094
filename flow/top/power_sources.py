#!/usr/bin/env python3
"""Write the supply feed points of the top's sign-off configuration from its routed DEF."""
import argparse
import re

# the chip's TopMetal2 straps run east to west in pairs every 150 um, VDD 10 um and VSS 25 um above each multiple
# of 150 um, so that both cross the continued lane straps in both bands
FIRST = {"VDD": 10.0, "VSS": 25.0}
PITCH = 150.0
LAYER = "TopMetal1"


def straps(def_path):
    """Upright TopMetal1 stripes of each supply net, as (x, y0, y1) in um."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = float(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)) / units
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    found = {}
    for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", special, re.S | re.M):
        if net not in FIRST:
            continue
        found[net] = []
        for x0, y0, x1, y1 in re.findall(
                rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
            if x1 in (x0, "*"):
                low, high = sorted((float(y0) / units, float(y1) / units))
                found[net].append((round(float(x0) / units, 2), low, high))
    return found, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    found, height = straps(args.def_path)
    text = open(args.toml).read()
    for net, first in FIRST.items():
        # a feed point must lie on the top's own wire: the lanes' straps belong to the lanes
        lines = [first + PITCH * row for row in range(int((height - first) // PITCH) + 1)]
        places = sorted({(x, y) for x, low, high in found[net] for y in lines if low <= y <= high})
        points = [f'["{LAYER}", {x:.2f}, {y:.1f}]' for x, y in places]
        lines = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
        block = f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]"
        text, count = re.subn(rf"^sources\.{net} = \[.*?^\]", lambda match: block, text, flags=re.S | re.M)
        if count != 1:
            raise SystemExit(f"power_sources: no sources.{net} list in {args.toml}")
        print(f"power_sources: {net} {len({x for x, y in places})} straps, {len(points)} feed points")
    open(args.toml, "w").write(text)


if __name__ == "__main__":
    main()
