#!/usr/bin/env python3
"""Hold a placed or routed lane or top to its floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

LANE_TO_TOP_NORTH = ["cclk", "cclk_rst_n", "aln_*", "rate_gray*"]
LANE_TO_TOP_NEAR = ["csr_*", "evt_*"]
PIN_PLAN = [
    ("map_*", "N", "column"),
    ("cclk", "N", "north_corner"),
    ("cclk_rst_n", "N", "north_corner"),
    ("aln_*", "N", "north_corner"),
    ("rate_gray*", "N", "north_corner"),
    ("rclk", "S", "column"),
    ("rclk_rst_n", "S", "column"),
    ("sd_*", "S", "column"),
    ("scan_*", "S", "column"),
    ("csr_*", "E", "south_end"),
    ("evt_*", "E", "south_end"),
]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


# a waiver in the settings, with its reason and a ceiling, lets a growth on the frozen outline stand as a note
def utilization_failure(settings, message, utilization, target, notes):
    reason = settings.get("utilization_waiver", "")
    ceiling = 100.0 * float(settings.get("utilization_waiver_max", 0.0))
    if reason and target < utilization <= ceiling:
        notes.append(f"waived: {message}, within the waiver's {ceiling:.1f}%: {reason}")
        return []
    if reason:
        message += f", above the waiver's {ceiling:.1f}%"
    return [message]


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
                cells[name]["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return cells


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None
        components[words[1]] = {"master": words[2], "place": location}
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    wire_layers = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        # connections stand ahead of the first property, and routed points after it are not terms
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    supply_layers = set()
    for item in statements(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "supply_layers": supply_layers}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def outline_failures(die, settings):
    width, height = die[2] - die[0], die[3] - die[1]
    frozen = float(settings["die_width"]), float(settings["die_height"])
    if die[0] != 0.0 or die[1] != 0.0 or abs(width - frozen[0]) > 0.005 or abs(height - frozen[1]) > 0.005:
        return [f"die is {width:.2f} x {height:.2f} um from ({die[0]:.2f}, {die[1]:.2f}), "
                f"not the frozen outline of {frozen[0]:.2f} x {frozen[1]:.2f} um from (0, 0)"]
    return []


def check(design, cells, settings, final=False):
    failures = []
    notes = []
    components = design["components"]

    # outline
    failures += outline_failures(design["die"], settings)

    # core from the rows
    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    row_height = float(settings["row_height"])
    core = (min(xs), min(ys), max(xs), max(ys) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization: standard cells and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    macros = {}
    for name, item in components.items():
        cell = cells.get(item["master"])
        if cell is None:
            failures.append(f"no LEF view of {item['master']} ({name})")
            continue
        width, height = cell["size"]
        if cell["class"] == "BLOCK":
            macro_area += width * height
            macros[name] = item
        elif name.startswith("spare_"):
            spare_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)", item["master"]):
            cell_area += width * height
    # the spare islands are a fixed reserve on top of the function's cells, which the target sizes the core for
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * float(settings["utilization"])
    notes.append(f"utilization {utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2), "
                 f"spare islands {spare_area:.0f} um2 more ({100.0 * spare_area / core_area:.2f} points)")
    if final:
        notes.append(f"utilization after the clock tree and repairs, against a starting {target:.0f}% judged at placement")
    elif abs(utilization - target) > 1.0:
        failures += utilization_failure(settings, f"utilization {utilization:.2f}% is more than one point from {target:.0f}%",
                                        utilization, target, notes)

    # macros: the stack against the west edge, pin rows facing the channel
    sram = settings["sram_master"]
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    lower = [name for name, item in macros.items() if item["master"] == sram and "u_low" in name]
    upper = [name for name, item in macros.items() if item["master"] == sram and "u_high" in name]
    boxes = {}
    for name, item in macros.items():
        width, height = cells[item["master"]]["size"]
        if item["place"] is None:
            failures.append(f"macro {name} is not placed")
            continue
        x, y, orient = item["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    if len(lower) != 1 or len(upper) != 1:
        failures.append(f"expected one lower and one upper {sram}, found {len(lower)} and {len(upper)}")
    else:
        low, high = boxes.get(lower[0]), boxes.get(upper[0])
        if macros[lower[0]]["place"][2] != "FS":
            failures.append(f"{lower[0]} is {macros[lower[0]]['place'][2]}, not MX (FS), so its pins do not face the channel")
        if macros[upper[0]]["place"][2] != "N":
            failures.append(f"{upper[0]} is {macros[upper[0]]['place'][2]}, not R0 (N), so its pins do not face the channel")
        if low and high:
            for name, box in ((lower[0], low), (upper[0], high)):
                if abs(box[0] - core[0]) > 0.01:
                    failures.append(f"{name} is not against the far (west) core edge")
            gap = high[1] - low[3]
            if abs(gap - channel) > row_height:
                failures.append(f"pin channel is {gap:.2f} um, not {channel:.0f} um")

    # keep-outs
    intruders = defaultdict(int)
    for name, item in components.items():
        cell = cells.get(item["master"])
        if cell is None or cell["class"] == "BLOCK" or item["place"] is None:
            continue
        x, y, _ = item["place"]
        width, height = cell["size"]
        for macro, box in boxes.items():
            if x < box[2] + halo - 0.01 and x + width > box[0] - halo + 0.01 and y < box[3] + halo - 0.01 and y + height > box[1] - halo + 0.01:
                intruders[macro] += 1
    for macro, count in intruders.items():
        failures.append(f"{count} cells inside the {halo:.0f} um keep-out of {macro}")

    # pin sides by interface
    die = design["die"]
    column_left = max((box[2] for box in boxes.values()), default=core[0]) + halo
    spans = {
        "column": (column_left, die[2]),
        "north_corner": (die[2] - float(settings["north_corner_span"]), die[2]),
        "south_end": (die[1], die[1] + 10.0 + float(settings["near_edge_span"])),
    }
    misplaced = []
    north_edge = near_edge = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["core_strap_layer"]:
                failures.append(f"supply pin {name} is on {pin['layer']}, not {settings['core_strap_layer']}")
            continue
        base = name.split("[")[0]
        plan = next(((edge, span) for pattern, edge, span in PIN_PLAN if fnmatch.fnmatchcase(base, pattern)), None)
        if plan is None:
            failures.append(f"port {name} has no side in the pin plan")
            continue
        if pin["place"] is None:
            failures.append(f"port {name} is not placed")
            continue
        x, y = pin["place"]
        edge = "N" if abs(y - die[3]) < 1.0 else "S" if abs(y - die[1]) < 1.0 else "E" if abs(x - die[2]) < 1.0 else "W"
        low, high = spans[plan[1]]
        along = x if plan[0] in ("N", "S") else y
        if edge != plan[0] or not low <= along <= high:
            misplaced.append(f"{name} at ({x:.1f}, {y:.1f}) on {edge}")
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index("Metal5"):
            failures.append(f"port {name} is on {pin['layer']}, above the lane's routing layers")
        if matches(base, LANE_TO_TOP_NORTH):
            north_edge += 1
        elif matches(base, LANE_TO_TOP_NEAR):
            near_edge += 1
    if misplaced:
        failures.append(f"{len(misplaced)} ports off their side: {', '.join(misplaced[:5])}")
    notes.append(f"signals to the top: {north_edge} on the north edge, {near_edge} on the near edge")
    if not 20 <= north_edge <= 40 or near_edge < north_edge:
        failures.append(f"split {north_edge} north, {near_edge} near edge is not about 30 north and the rest on the near edge")

    # routing layers of the flow and of the layout
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if LAYER_ORDER.index(top) > LAYER_ORDER.index("Metal5"):
            failures.append(f"{key} reach {top}, above Metal5")
    failures += layer_failures(design, "Metal5", settings["core_strap_layer"])

    # scan chains
    flops = {name for name, item in components.items() if re.match(r"sg13g2_s?dfrbp", item["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("sg13g2_sdf"))
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    scan_flops = flops - set(plain)
    driver_of = {}
    loads_of = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("use", "SIGNAL") == "SIGNAL" and not pin.startswith("scan_out"):
                    driver_of[net] = ("PIN", pin)
                loads_of[net].append(("PIN", pin))
                continue
            direction = cells.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))
    # a chain net may pass port, hold or repair buffers, or pairs of inverters, on its way to the next scan input
    # or the scan output; a term reached through an odd number of inverters does not continue the chain
    def scan_loads(net):
        found = []
        seen = set()
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in loads_of.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN" or pin == "SCD":
                    if not inverted:
                        found.append((inst, pin))
                elif re.match(r"sg13g2_(buf|dlygate)", master):
                    following = net_of.get((inst, "X"))
                    if following is not None:
                        pending.append((following, inverted))
                elif re.match(r"sg13g2_inv", master):
                    following = net_of.get((inst, "Y"))
                    if following is not None:
                        pending.append((following, not inverted))
        return found

    chained = set()
    chain_count = 0
    for name in sorted(design["pins"]):
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if not match:
            continue
        index = match.group(1)
        net = net_of.get(("PIN", name))
        chain = []
        while net is not None:
            following = [inst for inst, pin in scan_loads(net) if pin == "SCD"]
            if not following:
                break
            if len(following) > 1:
                failures.append(f"chain {index} forks at net {net}")
                break
            inst = following[0]
            if inst in chain:
                failures.append(f"chain {index} loops at {inst}")
                break
            chain.append(inst)
            net = net_of.get((inst, "Q"))
        if not chain:
            continue
        chain_count += 1
        chained.update(chain)
        if ("PIN", f"scan_out[{index}]") not in scan_loads(net):
            failures.append(f"chain {index} does not end on scan_out[{index}]")
        if re.search(r"\.stage1\$", chain[-1]):
            failures.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        for position, inst in enumerate(chain[:-1]):
            if re.search(r"\.stage1\$", inst) and not re.search(r"\.stage2\$", chain[position + 1]):
                failures.append(f"chain {index} leaves the synchronizer stage {inst} for {chain[position + 1]}")
        clocks = [clock_root(inst, design, cells, net_of, driver_of) for inst in chain]
        roots = {root for root, _ in clocks}
        for position, (_, inverted) in enumerate(clocks):
            if inverted and position > 0:
                failures.append(f"chain {index} holds the falling-edge flop {chain[position]} at place {position}, not at its head")
        if len(roots) != 1:
            failures.append(f"chain {index} mixes clocks {sorted(map(str, roots))}")
        notes.append(f"chain {index}: {len(chain)} flops on {sorted(map(str, roots))}")
    if chain_count:
        missing = scan_flops - chained
        idle = idle_spares(missing, components, cells, net_of)
        if idle:
            notes.append(f"{len(idle)} idle spare flops outside the chains, every input on its island's ties")
        missing -= idle
        if missing:
            failures.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    else:
        notes.append("scan chains not stitched yet")
    return failures, notes


def idle_spares(names, components, cells, net_of):
    """Spare flops whose every input is on a tie net of their own island: the islands' reserve, left out of the
    chains until a metal change uses them."""
    idle = set()
    for name in names:
        found = re.match(r"spare_(i[0-9]+)_dff_[0-9]+$", name)
        if not found:
            continue
        pins = cells.get(components[name]["master"], {}).get("pins", {})
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        if inputs and all(re.match(rf"spare_{found.group(1)}_lo_[0-9]+$", net_of.get((name, pin)) or "") for pin in inputs):
            idle.add(name)
    return idle


def layer_failures(design, signal_top, supply_top):
    failures = []
    for layer in sorted(design["wire_layers"]):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(signal_top):
            failures.append(f"signal wiring on {layer}, above {signal_top}")
    for layer in sorted(design["supply_layers"]):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_top):
            failures.append(f"supply wiring on {layer}, above {supply_top}")
    return failures


def connections(design, cells):
    components = design["components"]
    driver_of = {}
    loads_of = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("use", "SIGNAL") == "SIGNAL" and not pin.startswith("scan_out"):
                    driver_of[net] = ("PIN", pin)
                loads_of[net].append(("PIN", pin))
                continue
            direction = cells.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))
    return net_of, loads_of, driver_of


def buffered_loads(net, components, net_of, loads_of):
    """Terms that a net reaches directly or through buffers and inverter pairs, with even polarity."""
    found = []
    seen = set()
    pending = [(net, False)]
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for inst, pin in loads_of.get(current, []):
            master = components.get(inst, {}).get("master", "")
            if re.match(r"sg13g2_(buf|dlygate)", master):
                following = net_of.get((inst, "X"))
                if following is not None:
                    pending.append((following, inverted))
            elif re.match(r"sg13g2_inv", master):
                following = net_of.get((inst, "Y"))
                if following is not None:
                    pending.append((following, not inverted))
            elif not inverted:
                found.append((inst, pin))
    return found


TOP_PIN_PLAN = [
    ("rclk{lane}", "S", "lane"),
    ("rclk{lane}_rst_n", "S", "lane"),
    ("sd{lane}_*", "S", "lane"),
    ("map{lane}_*", "N", "lane"),
    ("cclk", "N", "region"),
    ("cclk_rst_n", "N", "region"),
    ("map_fp", "N", "region"),
    ("cfg_*", "N", "region"),
    ("scan_mode", "S", "region"),
    ("scan_en", "S", "region"),
]
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def check_top(design, cells, settings, final=False):
    failures = []
    notes = []
    components = design["components"]
    die = design["die"]
    lane_master = settings["lane_master"]
    row_height = float(settings["row_height"])

    # outline
    failures += outline_failures(die, settings)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    notes.append(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f} to 1, {(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.3f} mm2")
    if abs(aspect - float(settings["aspect_ratio"])) > 0.01 * float(settings["aspect_ratio"]):
        failures.append(f"die is {aspect:.3f} to 1, not {settings['aspect_ratio']} to 1")

    # lanes west to east in their orientations, channels between them
    lanes = sorted((name for name, item in components.items() if item["master"] == lane_master),
                   key=lambda name: components[name]["place"][0] if components[name]["place"] else 0.0)
    expected = [ORIENT[value] for value in settings["lane_orient"].split()]
    if [re.sub(r"\D", "", name) for name in lanes] != ["0", "1", "2", "3"]:
        failures.append(f"lanes from west to east are {lanes}, not u_lane0 to u_lane3")
    width, height = cells[lane_master]["size"]
    boxes = []
    for name, orient in zip(lanes, expected):
        x, y, placed = components[name]["place"]
        if placed != orient:
            failures.append(f"{name} is {placed}, not {orient}")
        boxes.append((x, y, x + width, y + height))
    if len(boxes) == 4:
        gaps = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        region = (boxes[1][2], boxes[0][1], boxes[2][0], boxes[0][3])
        notes.append(f"channels {gaps[0]:.2f} and {gaps[1]:.2f} um, top region between lanes 1 and 2 {region[2] - region[0]:.2f} um wide")
        for gap in gaps:
            if not float(settings["channel_min"]) - 0.01 <= gap <= float(settings["channel_width"]) + 0.01:
                failures.append(f"channel of {gap:.2f} um, outside {settings['channel_min']} to {settings['channel_width']} um")
        if len({round(box[1], 2) for box in boxes}) != 1:
            failures.append("lanes do not share one row")
    else:
        failures.append(f"{len(boxes)} lanes placed, not 4")
        return failures, notes

    # top region utilization: cells and macros whose centre lies in the region, over the span of its rows
    inside = [row for row in design["rows"] if row[1] > region[1] and row[1] + row_height < region[3]]
    x0 = min(row[0] for row in inside)
    x1 = max(row[2] for row in inside)
    used = 0.0
    spare_area = 0.0
    band_cells = 0
    own_cells = 0
    for name, item in components.items():
        cell = cells.get(item["master"])
        if cell is None:
            failures.append(f"no LEF view of {item['master']} ({name})")
            continue
        if item["master"] == lane_master or cell.get("subclass") == "SPACER" or item["place"] is None:
            continue
        w, h = cell["size"]
        x, y, orient = item["place"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        cx, cy = x + w / 2, y + h / 2
        if name.startswith("spare_"):
            spare_area += w * h
            continue
        if cell["class"] != "BLOCK":
            own_cells += 1
        if cy < region[1] or cy > region[3]:
            band_cells += 1
        elif x0 <= cx <= x1:
            used += w * h
    utilization = 100.0 * used / ((x1 - x0) * (region[3] - region[1]))
    target = 100.0 * float(settings["utilization"])
    notes.append(f"top region {x1 - x0:.2f} x {region[3] - region[1]:.2f} um, utilization {utilization:.1f}%, "
                 f"top cells {own_cells}, {band_cells} of them in the bands, spare islands {spare_area:.0f} um2 more")
    if final:
        notes.append(f"utilization after the clock tree and repairs, against a starting {target:.0f}% judged at placement")
    elif abs(utilization - target) > 1.0:
        failures += utilization_failure(settings, f"top region utilization {utilization:.1f}% is more than one point from {target:.0f}%",
                                        utilization, target, notes)

    # counter memory in the region, nothing in its keep-out
    sram = settings["sram_master"]
    halo = float(settings["macro_halo"])
    memories = [name for name, item in components.items() if item["master"] == sram]
    if len(memories) != 1:
        failures.append(f"expected one {sram}, found {len(memories)}")
    for memory in memories:
        w, h = cells[sram]["size"]
        x, y, orient = components[memory]["place"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if box[0] < region[0] - 0.01 or box[2] > region[2] + 0.01:
            failures.append(f"{memory} is not inside the top region")
        intruders = 0
        for name, item in components.items():
            cell = cells.get(item["master"])
            if cell is None or cell["class"] == "BLOCK" or item["place"] is None:
                continue
            cx, cy, _ = item["place"]
            cw, ch = cell["size"]
            if cx < box[2] + halo - 0.01 and cx + cw > box[0] - halo + 0.01 and cy < box[3] + halo - 0.01 and cy + ch > box[1] - halo + 0.01:
                intruders += 1
        if intruders:
            failures.append(f"{intruders} cells inside the {halo:.0f} um keep-out of {memory}")

    # pin sides: each lane's pins opposite the lane, the core clock and link at the north-edge centre
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        span = None
        edge = None
        match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
        if match:
            chain = int(match.group(1))
            edge = "S"
            span = boxes[chain // 8][0::2] if chain < 32 else (region[0], region[2])
        else:
            for pattern, side, where in TOP_PIN_PLAN:
                if where == "lane":
                    hit = next((lane for lane in range(4) if fnmatch.fnmatchcase(base, pattern.format(lane=lane))), None)
                    if hit is not None:
                        edge, span = side, boxes[hit][0::2]
                        break
                elif fnmatch.fnmatchcase(base, pattern):
                    edge, span = side, (region[0], region[2])
                    break
        if edge is None:
            failures.append(f"port {name} has no side in the pin plan")
            continue
        if pin["place"] is None:
            failures.append(f"port {name} is not placed")
            continue
        x, y = pin["place"]
        placed = "N" if abs(y - die[3]) < 1.0 else "S" if abs(y - die[1]) < 1.0 else "E" if abs(x - die[2]) < 1.0 else "W"
        if placed != edge or not span[0] - 0.01 <= x <= span[1] + 0.01:
            misplaced.append(f"{name} at ({x:.1f}, {y:.1f}) on {placed}")
        if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index("TopMetal1"):
            failures.append(f"port {name} is on {pin['layer']}, above TopMetal1")
    if misplaced:
        failures.append(f"{len(misplaced)} ports off their side: {', '.join(misplaced[:5])}")

    # routing layers: nothing on TopMetal2, which belongs to the chip
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if LAYER_ORDER.index(top) > LAYER_ORDER.index("TopMetal1"):
            failures.append(f"{key} reach {top}, above TopMetal1")
    failures += layer_failures(design, "TopMetal1", "TopMetal1")

    # scan: the top's own chains on one clock each, and every lane chain from its port to the lane and back
    net_of, loads_of, driver_of = connections(design, cells)
    flops = {name for name, item in components.items() if re.match(r"sg13g2_s?dfrbp", item["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("sg13g2_sdf"))
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    chained = set()
    own_chains = [int(value) for value in re.findall(r"\d+", settings["scan_chains"])]
    for index in range(32 + len(own_chains)):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            failures.append(f"scan_in[{index}] drives nothing")
            continue
        if index < 32:
            lane, place = divmod(index, 8)
            if (lanes[lane], f"scan_in[{place}]") not in buffered_loads(net, components, net_of, loads_of):
                failures.append(f"scan_in[{index}] does not reach {lanes[lane]} scan_in[{place}]")
            out = net_of.get((lanes[lane], f"scan_out[{place}]"))
            if out is None or ("PIN", f"scan_out[{index}]") not in buffered_loads(out, components, net_of, loads_of):
                failures.append(f"{lanes[lane]} scan_out[{place}] does not reach scan_out[{index}]")
            continue
        chain = []
        while net is not None:
            following = [inst for inst, pin in buffered_loads(net, components, net_of, loads_of) if pin == "SCD"]
            if len(following) != 1:
                if len(following) > 1:
                    failures.append(f"chain {index} forks at net {net}")
                break
            if following[0] in chain:
                failures.append(f"chain {index} loops at {following[0]}")
                break
            chain.append(following[0])
            net = net_of.get((following[0], "Q"))
        chained.update(chain)
        if not chain:
            failures.append(f"chain {index} holds no flop")
            continue
        if ("PIN", f"scan_out[{index}]") not in buffered_loads(net, components, net_of, loads_of):
            failures.append(f"chain {index} does not end on scan_out[{index}]")
        if re.search(r"\.stage1\$", chain[-1]):
            failures.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        roots = {clock_root(inst, design, cells, net_of, driver_of)[0] for inst in chain}
        if len(roots) != 1:
            failures.append(f"chain {index} mixes clocks {sorted(map(str, roots))}")
        notes.append(f"chain {index}: {len(chain)} flops on {sorted(map(str, roots))}")
    missing = (flops - set(plain)) - chained
    idle = idle_spares(missing, components, cells, net_of)
    if idle:
        notes.append(f"{len(idle)} idle spare flops outside the chains, every input on its island's ties")
    missing -= idle
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    return failures, notes


def clock_root(inst, design, cells, net_of, driver_of):
    seen = set()
    pin = "CLK"
    inverted = False
    while inst not in seen:
        seen.add(inst)
        net = net_of.get((inst, pin))
        driver = driver_of.get(net)
        if driver is None:
            return None, inverted
        inst, out = driver
        if inst == "PIN":
            return out, inverted
        master = design["components"][inst]["master"]
        inverted ^= master.startswith("sg13g2_inv")
        pin = "CLK" if "CLK" in cells[master]["pins"] else "A"
    return None, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--final", action="store_true", help="a routed layout: utilization is reported, not judged")
    parser.add_argument("--level", choices=("lane", "top"), default="lane")
    args = parser.parse_args()
    lefs = args.lef or [os.environ["CELL_LEF"], *os.environ["MACRO_LEF"].split()]
    judge = check_top if args.level == "top" else check
    failures, notes = judge(read_def(args.def_file), read_lef(lefs), read_settings(args.settings), args.final)
    if not args.quiet:
        for note in notes:
            print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {args.def_file}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
