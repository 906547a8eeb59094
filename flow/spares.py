#!/usr/bin/env python3
"""Check the spare-cell islands of a placed or routed level against its settings, or map them."""
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

SETTINGS = ["spare_mix", "spare_tie_low", "spare_tie_high", "spare_tie_fanout", "spare_centres", "spare_bound",
            "spare_feed_margin", "spare_gray_margin", "macro_halo"]
GRAY_CELLS = {
    "lane": ["u_write.wr_gray_q*", "u_read.rd_gray_q*", "*_ptr_sync*u_sync.stage[12]*", "u_write.rate_gray_q*"],
    # the top's second stages are placed freely below the tier, since only the first stages take the Gray bus
    "top": ["g_rate*u_sync.stage1*", "rate_gray_antenna_*"],
}
NOT_LOGIC = ["sg13g2_fill*", "sg13g2_decap*", "sg13g2_antenna*"]
SRAM_MASTERS = "RM_IHPSG13_*"
SPARE_NAME = re.compile(r"spare_(i\d+)_(.+)_(\d+)$")
TIES = ("tielo", "tiehi")
SWAPPED = ("E", "W", "FE", "FW")
BIN = 40.0


class Unreadable(Exception):
    pass


def tcl_words(text):
    words = []
    depth = 0
    word = None
    for char in text:
        if depth == 0 and char.isspace():
            if word is not None:
                words.append(word)
                word = None
            continue
        if char == "{":
            depth += 1
            if depth == 1 and word is None:
                word = ""
                continue
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise Unreadable(f"unbalanced braces in '{text.strip()[:60]}'")
            if depth == 0:
                continue
        word = (word or "") + char
    if depth:
        raise Unreadable(f"unbalanced braces in '{text.strip()[:60]}'")
    if word is not None:
        words.append(word)
    return words


