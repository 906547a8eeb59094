#!/usr/bin/env python3
"""List, for every spare island of a routed lane, the clock leaves, reset nets and scan-enable nets that a spare
flop could join by metal alone."""
import argparse
import fnmatch
import re
import sys
import textwrap
from collections import defaultdict

CLOCKS = ("rclk", "cclk")
DOMAIN = "rclk"
SCAN_MODE = "scan_mode"
SCAN_ENABLE = "scan_en"
FANOUT = 8
REACH = 100.0
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_NAME = re.compile(r"spare_(i\d+)_(\w+?)_(\d+)$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"sg13g2_s?df\w+$")
MEMORY = re.compile(r"RM_IHPSG13_\w+$")
BYPASS = re.compile(r"sg13g2_mux2_\d+$")
MEMORY_CLOCKS = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")
ORIENTS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


class Failed(Exception):
    pass


def read_lef(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        name = None
        pin = None
        layer = None
        obstruction = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                cells[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "OBS":
                obstruction = True
            elif obstruction:
                obstruction = words[0] != "END"
            elif pin is None and words[0] == "SIZE":
                try:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"LEF {path} line {number}: cannot read the size of {name}")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                layer = None
                cells[name]["pins"][pin] = {"direction": "INPUT", "layer": None, "rects": []}
            elif pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
                if cells[name]["pins"][pin]["layer"] is None:
                    cells[name]["pins"][pin]["layer"] = layer
            elif pin and words[0] == "RECT" and layer == cells[name]["pins"][pin]["layer"]:
                try:
                    cells[name]["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
                except ValueError:
                    raise Unreadable(f"LEF {path} line {number}: cannot read a shape of {name}/{pin}")
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", name]:
                if cells[name]["size"] is None:
                    raise Unreadable(f"LEF {path}: macro {name} has no SIZE")
                name = None

    # pin centres
    for cell in cells.values():
        for view in cell["pins"].values():
            rects = view.pop("rects")
            if rects:
                view["centre"] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                  (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            else:
                view["centre"] = (cell["size"][0] / 2, cell["size"][1] / 2)
    return cells


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    design = {"name": None, "units": None, "components": {}, "ports": {}, "nets": {}}
    declared = {}
    finished = set()
    section = None
    text = ""
    net = None
    routing = False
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
                elif words[0] == "UNITS" and len(words) > 3:
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        raise Unreadable(f"DEF {path} line {number}: cannot read the count of {section}")
                continue
            if words[:2] == ["END", section]:
                if text.strip() or net:
                    raise Unreadable(f"DEF {path} line {number}: {section} ends inside a statement")
                finished.add(section)
                section = None
                continue

            # components and ports
            if section in ("COMPONENTS", "PINS"):
                text += " " + line.strip()
                if not text.endswith(";"):
                    continue
                head = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                if not head:
                    raise Unreadable(f"DEF {path} line {number}: cannot read '{text.strip()[:80]}'")
                if section == "COMPONENTS":
                    if not place or place.group(4) not in ORIENTS:
                        raise Unreadable(f"DEF {path} line {number}: component {head.group(1)} is not placed")
                    design["components"][unescape(head.group(1))] = {
                        "master": head.group(2), "x": int(place.group(2)), "y": int(place.group(3)),
                        "orient": place.group(4)}
                else:
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                    design["ports"][unescape(head.group(1))] = {
                        "direction": direction.group(1) if direction else "INPUT",
                        "at": (int(place.group(2)), int(place.group(3))) if place else None}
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
                if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", text).replace(";", "").strip():
                    raise Unreadable(f"DEF {path} line {number}: cannot read the connections of net {net}")
                design["nets"][net] = [(unescape(owner), pin) for owner, pin in pairs]
                net = None
                text = ""
    if section:
        raise Unreadable(f"DEF {path}: ends inside {section}")
    if design["name"] is None or design["units"] is None:
        raise Unreadable(f"DEF {path}: no DESIGN or UNITS")
    for name, key in (("COMPONENTS", "components"), ("PINS", "ports"), ("NETS", "nets")):
        if name not in finished:
            raise Unreadable(f"DEF {path}: no {name} section")
        if len(design[key]) != declared[name]:
            raise Unreadable(f"DEF {path}: declares {declared[name]} {name.lower()} and holds {len(design[key])}")
    return design


class Layout:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.units = design["units"]
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        missing = sorted({item["master"] for item in self.components.values()} - set(cells))
        if missing:
            raise Unreadable(f"no LEF macro for {', '.join(missing[:5])}")
        self.net_of = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for owner, pin in pins:
                if owner != "PIN" and (owner not in self.components
                                       or pin not in cells[self.components[owner]["master"]]["pins"]):
                    raise Unreadable(f"net {net} names {owner}/{pin}, which the layout does not hold")
                self.net_of[(owner, pin)] = net
            drivers = [member for member in pins if self.drives(member)]
            if len(drivers) == 1:
                self.driver[net] = drivers[0]
        self.sources = {}

    def master(self, owner):
        return self.components[owner]["master"]

    def drives(self, member):
        owner, pin = member
        if owner == "PIN":
            return self.ports.get(pin, {}).get("direction") == "INPUT"
        return self.cells[self.master(owner)]["pins"][pin]["direction"].startswith("OUTPUT")

    def loads(self, net):
        return [member for member in self.nets[net] if member != self.driver.get(net)]

    def place(self, member):
        owner, pin = member
        if owner == "PIN":
            at = self.ports[pin]["at"]
            return (at[0] / self.units, at[1] / self.units) if at else None
        component = self.components[owner]
        width, height = self.cells[component["master"]]["size"]
        px, py = self.cells[component["master"]]["pins"][pin]["centre"]
        x, y = component["x"] / self.units, component["y"] / self.units
        offset = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                  "W": (height - py, px), "E": (py, width - px), "FW": (height - py, width - px), "FE": (py, px)}
        dx, dy = offset[component["orient"]]
        return (x + dx, y + dy)

    def reach(self, net, at):
        best = None
        for member in self.nets[net]:
            point = self.place(member)
            if point:
                distance = abs(point[0] - at[0]) + abs(point[1] - at[1])
                best = distance if best is None else min(best, distance)
        return best

    def follow(self, owner):
        master = self.master(owner)
        if BUFFER.match(master):
            return "A", False, False
        if INVERTER.match(master):
            return "A", True, False
        if CLOCK_GATE.match(master):
            return "CLK", False, True
        return None

    def source(self, net):
        # port reached, clock gates passed on the way and inversions, traced from the driver back
        path = []
        found = None
        while net not in self.sources:
            driver = self.driver.get(net)
            if driver is None:
                found = (None, (), 0)
                break
            owner, pin = driver
            if owner == "PIN":
                found = (pin, (), 0)
                break
            step = self.follow(owner)
            upstream = self.net_of.get((owner, step[0])) if step else None
            if upstream is None:
                found = (None, (), 0)
                break
            path.append((net, owner, step[1], step[2]))
            net = upstream
        if found is None:
            found = self.sources[net]
        self.sources[net] = found
        for below, owner, inverts, gates in reversed(path):
            port, gate_list, inversions = found
            found = (port, gate_list + ((owner,) if gates else ()), inversions + inverts)
            self.sources[below] = found
        return found

    def forward(self, net):
        # every net reached from this one through buffers and inverters, with its count of inversions
        reached = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for owner, pin in self.loads(current):
                if owner == "PIN":
                    continue
                step = self.follow(owner)
                if not step or step[2] or pin != step[0]:
                    continue
                output = [name for name, view in self.cells[self.master(owner)]["pins"].items()
                          if view["direction"].startswith("OUTPUT")]
                below = self.net_of.get((owner, output[0])) if output else None
                if below and below not in reached:
                    reached[below] = reached[current] + step[1]
                    queue.append(below)
        return reached


def is_sink(layout, member):
    owner, pin = member
    if owner == "PIN":
        return False
    master = layout.master(owner)
    return (REGISTER.match(master) and pin == "CLK") or (MEMORY.match(master) and pin in MEMORY_CLOCKS)


def clock_leaves(layout):
    leaves = []
    for clock in CLOCKS:
        if clock not in layout.ports or ("PIN", clock) not in layout.net_of:
            raise Failed(f"clock port {clock} is missing or unconnected")
    for net, pins in layout.nets.items():
        sinks = [member for member in pins if is_sink(layout, member)]
        if not sinks:
            continue
        port, gates, inversions = layout.source(net)
        if port not in CLOCKS:
            continue
        leaves.append({"net": net, "clock": port, "gates": gates, "inverted": inversions % 2 == 1,
                       "sinks": sinks, "loads": len(layout.loads(net))})
    for clock in CLOCKS:
        if not any(leaf["clock"] == clock for leaf in leaves):
            raise Failed(f"clock port {clock} reaches no register or memory clock pin")
    return leaves


def reset_tree(layout):
    if ("PIN", SCAN_MODE) not in layout.net_of:
        raise Failed(f"port {SCAN_MODE} is missing or unconnected")
    bypasses = []
    for net in layout.forward(layout.net_of[("PIN", SCAN_MODE)]):
        for owner, pin in layout.loads(net):
            if owner != "PIN" and BYPASS.match(layout.master(owner)) and pin == "S":
                bypasses.append(owner)

    # the bypass of a domain takes one input from the domain's last synchronizer stage
    found = []
    for mux in bypasses:
        for data in ("A0", "A1"):
            driver = layout.driver.get(layout.net_of.get((mux, data)))
            if driver and driver[0] != "PIN" and REGISTER.match(layout.master(driver[0])):
                clock_net = layout.net_of.get((driver[0], "CLK"))
                if clock_net and layout.source(clock_net)[0] == DOMAIN:
                    found.append((mux, driver[0]))
    if len(found) != 1:
        raise Failed(f"{len(found)} {SCAN_MODE} bypasses of a {DOMAIN} synchronizer, not one")
    mux, stage = found[0]
    output = layout.net_of.get((mux, "X"))
    if output is None:
        raise Failed(f"the {SCAN_MODE} bypass {mux} drives no net")
    # a net of the tree carries a reset pin or a buffer of the tree, not only data pins
    nets = []
    for net, inversions in layout.forward(output).items():
        loads = layout.loads(net)
        if inversions % 2 == 0 and any(pin == "RESET_B" or (owner != "PIN" and layout.follow(owner))
                                       for owner, pin in loads):
            nets.append(net)
    return mux, stage, nets


def scan_enable_tree(layout):
    if ("PIN", SCAN_ENABLE) not in layout.net_of:
        raise Failed(f"port {SCAN_ENABLE} is missing or unconnected")
    reached = layout.forward(layout.net_of[("PIN", SCAN_ENABLE)])
    return [net for net, inversions in reached.items() if inversions % 2 == 0]


def read_chains(path, layout):
    flops = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 3 or not words[0].isdigit():
                    raise Unreadable(f"chains {path} line {number}: cannot read '{line.strip()[:80]}'")
                name = unescape(words[2])
                if words[1] == DOMAIN and (name, "Q") in layout.net_of:
                    flops.append((int(words[0]), name))
    except OSError as error:
        raise Unreadable(f"chains {path}: {error.strerror}")
    if not flops:
        raise Failed(f"chains {path}: no {DOMAIN} chain flop of the layout")
    return flops


def islands_of(layout, expected):
    boxes = {}
    for name, component in layout.components.items():
        parsed = SPARE_NAME.match(name)
        if not parsed:
            continue
        width, height = layout.cells[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / layout.units, component["y"] / layout.units
        held = boxes.get(parsed.group(1), (x, y, x + width, y + height))
        boxes[parsed.group(1)] = (min(held[0], x), min(held[1], y), max(held[2], x + width), max(held[3], y + height))
    if len(boxes) != expected:
        raise Failed(f"{len(boxes)} spare islands, not {expected}")
    islands = []
    for island in sorted(boxes):
        flop = f"spare_{island}_dff_0"
        if layout.components.get(flop, {}).get("master") != SPARE_FLOP:
            raise Failed(f"island {island} has no spare flop {flop} ({SPARE_FLOP})")
        x0, y0, x1, y1 = boxes[island]
        islands.append({"island": island, "flop": flop, "centre": ((x0 + x1) / 2, (y0 + y1) / 2)})
    return islands


def nearest(layout, nets, at):
    best = None
    for net in nets:
        distance = layout.reach(net, at)
        if distance is not None and (best is None or distance < best[1]):
            best = (net, distance)
    return best


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def named_registers(layout, patterns, leaves, islands):
    by_net = {leaf["net"]: leaf for leaf in leaves}
    rows = []
    for name in sorted(layout.components):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) or (name, "CLK") not in layout.net_of:
            continue
        component = layout.components[name]
        at = layout.place((name, "CLK"))
        net = layout.net_of[(name, "CLK")]
        leaf = by_net.get(net)
        if leaf is None:
            state = "no leaf"
        elif leaf["gates"]:
            state = f"{leaf['clock']}, under {' '.join(leaf['gates'])}"
        else:
            state = f"{leaf['clock']}, ungated"
        clock = leaf["clock"] if leaf else DOMAIN
        options = [(abs(island["flop_clock"][0] - at[0]) + abs(island["flop_clock"][1] - at[1]), island)
                   for island in islands if island["nearby"][clock]]
        distance, island = min(options, key=lambda pair: pair[0], default=(None, None))
        rows.append([name, f"{component['x'] / layout.units:.2f} {component['y'] / layout.units:.2f} "
                     f"{component['orient']}", f"{at[0]:.1f} {at[1]:.1f}", net,
                     f"{len(leaf['sinks'])}/{leaf['loads']}" if leaf else "", state,
                     island["island"] if island else "none", f"{distance:.1f}" if island else "",
                     f"{layout.reach(net, island['flop_clock']):.1f}" if island else ""])
    if not rows:
        raise Failed(f"no register with a clock pin matches {' '.join(patterns)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--islands", type=int, default=24)
    parser.add_argument("--cells", nargs="*", default=[], help="register name patterns to place against the islands")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(read_def(args.def_file), read_lef(args.lef))
        islands = islands_of(layout, args.islands)
        leaves = clock_leaves(layout)
        mux, stage, resets = reset_tree(layout)
        enables = scan_enable_tree(layout)
        chain_flops = read_chains(args.chains, layout)
    except Unreadable as error:
        print(f"spare leaves: {error}", file=sys.stderr)
        return 2
    except Failed as error:
        print(f"spare leaves: FAIL, {error}", file=sys.stderr)
        return 1

    # candidates
    usable = {clock: [leaf for leaf in leaves if leaf["clock"] == clock and not leaf["gates"] and not leaf["inverted"]
                      and leaf["loads"] < FANOUT] for clock in CLOCKS}
    reset_nets = [net for net in resets if len(layout.loads(net)) < FANOUT]
    enable_nets = [net for net in enables if len(layout.loads(net)) < FANOUT]

    clock_rows = []
    wiring_rows = []
    short = {clock: [] for clock in CLOCKS}
    for island in islands:
        flop = island["flop"]
        island["flop_clock"] = layout.place((flop, "CLK"))
        clock_row = [island["island"], f"{island['centre'][0]:.1f} {island['centre'][1]:.1f}"]
        nearby = {}
        for clock in CLOCKS:
            distances = [(layout.reach(leaf["net"], island["flop_clock"]), leaf) for leaf in usable[clock]]
            nearby[clock] = sum(1 for distance, leaf in distances if distance <= REACH)
            clock_row.append(nearby[clock])
            if not nearby[clock]:
                short[clock].append(island["island"])
        for clock in CLOCKS:
            distance, leaf = min(((layout.reach(leaf["net"], island["flop_clock"]), leaf) for leaf in usable[clock]),
                                 key=lambda pair: pair[0], default=(None, None))
            clock_row += [leaf["net"], len(leaf["sinks"]), f"{distance:.1f}"] if leaf else ["none", "", ""]
        clock_rows.append(clock_row)
        island["nearby"] = nearby

        wiring_row = [island["island"]]
        for nets, pin in ((reset_nets, "RESET_B"), (enable_nets, "SCE")):
            best = nearest(layout, nets, layout.place((flop, pin)))
            wiring_row += [best[0], len(layout.loads(best[0])), f"{best[1]:.1f}"] if best else ["none", "", ""]
        at = layout.place((flop, "SCD"))
        chain, name, distance = min(((chain, name, layout.reach(layout.net_of[(name, "Q")], at))
                                     for chain, name in chain_flops), key=lambda item: item[2])
        wiring_row += [chain, name, f"{distance:.1f}"]
        wiring_rows.append(wiring_row)

    # report
    counts = {clock: defaultdict(int) for clock in CLOCKS}
    for leaf in leaves:
        held = counts[leaf["clock"]]
        held["leaves"] += 1
        held["gated"] += bool(leaf["gates"])
        held["inverted"] += leaf["inverted"] and not leaf["gates"]
    for clock in CLOCKS:
        counts[clock]["room"] = len(usable[clock])
    named = []
    if args.cells:
        try:
            named = named_registers(layout, args.cells, leaves, islands)
        except Failed as error:
            print(f"spare leaves: FAIL, {error}", file=sys.stderr)
            return 1

    mixed = [leaf for leaf in leaves if leaf["loads"] != len(leaf["sinks"])]
    listed = ", ".join(f"{leaf['net']} ({len(leaf['sinks'])} sinks, {leaf['loads']} loads)" for leaf in mixed)
    if len(mixed) == 1:
        mixed_note = f"One leaf also carries a load that is not a sink: {listed}."
    elif mixed:
        mixed_note = f"{len(mixed)} leaves also carry loads that are not sinks: {listed}."
    else:
        mixed_note = "Every load of a leaf net is a sink."
    rules = [
        "A leaf net is a net of a clock port's network whose loads include register or memory clock pins (sinks).",
        "A leaf is ungated when its driver, traced back through buffers and inverters, reaches the clock port",
        "without passing a clock gate (sg13g2_lgcp or sg13g2_slgcp). Leaves reached through an odd number of",
        "inverters clock on the falling edge and are not counted.",
        f"A leaf has room when it carries fewer than {FANOUT} loads, the kit's fanout limit, where every pin but",
        f"the driver is a load. {mixed_note}",
        f"The reset nets are those reached from the output of {DOMAIN}'s {SCAN_MODE} bypass ({mux}, after {stage})",
        "through buffers and inverters with the reset's own polarity that carry a RESET_B pin or a buffer of the",
        f"tree. The scan-enable nets are those reached in the same way from port {SCAN_ENABLE}.",
        f"Such a net has room with fewer than {FANOUT} loads.",
        "Distances are Manhattan, in um, from the pin of the island's spare flop spare_<island>_dff_0 that takes the",
        "connection (CLK, RESET_B, SCE, SCD) to the nearest pin of the net, driver or load, at the centre of each",
        f"pin's shape. A leaf lies within reach at {REACH:.0f} um or less. The chain columns give the nearest flop",
        f"of an {DOMAIN} chain, measured to its Q pin. The centre is that of the island's cells.",
    ]
    if named:
        rules += [
            "Named registers are placed against the nearest island with an ungated leaf of their clock with room",
            "within reach, measured from the register's CLK pin to the island's spare flop CLK pin. The last column",
            "gives the distance from that spare flop's CLK pin to the register's own leaf.",
        ]
    lines = [
        f"Clock leaves, reset nets and scan-enable nets near the spare islands of {layout.design['name']}",
        f"written by flow/spare_leaves.py (make spare-leaves) from {args.def_file}, with the chains of {args.chains}",
        "",
    ]
    lines += textwrap.wrap(" ".join(rules), width=110)
    lines += ["", "Clock leaves", ""]
    lines += table(["island", "centre (um)", f"rclk <= {REACH:.0f} um", f"cclk <= {REACH:.0f} um",
                    "nearest rclk leaf", "sinks", "um", "nearest cclk leaf", "sinks", "um"], clock_rows)
    lines += ["", f"Reset, scan enable and scan input of {DOMAIN}", ""]
    lines += table(["island", "reset net", "loads", "um", "scan-enable net", "loads", "um",
                    "chain", "chain flop", "um"], wiring_rows)
    if named:
        lines += ["", "Named registers", ""]
        lines += table(["register", "placed (um)", "CLK pin (um)", "leaf net", "sinks/loads", "leaf", "island", "um",
                        "own leaf um"], named)
    lines += ["", "Summary", ""]
    lines += table(["clock", "leaves", "gated", "ungated, falling edge", "ungated with room",
                    f"islands without one within {REACH:.0f} um"],
                   [[clock, counts[clock]["leaves"], counts[clock]["gated"], counts[clock]["inverted"],
                     counts[clock]["room"],
                     f"{len(short[clock])} of {len(islands)}" + (f" ({' '.join(short[clock])})" if short[clock] else "")]
                    for clock in CLOCKS])
    lines += ["", f"{DOMAIN} reset nets: {len(resets)} in the tree, {len(reset_nets)} with room. "
              f"Scan-enable nets: {len(enables)} in the tree, {len(enable_nets)} with room."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for clock in CLOCKS:
        print(f"spare leaves: {len(short[clock])} of {len(islands)} islands without an ungated {clock} leaf "
              f"with room within {REACH:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
