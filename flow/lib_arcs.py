#!/usr/bin/env python3
"""Print a partition's main boundary arcs from its Liberty views, one column a view.

For each group of pins: the largest setup constraint (input pins) or clock-to-output delay (output pins) over the
group's pins, rise and fall, read at the first entry of each table (the smallest slew and load), in ns.
Usage: lib_arcs.py VIEW.lib [VIEW.lib ...]
"""
import re
import sys
from fnmatch import fnmatch

# pin groups of the lane's boundary, with the arc judged for each
GROUPS = [
    ("aln_advance", "setup"),
    ("aln_member", "setup"),
    ("csr_*", "setup"),
    ("map_*", "output"),
    ("aln_*", "output"),
    ("csr_r*", "output"),
    ("rate_gray*", "output"),
]

TABLE = re.compile(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{(.*?)\}", re.S)
FIRST = re.compile(r'values\s*\(\s*"\s*([-0-9.eE+]+)')


def blocks(text, keyword):
    """Yield (name, body) of each 'keyword (name) { ... }' group, matched by braces."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth, index = 1, match.end()
        while depth:
            char = text[index]
            depth += char == "{"
            depth -= char == "}"
            index += 1
        yield match.group(1), text[match.end():index - 1]


def arcs(path):
    """Per pin: {'setup': worst setup, 'output': worst clock-to-output}."""
    text = open(path).read()
    found = {}
    for name, body in blocks(text, "pin"):
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            if kind == "setup_rising":
                key = "setup"
            elif kind in ("rising_edge", "falling_edge"):
                key = "output"
            else:
                continue
            for table in TABLE.finditer(timing):
                first = FIRST.search(table.group(2))
                if not first:
                    sys.exit(f"lib_arcs: table without values on pin {name} in {path}")
                value = float(first.group(1))
                found.setdefault(name, {})
                found[name][key] = max(found[name].get(key, value), value)
    if not found:
        sys.exit(f"lib_arcs: no timing arcs found in {path}")
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    views = [(path, arcs(path)) for path in sys.argv[1:]]
    print(f"{'pins':<14} {'arc':<7}" + "".join(f" {re.sub(r'^.*/', '', path):>22}" for path, _ in views))
    for pattern, key in GROUPS:
        row = f"{pattern:<14} {key:<7}"
        for path, found in views:
            values = [arc[key] for pin, arc in found.items() if fnmatch(pin, pattern) and key in arc]
            if not values:
                sys.exit(f"lib_arcs: no {key} arc on {pattern} in {path}")
            row += f" {max(values):>22.3f}"
        print(row)


if __name__ == "__main__":
    main()