def read_settings(path):
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error.strerror}")
    raw = {}
    index = 0
    while index < len(lines):
        found = re.match(r"\s*set\s+(spare_\w+|macro_halo)\s+(.*)$", lines[index])
        index += 1
        if not found:
            continue
        value = found.group(2)
        while value.count("{") > value.count("}"):
            if index == len(lines):
                raise Unreadable(f"settings {path}: {found.group(1)} runs past the end of the file")
            value += "\n" + lines[index]
            index += 1
        words = tcl_words(value)
        if len(words) != 1:
            raise Unreadable(f"settings {path}: cannot read the value of {found.group(1)}")
        raw[found.group(1)] = words[0]
    missing = [name for name in SETTINGS if name not in raw]
    if missing:
        raise Unreadable(f"settings {path}: no {', '.join(missing)}")

    settings = {}
    try:
        mix = tcl_words(raw["spare_mix"])
        if not mix or len(mix) % 3:
            raise ValueError
        settings["mix"] = [(mix[i], mix[i + 1], int(mix[i + 2])) for i in range(0, len(mix), 3)]
        settings["centres"] = [tuple(float(v) for v in tcl_words(centre)) for centre in tcl_words(raw["spare_centres"])]
        if not settings["centres"] or any(len(centre) != 2 for centre in settings["centres"]):
            raise ValueError
        settings["fanout"] = int(raw["spare_tie_fanout"])
        for name in ("spare_bound", "spare_feed_margin", "spare_gray_margin", "macro_halo"):
            settings[name] = float(raw[name])
    except ValueError:
        raise Unreadable(f"settings {path}: a spare setting is not a list or number of the expected form")
    settings["tie_low"] = raw["spare_tie_low"]
    settings["tie_high"] = raw["spare_tie_high"]
    kinds = [kind for kind, _, _ in settings["mix"]]
    if len(set(kinds)) != len(kinds) or set(kinds) & set(TIES) or settings["fanout"] < 1:
        raise Unreadable(f"settings {path}: spare_mix repeats a kind or names a tie, or spare_tie_fanout is below 1")
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as f:
                lines = f.readlines()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        name = None
        pin = None
        before = len(cells)
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                cells[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif pin is None and words[0] == "CLASS":
                cells[name]["class"] = words[1]
            elif pin is None and words[0] == "SIZE":
                try:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"LEF {path} line {number}: cannot read the size of {name}")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                cells[name]["pins"][pin]["use"] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", name]:
                if cells[name]["size"] is None:
                    raise Unreadable(f"LEF {path}: macro {name} has no SIZE")
                name = None
        if len(cells) == before:
            raise Unreadable(f"LEF {path}: no macro")
    return cells


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, with_nets=True):
    design = {"name": None, "units": None, "die": None, "components": {}, "nets": {}, "pin_net": {}}
    declared = {}
    read = set()
    section = None
    text = ""
    routing = False
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = re.findall(r"-?\d+", line)
                    design["die"] = tuple(int(v) for v in values[:4])
                elif words[0] in ("COMPONENTS", "NETS") and (words[0] == "COMPONENTS" or with_nets):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if text or net:
                    raise Unreadable(f"DEF {path} line {number}: {section} ends inside a statement")
                read.add(section)
                section = None
                continue

            # components
            if section == "COMPONENTS":
                text += " " + line.strip()
                if not text.endswith(";"):
                    continue
                head = re.match(r"\s*-\s+(\S+)\s+([^\s+;]\S*)", text)
                if not head:
                    raise Unreadable(f"DEF {path} line {number}: cannot read the component '{text.strip()[:80]}'")
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                component = {"master": head.group(2), "status": "UNPLACED", "x": None, "y": None, "orient": None}
                if place:
                    component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                                     orient=place.group(4))
                design["components"][unescape(head.group(1))] = component
                text = ""
                continue

            # nets: only what stands ahead of the first property is read, because route points look like pins
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    raise Unreadable(f"DEF {path} line {number}: cannot read the net '{line.strip()[:80]}'")
                net = unescape(words[1])
                line = line.split(None, 2)[2] if len(words) > 2 else ""
                text = ""
                routing = False
            if not routing:
                part, plus, _ = line.partition("+")
                text += " " + part
                routing = bool(plus)
            if line.rstrip().endswith(";"):
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                rest = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", text).replace(";", "").strip()
                if rest:
                    raise Unreadable(f"DEF {path} line {number}: cannot read the connections of net {net}")
                pins = [(unescape(inst), pin) for inst, pin in pairs]
                design["nets"][net] = pins
                for pin in pins:
                    design["pin_net"][pin] = net
                net = None
                text = ""
    if section:
        raise Unreadable(f"DEF {path}: ends inside {section}")
    for name, value in (("DESIGN", design["name"]), ("UNITS", design["units"]), ("DIEAREA", design["die"])):
        if value is None:
            raise Unreadable(f"DEF {path}: no {name}")
    needed = ["COMPONENTS", "NETS"] if with_nets else ["COMPONENTS"]
    for name in needed:
        if name not in read:
            raise Unreadable(f"DEF {path}: no {name} section")
    if len(design["components"]) != declared["COMPONENTS"]:
        raise Unreadable(f"DEF {path}: declares {declared['COMPONENTS']} components and holds {len(design['components'])}")
    if with_nets and len(design["nets"]) != declared["NETS"]:
        raise Unreadable(f"DEF {path}: declares {declared['NETS']} nets and holds {len(design['nets'])}")
    return design


