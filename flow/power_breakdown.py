#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

MAX_DIFFERENCE_PCT = 2.0
GROUPS = ["clock network", "register internal", "combinational", "SRAM", "leakage"]

# units by instance name, first match wins
LANE_UNITS = [
    (r"u_rx\.u_input\.", "input window (u_rx.u_input)"),
    (r"u_rx\.u_framer\.", "framers at 32 offsets (u_rx.u_framer)"),
    (r"u_rx\.u_hunt\.", "hunt (u_rx.u_hunt)"),
    (r"u_rx\.u_aligner\.", "aligner (u_rx.u_aligner)"),
    (r"u_rx\.u_descrambler\.", "descrambler (u_rx.u_descrambler)"),
    (r"u_rx\.u_bip\.", "BIP (u_rx.u_bip)"),
    (r"u_rx\.u_confirm\.", "confirm (u_rx.u_confirm)"),
    (r"u_pointers\.g_interpreter\[(\d+)\]\.", "pointer interpreter {0} (u_pointers.g_interpreter[{0}])"),
    (r"u_pointers\.", "pointer bank, shared (u_pointers)"),
    (r"u_write\.", "write side (u_write)"),
    (r"u_buffer\.(u_low|u_high)$", "buffer SRAM {0} (u_buffer.{0})"),
    (r"u_buffer\.", "buffer read registers (u_buffer)"),
    (r"u_read\.", "read side (u_read)"),
    (r"u_regs_copy\.", "register copy (u_regs_copy)"),
    (r"u_regs\.", "register bank (u_regs)"),
    (r"u_events\.", "events (u_events)"),
    (r"u_event_port\.", "event port (u_event_port)"),
    (r"u_(rclk|cclk)_reset\.", "reset synchronizers"),
]

TOP_UNITS = [
    (r"u_aligner\.", "aligner (u_aligner)"),
    (r"g_rate\[\d+\]\.", "rate meters (g_rate, u_rate_gate)"),
    (r"u_rate_gate\.", "rate meters (g_rate, u_rate_gate)"),
    (r"u_counters\.u_counters\.u_mem$", "counter SRAM (u_counters.u_counters.u_mem)"),
    (r"u_counters\.", "counter engine (u_counters)"),
    (r"u_decoder\.", "configuration decoder (u_decoder)"),
    (r"u_regs\.", "top registers (u_regs)"),
    (r"csr_\w+\$_", "lane register access (cid_top csr_*)"),
    (r"u_reset_sync\.", "reset synchronizer"),
    (r"u_lane\d$", "lanes"),
]

# logic cones without names of their own: cells fed only from one unit that feed another
LANE_CONES = [("input window (u_rx.u_input)", "hunt (u_rx.u_hunt)", "framers at 32 offsets (u_rx.u_framer)")]

# the signal that tells a read word was taken, by level: the aligner's advance at the lane, and the counter engine's
# forward flag at the top, which replaces the word read
LEVELS = {
    "lane": {
        "units": LANE_UNITS,
        "cones": LANE_CONES,
        "clock_tree": "clock trees (cclk, rclk)",
        "taken": r"aln_advance",
        "taken_basis": "the read side delivers a new head word only in a cycle with an advance (aln_advance), and "
                       "only the half that address bit 9 selects is enabled, so the reads beyond the advance rate read "
                       "the same head word again",
    },
    "top": {
        "units": TOP_UNITS,
        "cones": [],
        "clock_tree": "cclk tree across the strip",
        "discarded": r"u_counters\.forward_q\$_\w+\.Q",
        "discarded_basis": "the counter engine drops the word it read when the same counter was written back a "
                           "cycle before and its value is forwarded (forward_q); reads for a configuration write "
                           "or clear are also unused but are not counted here",
    },
}

FLOP_WITH_ENABLE = re.compile(r"\$_(AL|S)?DFF(SR)?C?E_")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def expand(name):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{base}[{index}]" for index in range(low, high + step, step)] + [base]


