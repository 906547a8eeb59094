#!/usr/bin/env python3
"""Write the supply feed points of the top's sign-off configuration from its routed DEF."""
import argparse
import re
from pathlib import Path

LAYER = "TopMetal1"
NETS = ("VDD", "VSS")
RULE = re.compile(r"=+( +=+)+$")


def chip_straps(notes_path):
    """First strap and pitch of each net's chip straps, from the table in the notes' Power section."""
    text = Path(notes_path).read_text()
    section = re.search(r"^Power\n~+\n(.*?)(?=^\S[^\n]*\n[-=~^]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise SystemExit(f"power_sources: no Power section in {notes_path}")
    lines = section.group(1).splitlines()
    start = next((index for index in range(len(lines) - 2) if RULE.match(lines[index])
                  and lines[index + 1].split()[:1] == ["net"] and RULE.match(lines[index + 2])), None)
    if start is None:
        raise SystemExit(f"power_sources: no table of chip straps (net, first, pitch) in the Power section of {notes_path}")
    straps = {}
    for line in lines[start + 3:]:
        if RULE.match(line):
            break
        words = line.split()
        try:
            net, first, pitch = words
            row = float(first), float(pitch)
        except ValueError:
            raise SystemExit(f"power_sources: cannot read the chip strap row '{line}' in {notes_path}")
        if net in straps:
            raise SystemExit(f"power_sources: two chip strap rows for {net} in {notes_path}")
        straps[net] = row
    else:
        raise SystemExit(f"power_sources: the chip strap table in {notes_path} has no closing rule")
    if sorted(straps) != sorted(NETS) or any(pitch <= 0.0 for _, pitch in straps.values()):
        raise SystemExit(f"power_sources: the chip strap table in {notes_path} gives {straps}, not one row each for {', '.join(NETS)}")
    return straps


def straps(def_path):
    """Upright TopMetal1 stripes of each supply net, as (x, y0, y1) in um."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = float(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)) / units
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    found = {}
    for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", special, re.S | re.M):
        if net not in NETS:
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
    parser.add_argument("--notes", required=True, help="the integration notes, whose Power section gives the chip's straps")
    args = parser.parse_args()

    chip = chip_straps(args.notes)
    found, height = straps(args.def_path)
    text = open(args.toml).read()
    for net, (first, pitch) in chip.items():
        # a feed point must lie on the top's own wire: the lanes' straps belong to the lanes
        lines = [first + pitch * row for row in range(int((height - first) // pitch) + 1)]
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