def box(component, cells, units):
    width, height = (round(value * units) for value in cells[component["master"]]["size"])
    if component["orient"] in SWAPPED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def separation(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def spare_cells(components):
    found = {}
    for name, component in components.items():
        parsed = SPARE_NAME.match(name)
        if parsed:
            found[name] = (parsed.group(1), parsed.group(2), int(parsed.group(3)))
    return found


def is_placed(component):
    return component["status"] in ("PLACED", "FIXED", "COVER")


def check(design, cells, settings, level, lines, used=()):
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    pin_net = design["pin_net"]
    failed = []

    def report(check_name, details, summary, failing=False):
        for detail in details[:20]:
            lines.append(f"{check_name}: {detail}")
        if len(details) > 20:
            lines.append(f"{check_name}: and {len(details) - 20} more")
        failing = failing or bool(details)
        verdict = "FAIL" if failing else "pass"
        if failing:
            failed.append(check_name)
        lines.append(f"{check_name}: {verdict}, {summary}")

    unknown = sorted({item["master"] for item in components.values() if item["master"] not in cells})
    if unknown:
        raise Unreadable(f"no LEF macro for {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
    for master in [cell for _, cell, _ in settings["mix"]] + [settings["tie_low"], settings["tie_high"]]:
        if master not in cells:
            raise Unreadable(f"no LEF macro for the spare cell {master}")

    def inputs(master):
        return [pin for pin, view in cells[master]["pins"].items()
                if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]

    def outputs(master):
        return [pin for pin, view in cells[master]["pins"].items()
                if view["direction"].startswith("OUTPUT") and view["use"] not in ("POWER", "GROUND")]

    # count
    fanout = settings["fanout"]
    island_inputs = sum(count * len(inputs(cell)) for _, cell, count in settings["mix"])
    lows = math.ceil(island_inputs / fanout)
    expected = {}
    for index in range(len(settings["centres"])):
        island = f"i{index:02d}"
        for kind, cell, count in settings["mix"]:
            for n in range(count):
                expected[f"spare_{island}_{kind}_{n}"] = (island, cell)
        for n in range(lows):
            expected[f"spare_{island}_tielo_{n}"] = (island, settings["tie_low"])
        expected[f"spare_{island}_tiehi_0"] = (island, settings["tie_high"])
    named = sorted(name for name in components if name.startswith("spare_"))
    spares = {name: parts for name, parts in spare_cells(components).items() if name in expected}
    islands = sorted({parts[0] for parts in spares.values()})
    unknown_used = [name for name in used if name not in spares or spares[name][1] in TIES]
    if unknown_used:
        raise Unreadable(f"the used spares {', '.join(unknown_used)} are no spare cells of an island")
    details = []
    for index in range(len(settings["centres"])):
        island = f"i{index:02d}"
        if island not in islands:
            details.append(f"island {island} is missing")
            continue
        for name, (owner, cell) in expected.items():
            if owner != island:
                continue
            if name not in components:
                details.append(f"{name} ({cell}) is missing")
            elif components[name]["master"] != cell:
                details.append(f"{name} is {components[name]['master']}, not {cell}")
    strays = [name for name in named if name not in expected]
    details += [f"{name} ({components[name]['master']}) is no cell of an island" for name in strays]
    kinds = defaultdict(int)
    for name, (island, kind, n) in spares.items():
        kinds[kind if kind in TIES else "spare"] += 1
    report("count", details,
           f"{len(islands)} islands for {len(settings['centres'])} centres, {len(spares)} of {len(expected)} cells "
           f"({kinds['spare']} spares, {kinds['tielo']} low ties, {kinds['tiehi']} high ties), "
           f"{lows} low ties for {island_inputs} inputs an island, {len(strays)} other spare_* names")

    # fixed
    details = [f"{name} is {components[name]['status']}" for name in named if components[name]["status"] != "FIXED"]
    report("fixed", details, f"{len(named) - len(details)} of {len(named)} spare and tie cells FIXED")

    # tie-offs
    details = []
    tie_pins = {}
    for name, (island, kind, n) in spares.items():
        if kind in TIES:
            for pin in outputs(components[name]["master"]):
                tie_pins[(name, pin)] = (island, kind)
    spare_inputs = {}
    for name, (island, kind, n) in spares.items():
        if kind not in TIES and name not in used:
            for pin in inputs(components[name]["master"]):
                spare_inputs[(name, pin)] = island
    on_tie = {"tielo": 0, "tiehi": 0}
    floating = 0
    for (name, pin), island in sorted(spare_inputs.items()):
        net = pin_net.get((name, pin))
        if net is None:
            details.append(f"{name}/{pin} is floating")
            floating += 1
            continue
        drivers = [tie_pins[member] for member in nets[net] if member in tie_pins]
        if len(drivers) != 1 or drivers[0][0] != island:
            details.append(f"{name}/{pin} is on net {net}, which no single tie of island {island} drives")
            continue
        on_tie[drivers[0][1]] += 1
    most = 0
    tie_nets = 0
    for (name, pin), (island, kind) in sorted(tie_pins.items()):
        net = pin_net.get((name, pin))
        if net is None:
            continue
        tie_nets += 1
        loads = [member for member in nets[net] if member != (name, pin)]
        most = max(most, len(loads))
        if len(loads) > fanout:
            details.append(f"tie net {net} of {name} carries {len(loads)} loads, more than {fanout}")
        for member in loads:
            if spare_inputs.get(member) != island:
                details.append(f"tie net {net} of {name} reaches {member[0]}/{member[1]}, no spare input of island {island}")
    free = 0
    output_count = 0
    for name, (island, kind, n) in sorted(spares.items()):
        if kind in TIES or name in used:
            continue
        for pin in outputs(components[name]["master"]):
            output_count += 1
            net = pin_net.get((name, pin))
            others = [member for member in nets[net] if member != (name, pin)] if net else []
            if others:
                details.append(f"{name}/{pin} drives net {net} with {len(others)} other pins")
            else:
                free += 1
    report("tie-off", details,
           f"{len(spare_inputs)} spare inputs, {on_tie['tielo']} on low and {on_tie['tiehi']} on high ties of their "
           f"own island, {floating} floating; {tie_nets} tie nets, at most {most} loads against {fanout}; "
           f"{free} of {output_count} spare outputs free of other pins; {len(used)} used spares left out")

    # distance to the nearest spare of each kind
    # Each bin of logic cells keeps only the spares that can be nearest to some point in it, so the result is exact.
    logic = []
    unplaced = []
    for name, component in components.items():
        master = component["master"]
        if name.startswith("spare_") or cells[master]["class"] != "CORE":
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in NOT_LOGIC):
            continue
        if not is_placed(component):
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = box(component, cells, units)
        logic.append(((x0 + x1) / 2.0, (y0 + y1) / 2.0, name))
    if not logic:
        raise Unreadable("no placed logic cell to measure the distance from")
    step = BIN * units
    bins = defaultdict(list)
    for cell in logic:
        bins[(int(cell[0] // step), int(cell[1] // step))].append(cell)
    bound = settings["spare_bound"]
    details = [f"{len(unplaced)} logic cells are not placed, such as {sorted(unplaced)[0]}"] if unplaced else []
    worst_all = (0.0, "")
    over = 0
    for kind, cell, count in settings["mix"]:
        points = []
        for name, (island, spare_kind, n) in spares.items():
            if spare_kind == kind and name not in used and is_placed(components[name]):
                x0, y0, x1, y1 = box(components[name], cells, units)
                points.append(((x0 + x1) / 2.0, (y0 + y1) / 2.0, island))
        if not points:
            details.append(f"{kind}: no placed spare")
            continue
        worst = (-1.0, None, None)
        for members in bins.values():
            xs = [member[0] for member in members]
            ys = [member[1] for member in members]
            left, right, low, high = min(xs), max(xs), min(ys), max(ys)
            reach = min(max(abs(px - left), abs(px - right)) + max(abs(py - low), abs(py - high)) for px, py, _ in points)
            near = [point for point in points
                    if max(0.0, left - point[0], point[0] - right) + max(0.0, low - point[1], point[1] - high) <= reach]
            for cx, cy, name in members:
                distance, island = min((abs(cx - px) + abs(cy - py), island) for px, py, island in near)
                if distance > worst[0]:
                    worst = (distance, name, island)
        distance = worst[0] / units
        beyond = distance > bound + 1e-6
        over += beyond
        lines.append(f"distance: {kind} ({cell}) worst {distance:.2f} um at {worst[1]}, nearest spare in island "
                     f"{worst[2]}{', beyond the bound' if beyond else ''}")
        if distance > worst_all[0]:
            worst_all = (distance, kind)
    measured = f"worst {worst_all[0]:.2f} um ({worst_all[1]})" if worst_all[1] else "no kind measured"
    report("distance", details,
           f"{len(logic)} placed logic cells, {measured} against {bound:.2f} um, "
           f"{over} of {len(settings['mix'])} kinds beyond it", failing=over > 0)

    # keep-outs
    island_boxes = {}
    for name, (island, kind, n) in spares.items():
        if not is_placed(components[name]):
            continue
        cell_box = box(components[name], cells, units)
        if island in island_boxes:
            held = island_boxes[island]
            cell_box = (min(held[0], cell_box[0]), min(held[1], cell_box[1]), max(held[2], cell_box[2]), max(held[3], cell_box[3]))
        island_boxes[island] = cell_box
    halo = settings["macro_halo"] * units
    feed = settings["spare_feed_margin"] * units
    margin = settings["spare_gray_margin"] * units
    memories = {}
    blocks = {}
    gray = {}
    for name, component in components.items():
        if not is_placed(component):
            continue
        master = component["master"]
        if cells[master]["class"] == "BLOCK":
            x0, y0, x1, y1 = box(component, cells, units)
            if fnmatch.fnmatchcase(master, SRAM_MASTERS):
                memories[name] = (x0 - halo, y0 - halo, x1 + halo + feed, y1 + halo)
            else:
                blocks[name] = (x0, y0, x1, y1)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in GRAY_CELLS[level]):
            gray[name] = box(component, cells, units)
    if not memories:
        raise Unreadable(f"no placed memory ({SRAM_MASTERS}) for the keep-out")
    if not gray:
        raise Unreadable(f"no placed Gray-bus cell ({', '.join(GRAY_CELLS[level])}) for the keep-out")
    details = []
    least = {}
    for kind, targets, need in (("memory", memories, 0.0), ("block", blocks, 0.0), ("gray", gray, margin)):
        for island, island_box in sorted(island_boxes.items()):
            for name, target in targets.items():
                gap = separation(island_box, target)
                if kind not in least or gap < least[kind][0]:
                    least[kind] = (gap, island, name)
                if gap < need:
                    what = {"memory": "the halo and feed strip of", "block": "the block", "gray": "the Gray-bus cell"}[kind]
                    details.append(f"island {island} is {gap / units:.2f} um from {what} {name}, "
                                   f"less than {need / units:.2f} um")

    def clearance(kind):
        if kind not in least:
            return "none placed"
        gap, island, name = least[kind]
        return f"{gap / units:.2f} um ({island}, {name})"

    report("keep-out", details,
           f"{len(island_boxes)} islands; {len(memories)} memories with a {settings['macro_halo']:.2f} um halo and a "
           f"{settings['spare_feed_margin']:.2f} um feed strip east, least clearance {clearance('memory')}; "
           f"{len(blocks)} other blocks, least clearance {clearance('block')}; {len(gray)} Gray-bus cells, least "
           f"clearance {clearance('gray')} against {settings['spare_gray_margin']:.2f} um")
    return failed


def run_check(args):
    lines = []
    try:
        settings = read_settings(args.settings)
        cells = read_lef(args.lef)
        design = read_def(args.def_file)
        if design["name"] != f"cid_{args.level}":
            raise Unreadable(f"{args.def_file} is a layout of {design['name']}, not of the {args.level} cid_{args.level}")
        failed = check(design, cells, settings, args.level, lines, set(args.used))
    except Unreadable as error:
        for line in lines:
            print(line)
        print(f"spares: cannot check: {error}")
        print(f"SPARES FAIL: {args.def_file} could not be checked")
        return 2
    for line in lines:
        print(line)
    if failed:
        print(f"SPARES FAIL: {args.def_file} fails {', '.join(failed)}")
        return 1
    print(f"SPARES PASS: {args.def_file}, {len(settings['centres'])} islands, count, fixed, tie-off, distance and keep-out"
          + (f", {len(args.used)} used spares" if args.used else ""))
    return 0


def run_map(args):
    try:
        design = read_def(args.def_file, with_nets=False)
        if design["name"] != f"cid_{args.level}":
            raise Unreadable(f"{args.def_file} is a layout of {design['name']}, not of cid_{args.level}")
    except Unreadable as error:
        print(f"spares: cannot map: {error}")
        return 2
    units = design["units"]
    spares = spare_cells(design["components"])
    if not spares:
        print(f"spares: {args.def_file} holds no spare or tie cell")
        return 2
    unknown_used = [name for name in args.used if name not in spares or spares[name][1] in TIES]
    if unknown_used:
        print(f"spares: cannot map: the used spares {', '.join(unknown_used)} are no spare cells of an island")
        return 2
    order = sorted(spares, key=lambda name: (spares[name][0], spares[name][1], spares[name][2]))
    with open(args.out, "w") as f:
        f.write(f"# generated by flow/spares.py map from {args.def_file}; do not edit\n")
        f.write("cell,kind,island,master,x_um,y_um,orientation,status,use\n")
        for name in order:
            island, kind, n = spares[name]
            component = design["components"][name]
            x = f"{component['x'] / units:.3f}" if component["x"] is not None else ""
            y = f"{component['y'] / units:.3f}" if component["y"] is not None else ""
            use = "used" if name in args.used else ("tie" if kind in TIES else "free")
            f.write(f"{name},{kind},{island},{component['master']},{x},{y},{component['orient'] or ''},{component['status']},{use}\n")
    print(f"spares: {len(order)} spare and tie cells of {len({parts[0] for parts in spares.values()})} islands, "
          f"{len(args.used)} used, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="check exits 0 on a pass, 1 on a failure and 2 on anything it cannot read")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--level", choices=("lane", "top"), required=True)
    checking.add_argument("--def", dest="def_file", required=True)
    checking.add_argument("--lef", nargs="+", required=True)
    checking.add_argument("--settings", required=True)
    checking.add_argument("--used", nargs="*", default=[], help="spares that a metal-only change has joined")
    mapping = commands.add_parser("map")
    mapping.add_argument("--level", choices=("lane", "top"), required=True)
    mapping.add_argument("--def", dest="def_file", required=True)
    mapping.add_argument("--out", required=True)
    mapping.add_argument("--used", nargs="*", default=[], help="spares that a metal-only change has joined")
    args = parser.parse_args()
    # a crash must not read as an ordinary failure (exit 1)
    try:
        return run_check(args) if args.command == "check" else run_map(args)
    except Exception as error:
        print(f"spares: stopped on {type(error).__name__}: {error}")
        print(f"SPARES FAIL: {args.def_file} could not be checked")
        return 2


if __name__ == "__main__":
    sys.exit(main())