# liberty: pin directions, clock pins, registers, clock gates and buffers
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})')


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing Liberty file {path}")
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for token in TOKEN.finditer(text):
            group, argument, complex_name, complex_value, attribute, value, close = token.groups()
            if group:
                argument = argument.strip().strip('"')
                pins = stack[-1][1] if stack else []
                if group == "cell" and len(stack) == 1:
                    cell = {"pins": {}, "clock": set(), "sequential": False, "gate": {}, "function": {},
                            "energy": defaultdict(dict)}
                    cells[argument] = cell
                elif cell is not None and group in ("pin", "bus"):
                    pins = expand(argument)
                    for pin in pins:
                        cell["pins"].setdefault(pin, "")
                elif cell is not None and group in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell["sequential"] = True
                stack.append((group, pins))
            elif complex_name == "values" and cell is not None and len(stack) > 2 and stack[-1][0] == "rise_power":
                pin = stack[-1][1][0] if stack[-1][1] else None
                condition = stack[-2][2] if len(stack[-2]) > 2 else None
                if pin and condition:
                    try:
                        cell["energy"][pin][condition] = float(complex_value.strip().strip('"'))
                    except ValueError:
                        pass
            elif attribute == "when" and cell is not None and stack and stack[-1][0] == "internal_power":
                stack[-1] = stack[-1][:2] + (value.strip().strip('"').replace(" ", ""),)
            elif attribute and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                pins = stack[-1][1]
                value = value.strip().strip('"').strip()
                if attribute == "direction":
                    for pin in pins:
                        if not cell["pins"][pin]:
                            cell["pins"][pin] = value
                elif attribute == "clock" and value == "true":
                    cell["clock"].update(pins)
                elif attribute.startswith("clock_gate_") and attribute.endswith("_pin"):
                    cell["gate"][attribute[len("clock_gate_"):-len("_pin")]] = pins[0]
                elif attribute == "function":
                    cell["function"][pins[0]] = value.replace(" ", "")
            elif close and stack:
                group = stack.pop()[0]
                if group == "cell" and len(stack) == 1:
                    cell = None
    for cell in cells.values():
        finish(cell)
    return cells


def finish(cell):
    cell["inputs"] = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    cell["outputs"] = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs, outputs = cell["inputs"], cell["outputs"]
    cell["buffer"] = (len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"] and not cell["gate"]
                      and cell["function"].get(outputs[0]) in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"))


# DEF: components, port directions and the pins of every net
def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"missing layout {path}")
    components = {}
    ports = {}
    nets = {}
    section = None
    entry = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            if entry[0] == "-":
                if section == "COMPONENTS":
                    components[plain(entry[1])] = entry[2]
                elif section == "PINS":
                    direction = entry[entry.index("DIRECTION") + 1] if "DIRECTION" in entry else "INPUT"
                    net = entry[entry.index("NET") + 1] if "NET" in entry else entry[1]
                    ports[plain(entry[1])] = (direction, plain(net))
                elif section == "NETS":
                    connections = []
                    index = 2
                    while index + 3 < len(entry) and entry[index] == "(":
                        connections.append((plain(entry[index + 1]), plain(entry[index + 2])))
                        index += 4
                    nets[plain(entry[1])] = connections
            entry = []
    if not components:
        raise Failure(f"no components in {path}")
    return components, ports, nets


# sign-off's activity file: one set line a pin or port, then the block that applies them
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        raise Failure(f"missing activity file {path}")
    activity = {}
    depth = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if depth == 0 and (not line.strip() or line.startswith("#")):
                continue
            if depth == 0:
                match = ACTIVITY.match(line)
                if match:
                    try:
                        toggles, duty = float(match.group(2)), float(match.group(3))
                    except ValueError:
                        match = None
                if match and toggles >= 0 and 0 <= duty <= 1:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
                    continue
                if not line.startswith("foreach "):
                    raise Failure(f"activity line {number} is not understood: {line[:100]}")
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise Failure(f"activity line {number} closes a block that is not open")
    if depth != 0:
        raise Failure(f"activity file {path} ends inside a block")
    if not activity:
        raise Failure(f"no activity in {path}")
    return activity


class Design:
    def __init__(self, level, def_path, liberty, activity_path, macro_cells, block_cells):
        self.level = level
        self.config = LEVELS[level]
        self.cells = read_liberty(liberty)
        self.components, self.ports, self.nets = read_def(def_path)
        self.activity = read_activity(activity_path)
        self.macro_cells = set(macro_cells)
        self.block_cells = set(block_cells)
        for cell in set(self.components.values()) - set(self.cells):
            self.cells[cell] = {"pins": {}, "clock": set(), "sequential": False, "gate": {}, "function": {},
                                "energy": {}}
            finish(self.cells[cell])
        self.connect()
        self.trace_clocks()

    def direction(self, instance, pin):
        cell = self.cells[self.components[instance]]
        direction = cell["pins"].get(pin)
        if direction is None:
            direction = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin), "")
        return direction

    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if self.ports.get(pin, ("INPUT",))[0] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in self.components:
                    raise Failure(f"net {net} names an instance {instance} that is not placed")
                if not self.cells[self.components[instance]]["pins"]:
                    raise Failure(f"no Liberty view of {self.components[instance]}, which {net} reaches")
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    # clock network: from each input port through buffers, inverters and clock gates to the clock pins it reaches
    def trace_clocks(self):
        self.clock_cells = {}
        self.clock_nets = set()
        self.clock_sinks = {}
        self.gates = {}
        self.clock_data = []
        self.domains = []
        for port, (direction, net) in sorted(self.ports.items()):
            if direction != "INPUT":
                continue
            cells, nets, sinks, gates, data = {}, set(), {}, {}, []
            queue = [(net, None)]
            while queue:
                net, gate = queue.pop()
                if net in nets:
                    continue
                nets.add(net)
                for instance, pin in self.sinks.get(net, []):
                    cell = self.cells[self.components[instance]]
                    if cell["gate"] and pin == cell["gate"].get("clock"):
                        cells[instance] = gate
                        gates[instance] = gate
                        output = self.pin_net.get((instance, cell["gate"]["out"]))
                        if output:
                            queue.append((output, instance))
                    elif pin in cell["clock"]:
                        sinks[(instance, pin)] = gate
                    elif cell["buffer"]:
                        cells[instance] = gate
                        output = self.pin_net.get((instance, cell["outputs"][0]))
                        if output:
                            queue.append((output, gate))
                    elif not cell["outputs"]:
                        cells[instance] = gate
                    else:
                        data.append((instance, pin))
            if not sinks:
                continue
            self.domains.append(port)
            for instance in cells:
                self.clock_cells[instance] = port
            for instance, gate in gates.items():
                self.gates[instance] = (port, gate)
            for key, gate in sinks.items():
                self.clock_sinks[key] = (port, gate)
            self.clock_nets |= nets
            self.clock_data += [(port, instance, pin) for instance, pin in data]

    def keep_pins(self):
        keep = set(self.domains)
        for net in self.clock_nets:
            for instance, pin in self.nets[net]:
                if instance != "PIN":
                    keep.add(f"{instance}.{pin}")
        for instance in self.gates:
            gate = self.cells[self.components[instance]]["gate"]
            for role in ("enable", "test"):
                if role in gate:
                    keep.add(f"{instance}.{gate[role]}")
        return keep

    def check_activity(self):
        known = set(self.ports)
        for instance, cell in self.components.items():
            for pin in self.cells[cell]["pins"]:
                known.add(f"{instance}.{pin}")
        return sorted(name for name in self.activity if name not in known)

    def kind(self, instance):
        cell_name = self.components[instance]
        cell = self.cells[cell_name]
        if cell_name in self.block_cells:
            return "block"
        if cell_name in self.macro_cells:
            return "sram"
        if instance in self.clock_cells:
            return "clock"
        if cell["sequential"]:
            return "register"
        if not cell["outputs"]:
            return "physical"
        return "logic"

    # units: by name, then by the cells driven or driving
    def unit_by_name(self, instance):
        for pattern, label in self.config["units"]:
            match = re.match(pattern, instance)
            if match:
                return label.format(*match.groups())
        if instance.startswith("spare_"):
            return "spare cells"
        if self.kind(instance) == "physical":
            return "fill, tap and antenna cells"
        return None

    def attribute(self):
        sys.setrecursionlimit(100000)
        self.unit = {}
        for instance in self.components:
            unit = self.unit_by_name(instance)
            if unit is None and instance in self.clock_cells:
                unit = self.config["clock_tree"]
            if unit is not None:
                self.unit[instance] = unit
        forward_memo, backward_memo = {}, {}

        def limit(units):
            return frozenset(units) if len(units) <= 8 else frozenset(["many units"])

        def forward(instance):
            if instance in forward_memo:
                return forward_memo[instance]
            forward_memo[instance] = frozenset()
            units = set()
            for pin in self.cells[self.components[instance]]["outputs"]:
                net = self.pin_net.get((instance, pin))
                for sink, _ in self.sinks.get(net, []):
                    if self.kind(sink) in ("block", "physical"):
                        continue
                    unit = self.unit.get(sink)
                    if unit == self.config["clock_tree"]:
                        continue
                    if unit:
                        units.add(unit)
                    else:
                        units |= forward(sink)
            forward_memo[instance] = limit(units)
            return forward_memo[instance]

        def backward(instance):
            if instance in backward_memo:
                return backward_memo[instance]
            backward_memo[instance] = frozenset()
            units = set()
            for pin in self.cells[self.components[instance]]["inputs"]:
                driver = self.driver.get(self.pin_net.get((instance, pin)))
                if driver is None:
                    continue
                source = driver[0]
                if source == "PIN":
                    units.add("ports")
                elif source in self.unit:
                    units.add(self.unit[source])
                elif self.kind(source) == "block":
                    units.add("logic fed only by the lanes")
                elif not self.cells[self.components[source]]["inputs"]:
                    continue
                else:
                    units |= backward(source)
            backward_memo[instance] = limit(units)
            return backward_memo[instance]

        pending = [instance for instance in self.components if instance not in self.unit]
        chosen = {}
        for instance in pending:
            cell = self.cells[self.components[instance]]
            ahead = forward(instance)
            if cell["buffer"] and not SYNTHESIS_NAME.match(instance):
                chosen[instance] = next(iter(ahead)) if len(ahead) == 1 and ahead != {"many units"} \
                    else "unattributed buffers"
                continue
            behind = backward(instance)
            for source, target, label in self.config["cones"]:
                if behind == {source} and target in ahead:
                    chosen[instance] = label
                    break
            else:
                if len(ahead) == 1 and ahead != {"many units"}:
                    chosen[instance] = next(iter(ahead))
                elif len(behind) == 1 and behind not in ({"ports"}, {"many units"}):
                    chosen[instance] = next(iter(behind))
                else:
                    chosen[instance] = "shared logic"
        self.unit.update(chosen)


def read_power(path, design):
    if not os.path.isfile(path):
        raise Failure(f"missing timer output {path}")
    table = {}
    with open(path) as file:
        for line in file:
            name, cell, internal, switching, leakage = line.rstrip("\n").split("\t")
            table[name] = (float(internal), float(switching), float(leakage))
    missing = [instance for instance in design.components if instance not in table]
    if missing:
        raise Failure(f"{path} lacks {len(missing)} instances, such as {missing[0]}")
    return table


def prepare(arguments):
    design = Design(arguments.level, arguments.def_path, arguments.liberty, arguments.activity,
                    arguments.macro_cell, arguments.block_cell)
    keep = design.keep_pins()
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "activity.txt"), "w") as file:
        for name, (toggles, duty) in sorted(design.activity.items()):
            file.write(f"{name}\t{toggles:.6g}\t{duty:.6g}\t{int(name in keep)}\n")
    unknown = design.check_activity()
    print(f"power: {len(design.activity)} activities, {len(keep)} kept in the clock-only run, "
          f"{len(unknown)} name no pin of the layout, clocks {' '.join(design.domains)}")


def megawatt(value):
    return value * 1e3


def table(rows, header, formats):
    widths = [len(text) for text in header]
    lines = []
    for row in rows:
        cells = [format_cell(value, form) for value, form in zip(row, formats)]
        widths = [max(width, len(text)) for width, text in zip(widths, cells)]
        lines.append(cells)
    rule = "  ".join("-" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                           for index, (text, width) in enumerate(zip(header, widths))), rule]
    for cells in lines:
        out.append("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                             for index, (text, width) in enumerate(zip(cells, widths))))
    out.append(rule)
    return out


def format_cell(value, form):
    if isinstance(value, str):
        return value
    return format(value, form)


def breakdown(design, workload, clock_only):
    groups = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    flop_clock = {}
    for instance in design.components:
        kind = design.kind(instance)
        internal, switching, leakage = workload[instance]
        unit = design.unit.get(instance)
        if unit is None:
            raise Failure(f"instance {instance} has no unit")
        shares = defaultdict(float)
        if kind == "block":
            continue
        if kind == "clock":
            shares["clock network"] += internal + switching
        elif kind == "register":
            pin_part = clock_only[instance][0]
            flop_clock[instance] = pin_part
            shares["clock network"] += pin_part
            shares["register internal"] += internal - pin_part
            shares["combinational"] += switching
        elif kind == "sram":
            shares["SRAM"] += internal
            shares["combinational"] += switching
        else:
            shares["combinational"] += internal + switching
        shares["leakage"] += leakage
        counts[unit] += 1
        for group, value in shares.items():
            groups[group] += value
            by_unit[unit][group] += value
    return groups, by_unit, counts, flop_clock


def level_report(design, workload, clock_only, lines, name):
    groups, by_unit, counts, flop_clock = breakdown(design, workload, clock_only)
    total = sum(groups.values())
    lines += [name, "", "Totals by group", ""]
    rows = [(group, megawatt(groups[group]), 100 * groups[group] / total) for group in GROUPS]
    rows.append(("total", megawatt(total), 100.0))
    lines += table(rows, ["group", "mW", "%"], ["s", ".3f", ".1f"])
    lines.append("")
    return groups, by_unit, counts, flop_clock, total


def unit_table(by_unit, counts, total, lines):
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        values = [megawatt(by_unit[unit][group]) for group in GROUPS]
        unit_total = sum(by_unit[unit].values())
        rows.append([unit, counts[unit]] + values + [megawatt(unit_total), 100 * unit_total / total])
    lines += table(rows, ["unit", "cells", "clock", "register", "comb.", "SRAM", "leakage", "total mW", "%"],
                   ["s", "d"] + [".3f"] * 6 + [".1f"])
    lines.append("")


def clock_report(design, workload, flop_clock, lines):
    lines.append("Clock domains and gating")
    lines.append("")
    rows = []
    domain_gated = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for (instance, pin), (domain, gate) in design.clock_sinks.items():
        if design.kind(instance) != "register":
            continue
        entry = domain_gated[domain]
        entry[0 if gate else 1] += 1
        entry[2] += sum(workload[instance])
        entry[3] += flop_clock[instance]
    tree = defaultdict(float)
    for instance, domain in design.clock_cells.items():
        tree[domain] += sum(workload[instance])
    for domain in design.domains:
        gated, ungated, power, pin_power = domain_gated[domain]
        toggles = design.activity.get(domain, (0, 0))[0]
        rows.append((domain, f"{toggles / 2e6:.2f}", gated + ungated, gated, ungated, megawatt(pin_power),
                     megawatt(power), megawatt(tree[domain])))
    lines += table(rows, ["clock", "MHz", "flops", "gated", "not gated", "clock pins mW", "flops mW",
                          "tree and gates mW"], ["s", "s", "d", "d", "d", ".3f", ".3f", ".3f"])
    lines.append("")
    behind = defaultdict(int)
    for (instance, pin), (domain, gate) in design.clock_sinks.items():
        if gate and design.kind(instance) == "register":
            behind[gate] += 1
    macros_behind = defaultdict(list)
    for (instance, pin), (domain, gate) in design.clock_sinks.items():
        if gate and design.kind(instance) in ("sram", "block"):
            macros_behind[gate].append(instance)
    rows = []
    for gate, (domain, parent) in sorted(design.gates.items()):
        cell = design.cells[design.components[gate]]["gate"]
        enable = design.activity.get(f"{gate}.{cell.get('enable')}", (float("nan"), float("nan")))
        extra = f" and {', '.join(sorted(set(macros_behind[gate])))}" if macros_behind[gate] else ""
        rows.append((gate, domain, enable[1], enable[0] / 1e6, f"{behind[gate]}{extra}",
                     megawatt(sum(workload[gate]))))
    lines += table(rows, ["clock gate", "clock", "enable duty", "enable Mtoggle/s", "flops behind", "mW"],
                   ["s", "s", ".4f", ".3f", "s", ".4f"])
    clocked = {instance for instance, _ in design.clock_sinks}
    unclocked = sorted(instance for instance in design.components
                       if design.kind(instance) == "register" and instance not in clocked)
    spare = [instance for instance in unclocked if instance.startswith("spare_")]
    lines.append(f"{len(unclocked)} flops are on no clock, {len(spare)} of them spare cells"
                 + (f", the others such as {sorted(set(unclocked) - set(spare))[0]}." if len(spare) < len(unclocked)
                    else "."))
    if design.clock_data:
        lines.append(f"Clock nets also reach {len(design.clock_data)} data pins, such as "
                     f"{design.clock_data[0][1]}/{design.clock_data[0][2]}.")
    lines.append("")


def enable_report(design, flop_clock, lines):
    lines.append("Flops with an enable and no clock gate")
    lines.append("")
    per_unit = defaultdict(lambda: [0, 0.0, 0])
    for (instance, pin), (domain, gate) in design.clock_sinks.items():
        if design.kind(instance) != "register" or not FLOP_WITH_ENABLE.search(instance):
            continue
        entry = per_unit[design.unit[instance]]
        if gate:
            entry[2] += 1
        else:
            entry[0] += 1
            entry[1] += flop_clock[instance]
    rows = [(unit, values[0], megawatt(values[1]), values[2])
            for unit, values in sorted(per_unit.items(), key=lambda item: -item[1][1])]
    rows.append(("total", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows)))
    lines += table(rows, ["unit", "not gated", "their clock pins mW", "gated"], ["s", "d", ".3f", "d"])
    lines.append("")


def access_energy(cell, port, read, write):
    condition = f"{port}_MEN&{'' if write else '!'}{port}_WEN&{'' if read else '!'}{port}_REN"
    return cell["energy"].get(f"{port}_CLK", {}).get(condition, 0.0)


def sram_report(design, workload, lines):
    lines.append("SRAM accesses per cycle of their clock")
    lines.append("")
    rows = []
    reads_total = 0.0
    macros = sorted(instance for instance in design.components if design.kind(instance) == "sram")
    found = []
    for instance in macros:
        cell = design.cells[design.components[instance]]
        for port in sorted({pin[0] for pin in cell["clock"]}):
            clock_pin = f"{port}_CLK"
            if (instance, clock_pin) not in design.clock_sinks:
                raise Failure(f"{instance}/{clock_pin} is on no clock")
            domain, gate = design.clock_sinks[(instance, clock_pin)]
            domain_rate = design.activity.get(domain, (0, 0))[0]
            clock_rate = design.activity.get(f"{instance}.{clock_pin}", (0, 0))[0]
            ratio = clock_rate / domain_rate if domain_rate else 0.0

            def duty(pin):
                key = f"{instance}.{port}_{pin}"
                if key not in design.activity:
                    raise Failure(f"no activity on {key}")
                return design.activity[key][1]

            def same(first, second):
                return design.pin_net.get((instance, f"{port}_{first}")) == \
                    design.pin_net.get((instance, f"{port}_{second}"))

            select = duty("MEN")
            read = duty("REN") if same("REN", "MEN") else min(duty("REN"), select)
            write = duty("WEN") if same("WEN", "MEN") else min(duty("WEN"), select)
            read = min(read, ratio)
            write = min(write, ratio)
            reads_total += read
            cycles = design.activity.get(domain, (0, 0))[0] / 2
            energy = read * access_energy(cell, port, True, False) + write * access_energy(cell, port, False, True)
            found.append([instance, port, domain, gate, read, write, energy * cycles * 1e-9])
    unused_note = ""
    if "taken" in design.config:
        taken = design.activity.get(design.config["taken"], (0, 0))[1]
        unused_all = max(0.0, reads_total - taken)
        for entry in found:
            entry.append(unused_all * entry[4] / reads_total if reads_total else 0.0)
        unused_note = f"Basis of the unused reads: {design.config['taken_basis']}. " \
                      f"{design.config['taken']} is asserted in {taken:.3f} of the cycles."
    else:
        pattern = re.compile(design.config["discarded"])
        names = [name for name in design.activity if pattern.fullmatch(name)]
        discarded = design.activity[names[0]][1] if names else 0.0
        for entry in found:
            entry.append(min(entry[4], discarded))
        unused_note = f"Basis of the unused reads: {design.config['discarded_basis']}. " \
                      f"The forward flag is set in {discarded:.4f} of the cycles."
    rows = [(instance, port, domain, gate or "-", read, write, unused, estimate)
            for instance, port, domain, gate, read, write, estimate, unused in found]
    lines += table(rows, ["macro", "port", "clock", "clock gate", "reads", "writes", "reads unused", "access mW"],
                   ["s", "s", "s", "s", ".4f", ".4f", ".4f", ".3f"])
    timer = sum(megawatt(workload[instance][0]) for instance in macros)
    estimate = sum(entry[6] for entry in found)
    lines.append(f"Estimate: the access column is each access's clock-edge energy in the macro's Liberty view "
                 f"times the accesses a second, {estimate:.3f} mW in all, against {timer:.3f} mW of macro internal "
                 f"power from the timer, which the SRAM group uses. The timer takes the macro's access states from "
                 f"each pin's duty alone, although the memory enable and the read or write enable are one net and "
                 f"a gated clock pulses only when enabled, so the SRAM group is likely low by the difference.")
    lines.append("Reads and writes are the duty of the port's read and write enables (active high, each with the "
                 "port's memory enable), bounded by the rate of the macro's own clock where a clock gate stops it.")
    lines.append(unused_note)
    lines.append("")
    return found


def report(arguments):
    levels = {}
    lines = []
    failures = []
    signoff = {}
    for level, path in (("lane", arguments.lane_signoff), ("top", arguments.top_signoff)):
        if not os.path.isfile(path):
            raise Failure(f"missing sign-off report {path}")
        with open(path) as file:
            signoff[level] = json.load(file)["figures"]
    lane = Design("lane", arguments.lane_def, arguments.lane_liberty, arguments.lane_activity,
                  arguments.lane_macro_cell, [])
    top = Design("top", arguments.top_def, arguments.top_liberty, arguments.top_activity,
                 arguments.top_macro_cell, arguments.top_block_cell)
    lines.append(f"Power breakdown written by make {arguments.target} from the layouts {arguments.lane_def} and "
                 f"{arguments.top_def} with the activity {arguments.lane_activity} and {arguments.top_activity}")
    lines.append("")
    lines.append("Typical corner (1.20 V, 25 C) with the typical extraction of each layout and sign-off's workload "
                 "activity on every pin. The lane's figures are its own partition. The block total is the top's "
                 "own power plus four lanes, as sign-off counts it.")
    lines.append("")
    lines.append("Clock network is the clock tree buffers and inverters, the clock gates and the switching of every "
                 "clock net, plus the flops' clock pins. A flop's clock-pin part is its internal power in a second "
                 "run of the timer in which only the clock nets and the clock gates' enables switch and every other "
                 "pin keeps its workload duty. Register internal is the rest of the flops' internal power. "
                 "Combinational is the internal power of the logic and repair cells and the switching of every "
                 "other net, whatever drives it (flops and SRAM read data included). SRAM is the macros' "
                 "internal power. Leakage is every cell's.")
    lines.append("")
    results = {}
    for level, design, path in (("lane", lane, arguments.lane_power), ("top", top, arguments.top_power)):
        unknown = design.check_activity()
        design.attribute()
        workload = read_power(os.path.join(path, "workload.tsv"), design)
        clock_only = read_power(os.path.join(path, "clock.tsv"), design)
        title = "Lane partition (cid_lane)" if level == "lane" else "Top, own cells (cid_top)"
        groups, by_unit, counts, flop_clock, total = level_report(design, workload, clock_only, lines, title)
        results[level] = (design, groups, by_unit, counts, flop_clock, total, workload)
        figures = signoff[level]
        if level == "lane":
            reference = figures["power_mw"]
            label = "sign-off's power_mw"
        else:
            reference = figures["power_mw"] - 4 * signoff["lane"]["power_mw"]
            label = "sign-off's power_mw less four lanes"
        difference = 100 * (megawatt(total) - reference) / reference
        verdict = "agrees" if abs(difference) <= MAX_DIFFERENCE_PCT else "DISAGREES"
        lines.append(f"Total {megawatt(total):.3f} mW against {label} {reference:.3f} mW: {difference:+.2f} %, "
                     f"which {verdict} within {MAX_DIFFERENCE_PCT:.0f} %.")
        if verdict != "agrees":
            failures.append(f"{level} total {megawatt(total):.3f} mW is {difference:+.2f} % from {reference:.3f} mW")
        lines.append(f"Sign-off's own groups, counted otherwise (flops whole, clock tree apart, macros apart): "
                     f"clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
                     f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}, "
                     f"leakage {figures['leakage_power_mw']:.4f} mW.")
        lines.append(f"{len(design.activity)} activities read, {len(unknown)} of them name no pin of this layout.")
        lines.append("")
        lines.append("By unit")
        lines.append("")
        unit_table(by_unit, counts, total, lines)
        lines.append("Cells without a hierarchical name go to the unit of the cells they drive when that is one "
                     "unit. Synthesis cells that feed several units go to the unit that drives them when that is "
                     "one, else to shared logic. Repair buffers that feed several units or only ports are "
                     "unattributed buffers.")
        if level == "lane":
            lines.append("The framers are pure logic without flops or names of their own; their cells are those fed "
                         "only from the input window that feed the hunt.")
        lines.append("")
        clock_report(design, workload, flop_clock, lines)
        lines.append("The scan clocks are the functional clock ports in shift mode, and scan_en is 0 on the "
                     "workload, so shift draws no power here.")
        lines.append("")
        enable_report(design, flop_clock, lines)
        sram_report(design, workload, lines)

    # block
    lane_total = results["lane"][5]
    top_total = results["top"][5]
    block = megawatt(top_total + 4 * lane_total)
    reference = signoff["top"]["power_mw"]
    difference = 100 * (block - reference) / reference
    verdict = "agrees" if abs(difference) <= MAX_DIFFERENCE_PCT else "DISAGREES"
    title = "Block (top own plus four lanes)"
    lines += [title, ""]
    rows = []
    for group in GROUPS:
        value = results["top"][1][group] + 4 * results["lane"][1][group]
        rows.append((group, megawatt(value), 100 * megawatt(value) / block))
    rows.append(("total", block, 100.0))
    lines += table(rows, ["group", "mW", "%"], ["s", ".3f", ".1f"])
    lines.append(f"Block total {block:.3f} mW against sign-off's power_mw {reference:.3f} mW: {difference:+.2f} %, "
                 f"which {verdict} within {MAX_DIFFERENCE_PCT:.0f} %.")
    if verdict != "agrees":
        failures.append(f"block total {block:.3f} mW is {difference:+.2f} % from {reference:.3f} mW")
    lines.append("")

    # largest shares
    lines.append("Largest shares of the block")
    lines.append("")
    entries = []
    for level, scale in (("lane", 4), ("top", 1)):
        by_unit = results[level][2]
        for unit, values in by_unit.items():
            for group, value in values.items():
                name = f"lane {unit}" if level == "lane" else f"top {unit}"
                entries.append((name, group, megawatt(value) * scale))
    entries.sort(key=lambda entry: -entry[2])
    rows = [(unit, group, value, 100 * value / block) for unit, group, value in entries[:10]]
    lines += table(rows, ["unit", "group", "mW", "% of block"], ["s", "s", ".3f", ".1f"])
    lines.append("Lane entries count all four lanes.")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    if failures:
        raise Failure("; ".join(failures))
    print(f"power: lane {megawatt(lane_total):.3f} mW, top own {megawatt(top_total):.3f} mW, block {block:.3f} mW "
          f"({difference:+.2f} % from sign-off)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", choices=LEVELS, required=True)
    first.add_argument("--def", dest="def_path", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--macro-cell", nargs="*", default=[])
    first.add_argument("--block-cell", nargs="*", default=[])
    first.add_argument("--activity", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--target", required=True)
    for level in ("lane", "top"):
        second.add_argument(f"--{level}-def", required=True)
        second.add_argument(f"--{level}-liberty", nargs="+", required=True)
        second.add_argument(f"--{level}-macro-cell", nargs="*", default=[])
        second.add_argument(f"--{level}-activity", required=True)
        second.add_argument(f"--{level}-power", required=True)
        second.add_argument(f"--{level}-signoff", required=True)
    second.add_argument("--top-block-cell", nargs="*", default=[])
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        else:
            report(arguments)
    except Failure as failure:
        print(f"power: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
