#!/usr/bin/env python3
"""Plan a functional ECO of a routed netlist from a newly synthesized one.

Registers, clock gates, memories and ports carry the same names in both
netlists. Each net of both is simulated on the same random values of those
sources, and every register, clock gate, memory or port input whose value
differs is fed from a copy of its new cone. The copy stops at any net that the
routed netlist already has with the same values, and at the sources. What then
drives nothing in the routed netlist is removed. New flops take their twin's
scan master, a clock leaf and a scan-enable net of the nearest flop of their
clock, and a place in the nearest chain of that clock.
"""
import argparse
import hashlib
import math
import random
import subprocess
import re
import sys
from collections import defaultdict

PATTERNS = 8192


# liberty: pin directions and functions, and which cells hold state
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        position = 0
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            if match.start() < position:
                continue
            name = match.group(1)
            end = group_end(text, match.end())
            body = text[match.end():end]
            position = end
            cell = {"pins": {}, "state": bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)),
                    "gate": "clock_gating_integrated_cell" in body, "buses": {}}
            types = {}
            for type_match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                pass
            for pin_match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
                pin_end = group_end(body, pin_match.end())
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction is None:
                    continue
                pin = pin_match.group(2)
                cell["pins"][pin] = (direction.group(1), function.group(1) if function else None)
            cells[name] = cell
    return cells


def group_end(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return index - 1


# liberty boolean functions as python expressions on integers, or as SMT-LIB terms on pin names
def parse_function(expression, pins, smt=False):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def join(operator, left, right):
        if smt:
            return f"({ {'|': 'or', '&': 'and', '^': 'xor'}[operator] } {left} {right})"
        return f"({left}{operator}{right})"

    def invert(value):
        return f"(not {value})" if smt else f"(M^{value})"

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = join("|", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = join("^", left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = join("&", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return invert(parse_not())
        value = parse_atom()
        while peek() == "'":
            take()
            value = invert(value)
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            take()
            return value
        if token == "0":
            return "false" if smt else "0"
        if token == "1":
            return "true" if smt else "M"
        if token not in pins:
            raise SystemExit(f"function_eco: unknown pin {token} in '{expression}'")
        return f"{{{pins.index(token)}}}" if smt else f"v[{pins.index(token)}]"

    return parse_or()


def compile_function(expression, pins):
    return eval(f"lambda v, M: {parse_function(expression, pins)}")


# structural verilog: module ports and cell instances, bus pins split into bits
class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\s*\d+\s*:\s*\d+\s*\]|[(){},;.:=\[\]]|\S", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("input", "output"):
                index += 1
                width = None
                if tokens[index].startswith("["):
                    msb, lsb = [int(x) for x in tokens[index].strip("[]").split(":")]
                    width = (msb, lsb)
                    index += 1
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = clean(tokens[index])
                        bits = [f"{name}[{bit}]" for bit in bit_range(width)] if width else [name]
                        (self.inputs if token == "input" else self.outputs).extend(bits)
                    index += 1
            elif token in ("wire", "module", "assign"):
                if token == "assign":
                    raise SystemExit(f"function_eco: {path} has an assign statement, which this script does not read")
                while tokens[index] != ";":
                    index += 1
            elif token in cells and index + 2 < len(tokens) and tokens[index + 2] == "(":
                master = token
                name = clean(tokens[index + 1])
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ".":
                        pin = tokens[index + 1]
                        index += 3
                        nets = []
                        depth = 0
                        while True:
                            item = tokens[index]
                            if item == "{":
                                depth += 1
                            elif item == "}":
                                depth -= 1
                            elif item == ")" and depth == 0:
                                break
                            elif item != ",":
                                nets.append(clean(item))
                            index += 1
                        index += 1
                        if len(nets) == 1 and pin in cells[master]["pins"]:
                            pins[pin] = nets[0]
                        elif nets:
                            for position, net in enumerate(nets):
                                pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                    else:
                        index += 1
                self.instances[name] = (master, pins)
                self.order.append(name)
            index += 1


def bit_range(width):
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def clean(token):
    return token[1:] if token.startswith("\\") else token


def pin_info(cells, master, pin):
    pins = cells[master]["pins"]
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    return pins.get(base, (None, None))


# values of every net on random values of the sources
class Simulation:
    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << PATTERNS) - 1
        self.value = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.source = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                direction, _ = pin_info(cells, master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.source[port] = ("port", port)
            self.value[port] = 0 if port in held else source_value(("port", port))
        for port in netlist.outputs:
            self.loads[port].append(("port", port))
        functions = {}
        pending = []
        self.order = []
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                direction, function = pin_info(cells, master, pin)
                if direction != "output":
                    continue
                if cell["state"] or cell["gate"] or function is None:
                    key = ("gate", name) if cell["gate"] else ("reg", name, pin)
                    self.source[net] = key
                    self.value[net] = source_value(key)
                else:
                    inputs = [p for p, (d, f) in cell["pins"].items() if d == "input"]
                    key = (master, pin)
                    if key not in functions:
                        functions[key] = (compile_function(function, inputs), inputs)
                    pending.append((net, name, functions[key]))
        # evaluate in dependency order
        by_net = {net: (name, function) for net, name, function in pending}
        state = {}
        for net in by_net:
            if net in self.value:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.value:
                    stack.pop()
                    continue
                if current not in by_net:
                    # an undriven net reads 0
                    self.value[current] = 0
                    stack.pop()
                    continue
                name, (function, inputs) = by_net[current]
                pins = netlist.instances[name][1]
                missing = [pins[p] for p in inputs if pins.get(p) is not None and pins[p] not in self.value]
                if missing:
                    if state.get(current) == "open":
                        raise SystemExit(f"function_eco: combinational loop through {current}")
                    state[current] = "open"
                    stack.extend(missing)
                    continue
                values = [self.value.get(pins.get(p), 0) for p in inputs]
                self.value[current] = function(values, self.mask) & self.mask
                self.order.append(current)
                stack.pop()
        self.gate_of = by_net


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    generator = random.Random(seed)
    value = 0
    # uniform, then mostly 0 and mostly 1, so that rare terms are exercised too
    for chunk, bias in ((PATTERNS // 2, 0.5), (PATTERNS // 4, 0.125), (PATTERNS // 4, 0.875)):
        bits = 0
        for bit in range(chunk):
            if generator.random() < bias:
                bits |= 1 << bit
        value = (value << chunk) | bits
    return value


def read_def_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-pairs", required=True, help="plain and scan master, pairwise")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 0")
    parser.add_argument("--inserted", nargs="*", default=[r"scan_out\[\d+\]"], help="outputs that scan rewired")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--solver", default="z3", help="SMT solver for the nets that values cannot match")
    parser.add_argument("--solver-limit", type=int, default=4000, help="most definitions of one cone")
    parser.add_argument("--solver-seconds", type=int, default=120)
    parser.add_argument("--buffer", default="sg13g2_buf_2")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    old_sim = Simulation(old, cells, set(args.hold))
    new_sim = Simulation(new, cells, set(args.hold))
    places = read_def_places(args.old_def)
    pairs = args.scan_pairs.split()
    scan_master = dict(zip(pairs[0::2], pairs[1::2]))
    report = []

    # old nets by value, for reuse
    by_value = defaultdict(list)
    for net, value in old_sim.value.items():
        if net in old_sim.driver or net in old.inputs:
            by_value[value].append(net)

    def is_sink(sim, name):
        return name in sim.netlist.instances and (
            cells[sim.netlist.instances[name][0]]["state"] or cells[sim.netlist.instances[name][0]]["gate"]
            or all(f is None for d, f in cells[sim.netlist.instances[name][0]]["pins"].values() if d == "output"))

    # inputs of registers, clock gates and memories, and the output ports, compared
    changed = []
    added = []
    for name in new.order:
        master, pins = new.instances[name]
        if not is_sink(new_sim, name):
            continue
        if name not in old.instances:
            added.append(name)
            continue
        old_master, old_pins = old.instances[name]
        for pin, net in pins.items():
            direction, _ = pin_info(cells, master, pin)
            if direction != "input":
                continue
            old_net = old_pins.get(pin)
            if old_net is None:
                raise SystemExit(f"function_eco: {name} has no pin {pin} in the routed netlist")
            if new_sim.value.get(net, 0) != old_sim.value.get(old_net, 0):
                changed.append((name, pin, net))
    for port in new.outputs:
        if any(re.fullmatch(pattern, port) for pattern in args.inserted):
            continue
        if new_sim.value.get(port, 0) != old_sim.value.get(port, 0):
            changed.append(("port", port, port))
    removed_registers = [name for name in old.order if is_sink(old_sim, name) and name not in new.instances
                         and (cells[old.instances[name][0]]["state"] or cells[old.instances[name][0]]["gate"])]
    if removed_registers:
        raise SystemExit(f"function_eco: registers gone from the new netlist: {removed_registers[:5]}")
    for name in added:
        if not cells[new.instances[name][0]]["state"]:
            raise SystemExit(f"function_eco: new cell {name} is a clock gate or memory, which this script does not add")

    # nets of the new netlist fed by a new register; random values rarely reach far through the wide compares of
    # the hunt, so these are taken as changed whatever their values, and never matched with an old net
    fed = set()
    frontier = [net for name in added for pin, net in new.instances[name][1].items()
                if pin_info(cells, new.instances[name][0], pin)[0] == "output"]
    while frontier:
        net = frontier.pop()
        if net in fed:
            continue
        fed.add(net)
        for name, pin in new_sim.loads.get(net, []):
            if name == "port" or is_sink(new_sim, name):
                continue
            master, pins = new.instances[name]
            frontier.extend(n for p, n in pins.items() if pin_info(cells, master, p)[0] == "output")
    known = {(name, pin) for name, pin, net in changed}
    for name in new.order:
        if name in added or not is_sink(new_sim, name):
            continue
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin_info(cells, master, pin)[0] == "input" and net in fed and (name, pin) not in known:
                changed.append((name, pin, net))
    for port in new.outputs:
        if port in fed and ("port", port) not in known:
            changed.append(("port", port, port))

    # Old nets by structure as well, since random values never reach nets behind a wide compare: a gate of the
    # same kind on the same old nets, seen through the buffers that repair added, is the same net. Drive
    # strength and the order of like pins are ignored.
    def kind(master):
        return re.sub(r"_\d+$", "", master)

    def is_buffer(master):
        return kind(master) == "sg13g2_buf"

    def commutative(master):
        return re.match(r"sg13g2_(n?and|n?or|xn?or)\d$", kind(master)) is not None

    def root(net):
        seen = 0
        while net in old_sim.driver and seen < 64:
            name, pin = old_sim.driver[net]
            master, pins = old.instances[name]
            if not is_buffer(master):
                break
            net = pins["A"]
            seen += 1
        return net

    def gate_key(master, pins, inputs_of):
        inputs = [(pin, inputs_of(net)) for pin, net in sorted(pins.items()) if pin_info(cells, master, pin)[0] == "input"]
        if any(net is None for pin, net in inputs):
            return None
        values = [net for pin, net in inputs]
        if commutative(master):
            values.sort()
        return (kind(master), tuple(values))

    by_structure = {}
    for name in old.order:
        master, pins = old.instances[name]
        cell = cells[master]
        outputs = [net for pin, net in pins.items() if pin_info(cells, master, pin)[0] == "output"]
        if len(outputs) != 1 or cell["state"] or cell["gate"] or is_buffer(master):
            continue
        key = gate_key(master, pins, root)
        if key is not None:
            by_structure.setdefault(key, outputs[0])

    matched = {}

    # values alone match only nets that take both values often enough, since a net that is rarely 1 or rarely 0
    # under random sources, such as one behind a compare, can share its values with another function
    def varied(value):
        ones = bin(value).count("1")
        return min(ones, PATTERNS - ones) >= PATTERNS // 64

    # nets behind a rarely changing net, in either netlist
    def rare_behind(sim, netlist):
        behind = {}
        for start in sim.value:
            if start in behind:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in behind:
                    stack.pop()
                    continue
                inputs = []
                if net in sim.driver and net not in sim.source:
                    name, pin = sim.driver[net]
                    master, pins = netlist.instances[name]
                    inputs = [n for p, n in pins.items() if pin_info(cells, master, p)[0] == "input" and n in sim.value]
                waiting = [n for n in inputs if n not in behind]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                value = sim.value[net]
                behind[net] = any(behind[n] for n in inputs) or (not varied(value) and value not in (0, sim.mask))
        return behind

    old_rare = rare_behind(old_sim, old)
    new_rare = rare_behind(new_sim, new)
    by_value = defaultdict(list)
    for net, value in old_sim.value.items():
        if (net in old_sim.driver or net in old.inputs) and not old_rare.get(net):
            by_value[value].append(net)

    buffered = defaultdict(list)
    for name in old.order:
        master, pins = old.instances[name]
        if is_buffer(master) and "X" in pins:
            buffered[pins["A"]].append(pins["X"])

    def buffer_tree(net):
        members = [net]
        for member in members:
            members.extend(buffered.get(member, []))
        return members

    def match(net):
        if net in matched:
            return matched[net]
        matched[net] = None
        key = new_sim.source.get(net)
        result = None
        if net in fed:
            result = None
        elif key is not None and key[0] == "port":
            result = net
        elif key is not None and key[0] in ("reg", "gate"):
            owner = key[1]
            if owner in old.instances:
                pin = key[2] if key[0] == "reg" else next(p for p, n in new.instances[owner][1].items() if n == net)
                result = old.instances[owner][1].get(pin)
        elif varied(new_sim.value.get(net, 0)) and not new_rare.get(net) and new_sim.value[net] in by_value:
            result = root(by_value[new_sim.value[net]][0])
        elif net in new_sim.driver:
            name, pin = new_sim.driver[net]
            master, pins = new.instances[name]
            if is_buffer(master):
                result = match(pins["A"])
            else:
                structure = gate_key(master, pins, match)
                if structure is not None and structure in by_structure:
                    candidate = by_structure[structure]
                    if old_sim.value.get(candidate) == new_sim.value.get(net):
                        result = candidate
                if result is None:
                    result = proved_match(net, False)
        matched[net] = result
        return result

    # A net that neither values nor structure match is proved equal to an old net with the same values and the
    # same sources, by a solver on the two cones. Nets already matched cut both cones.
    support_cache = ({}, {})

    def support(sim, netlist, net, cache):
        if net in cache:
            return cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in sim.source or current not in sim.driver:
                key = sim.source.get(current, ("undriven", current))
                cache[current] = frozenset([key])
                stack.pop()
                continue
            name, pin = sim.driver[current]
            master, pins = netlist.instances[name]
            inputs = [n for p, n in pins.items() if pin_info(cells, master, p)[0] == "input"]
            waiting = [n for n in inputs if n not in cache]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            cache[current] = frozenset().union(*[cache[n] for n in inputs]) if inputs else frozenset()
        return cache[net]

    by_support = None

    # candidates: first the old gates that read the old nets matched to the new gate's inputs, then any old net
    def candidates_of(net, value, sources):
        nonlocal by_support
        if by_support is None:
            by_support = defaultdict(list)
            for old_net, old_value in old_sim.value.items():
                if old_net in old_sim.driver and old_net not in old_sim.source and root(old_net) == old_net:
                    by_support[old_value].append(old_net)
        near = defaultdict(int)
        name, pin = new_sim.driver[net]
        master, pins = new.instances[name]
        for input_pin, input_net in pins.items():
            if pin_info(cells, master, input_pin)[0] != "input" or matched.get(input_net) is None:
                continue
            for member in buffer_tree(root(matched[input_net])):
                for reader, reader_pin in old_sim.loads.get(member, []):
                    if reader == "port":
                        continue
                    reader_master, reader_pins = old.instances[reader]
                    for output_pin, output in reader_pins.items():
                        if pin_info(cells, reader_master, output_pin)[0] == "output" and output not in old_sim.source:
                            near[root(output)] += 1
        ranked = sorted(near, key=lambda candidate: -near[candidate])
        ranked += [candidate for candidate in by_support.get(value, []) if candidate not in near]
        chosen = []
        for candidate in ranked:
            if old_sim.value.get(candidate) == value and support(old_sim, old, candidate, support_cache[0]) == sources:
                chosen.append(candidate)
                if len(chosen) == 6:
                    break
        return chosen

    smt_functions = {}

    def smt_term(sim, netlist, net, cut, definitions, seen, limit):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in seen:
                stack.pop()
                continue
            if current in cut:
                seen[current] = cut[current]
                stack.pop()
                continue
            if current in sim.source or current not in sim.driver:
                key = sim.source.get(current, ("undriven", current))
                seen[current] = "s" + hashlib.sha256(repr(key).encode()).hexdigest()[:16]
                definitions.setdefault(seen[current], None)
                stack.pop()
                continue
            name, pin = sim.driver[current]
            master, pins = netlist.instances[name]
            inputs = [p for p, (d, f) in cells[master]["pins"].items() if d == "input"]
            waiting = [pins[p] for p in inputs if pins.get(p) is not None and pins[p] not in seen]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if len(definitions) > limit:
                return None
            key = (master, pin)
            if key not in smt_functions:
                smt_functions[key] = parse_function(cells[master]["pins"][pin][1], inputs, smt=True)
            term = smt_functions[key].format(*[seen.get(pins.get(p), "false") for p in inputs])
            label = f"d{len(definitions)}"
            definitions[label] = term
            seen[current] = label
        return seen[net]

    def proved_match(net, inverted):
        if net in fed or not args.solver:
            return None
        value = new_sim.value.get(net, 0)
        sources = support(new_sim, new, net, support_cache[1])
        for candidate in candidates_of(net, value ^ new_sim.mask if inverted else value, sources):
            definitions = {}
            cut_new = {}
            cut_old = {}
            for new_net, old_net in matched.items():
                if old_net is not None:
                    label = "c" + hashlib.sha256(old_net.encode()).hexdigest()[:16]
                    cut_new[new_net] = label
                    cut_old[old_net] = label
                    definitions.setdefault(label, None)
            left = smt_term(new_sim, new, net, cut_new, definitions, {}, args.solver_limit)
            right = smt_term(old_sim, old, candidate, cut_old, definitions, {}, 2 * args.solver_limit)
            if left is None or right is None:
                continue
            lines = []
            for label, term in definitions.items():
                if term is None:
                    lines.append(f"(declare-const {label} Bool)")
                else:
                    lines.append(f"(define-fun {label} () Bool {term})")
            goal = f"(not {right})" if inverted else right
            lines.append(f"(assert (not (= {left} {goal})))")
            lines.append("(check-sat)")
            answer = subprocess.run([args.solver, "-in", "-T:20"], input="\n".join(lines), capture_output=True, text=True)
            proofs.append((net, candidate, answer.stdout.strip()))
            if answer.stdout.strip() == "unsat":
                return candidate
        return None

    proofs = []

    def proved_equal(new_net, old_net, extra_new, extra_old, inverted=False):
        if not args.solver:
            return False
        definitions = {}
        cut_new = dict(extra_new)
        cut_old = dict(extra_old)
        for label in set(extra_new.values()) | set(extra_old.values()):
            definitions[label] = None
        left = smt_term(new_sim, new, new_net, cut_new, definitions, {}, 20 * args.solver_limit)
        right = smt_term(old_sim, old, old_net, cut_old, definitions, {}, 40 * args.solver_limit)
        if left is None or right is None:
            return False
        lines = [f"(declare-const {label} Bool)" if term is None else f"(define-fun {label} () Bool {term})"
                 for label, term in definitions.items()]
        goal = f"(not {right})" if inverted else right
        lines.append(f"(assert (not (= {left} {goal})))")
        lines.append("(check-sat)")
        answer = subprocess.run([args.solver, "-in", f"-T:{args.solver_seconds}"], input="\n".join(lines), capture_output=True, text=True)
        proofs.append((new_net, old_net, answer.stdout.strip()))
        return answer.stdout.strip() == "unsat"

    # A new register often stands where an old one stood, as a register that the old one feeds: then the old
    # cone serves as it is, with the old register's loads on the way to the changed inputs moved to the new one.
    # Each new register is tried in the place of each old register of its own cone that the changed inputs also
    # read, loads that lead to unchanged inputs too rule a place out, and a choice is kept only if the simulated
    # changed inputs then equal the new netlist's.
    def new_q(name):
        return next(net for pin, net in new.instances[name][1].items() if pin_info(cells, new.instances[name][0], pin)[0] == "output")

    sink_of = {}
    for name, pin, net in changed:
        if name != "port":
            sink_of[(name, pin)] = old.instances[name][1][pin]
    sink_sources = frozenset().union(*[support(old_sim, old, net, support_cache[0]) for net in sink_of.values()]) if sink_of else frozenset()
    places_for = {}
    for name in added:
        if new_q(name) not in fed:
            continue
        d_net = new.instances[name][1]["D"]
        options = []
        for key in support(new_sim, new, d_net, support_cache[1]):
            if key[0] == "reg" and key[1] in old.instances and key in sink_sources:
                options.append(old.instances[key[1]][1][key[2]])
        if options:
            places_for[name] = sorted(set(options))

    def reach(net):
        sinks = set()
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for reader, reader_pin in old_sim.loads.get(current, []):
                if reader == "port":
                    sinks.add(("port", reader_pin))
                    continue
                master = old.instances[reader][0]
                if is_sink(old_sim, reader):
                    sinks.add((reader, reader_pin))
                    continue
                frontier.extend(n for p, n in old.instances[reader][1].items() if pin_info(cells, master, p)[0] == "output")
        return sinks

    def load_pins(net):
        pins = []
        for member in buffer_tree(net):
            for reader, reader_pin in old_sim.loads.get(member, []):
                if reader != "port" and not is_buffer(old.instances[reader][0]):
                    pins.append((reader, reader_pin, member))
        return pins

    position_of = {net: index for index, net in enumerate(old_sim.order)}

    def resimulate(overrides):
        values = {}
        start = set()
        for (reader, reader_pin), value in overrides.items():
            master, pins = old.instances[reader]
            start.update(n for p, n in pins.items() if pin_info(cells, master, p)[0] == "output")
        pending = sorted(start, key=lambda net: position_of.get(net, 0))
        queued = set(pending)
        import heapq
        heap = [(position_of.get(net, 0), net) for net in pending]
        heapq.heapify(heap)
        while heap:
            _, net = heapq.heappop(heap)
            if net not in old_sim.gate_of:
                continue
            name, (function, inputs) = old_sim.gate_of[net]
            pins = old.instances[name][1]
            inputs_values = []
            for p in inputs:
                if (name, p) in overrides:
                    inputs_values.append(overrides[(name, p)])
                else:
                    n = pins.get(p)
                    inputs_values.append(values.get(n, old_sim.value.get(n, 0)))
            value = function(inputs_values, old_sim.mask) & old_sim.mask
            if value == old_sim.value.get(net):
                continue
            values[net] = value
            for reader, reader_pin in old_sim.loads.get(net, []):
                if reader == "port" or is_sink(old_sim, reader):
                    continue
                master, reader_pins = old.instances[reader]
                for p, n in reader_pins.items():
                    if pin_info(cells, master, p)[0] == "output" and n not in queued:
                        queued.add(n)
                        heapq.heappush(heap, (position_of.get(n, 0), n))
        return values

    substituted = []
    changed_sinks = {(name, pin) for name, pin, net in changed}
    if places_for:
        import itertools
        registers = sorted(places_for)
        best = None
        combinations = list(itertools.product(*[places_for[name] for name in registers]))
        for choice in combinations[:4096]:
            if len(set(choice)) < len(choice):
                continue
            overrides = {}
            pins_moved = []
            usable = True
            for name, old_net in zip(registers, choice):
                for reader, reader_pin, member in load_pins(old_net):
                    targets = reach(next(n for p, n in old.instances[reader][1].items()
                                         if pin_info(cells, old.instances[reader][0], p)[0] == "output")) \
                        if not is_sink(old_sim, reader) else {(reader, reader_pin)}
                    if targets <= changed_sinks:
                        overrides[(reader, reader_pin)] = new_sim.value[new_q(name)]
                        pins_moved.append((reader, reader_pin, name))
                    elif targets & changed_sinks:
                        usable = False
            if not usable or not overrides:
                continue
            values = resimulate(overrides)
            reached = set()
            for reader, reader_pin, register in pins_moved:
                if is_sink(old_sim, reader):
                    reached.add((reader, reader_pin))
                else:
                    reached |= reach(next(n for p, n in old.instances[reader][1].items()
                                          if pin_info(cells, old.instances[reader][0], p)[0] == "output"))
            equal = []
            for (name, pin), old_net in sink_of.items():
                if (name, pin) not in reached:
                    continue
                new_net = new.instances[name][1][pin]
                value = overrides.get((name, pin), values.get(old_net, old_sim.value.get(old_net)))
                if value != new_sim.value[new_net]:
                    equal = None
                    break
                equal.append((name, pin))
            if equal and (best is None or len(equal) > len(best[0])):
                best = (equal, pins_moved, choice)
        if best is not None:
            equal, pins_moved, choice = best
            # each input that the substitution serves is proved by the solver, with the old registers' nets on
            # the moved loads read as the new registers
            swap = {}
            for name, old_net in zip(registers, choice):
                report.append(f"substitution: {name} takes the place of {old_net}")
                label = "r" + hashlib.sha256(name.encode()).hexdigest()[:16]
                for member in buffer_tree(old_net):
                    swap[member] = label
            proved = []
            for name, pin in equal:
                new_label = {new_q(register): "r" + hashlib.sha256(register.encode()).hexdigest()[:16] for register in registers}
                if proved_equal(new.instances[name][1][pin], sink_of[(name, pin)], new_label, swap):
                    proved.append((name, pin))
                else:
                    report.append(f"substitution: {name} {pin} not proved, copied instead")
            if proved:
                substituted = [item for item in pins_moved]
                changed[:] = [item for item in changed if (item[0], item[1]) not in set(proved)]

    # the copy of each changed cone, stopping at nets that the routed netlist has
    commands = []
    new_cells = {}
    new_nets = {}
    resolved = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def resolve(net):
        if net in resolved:
            return resolved[net]
        key = new_sim.source.get(net)
        if key is not None and key[0] == "reg" and key[1] in added:
            result = new_nets.setdefault(net, fresh("net"))
        elif key is not None and key[0] == "port":
            result = net
        elif key is not None:
            owner = key[1]
            pin = key[2] if key[0] == "reg" else next(p for p, n in new.instances[owner][1].items() if n == net)
            result = old.instances[owner][1][pin]
        elif match(net) is not None and proved_equal(net, match(net), {}, {}):
            result = match(net)
        elif net not in fed and varied(new_sim.value.get(net, 0)) and not new_rare.get(net) \
                and new_sim.value[net] ^ new_sim.mask in by_value \
                and proved_equal(net, by_value[new_sim.value[net] ^ new_sim.mask][0], {}, {}, inverted=True):
            # the complement of an old net, through an inverter
            cell = fresh("cell")
            result = fresh("net")
            new_cells[cell] = (args.inverter, {"A": by_value[new_sim.value[net] ^ new_sim.mask][0], "Y": result}, "inverse")
        else:
            name, pin = new_sim.driver[net]
            master, pins = new.instances[name]
            cell = fresh("cell")
            result = fresh("net")
            resolved[net] = result
            connections = {}
            for input_pin, input_net in pins.items():
                if pin_info(cells, master, input_pin)[0] == "input":
                    connections[input_pin] = resolve(input_net)
            connections[pin] = result
            new_cells[cell] = (master, connections, name)
            return result
        resolved[net] = result
        return result

    rewired = []
    for name, pin, net in changed:
        rewired.append((name, pin, resolve(net)))
    for reader, reader_pin, register in substituted:
        rewired.append((reader, reader_pin, new_nets.setdefault(new_q(register), fresh("net"))))
    for name in added:
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            direction = pin_info(cells, master, pin)[0]
            if direction == "input" and pin != "CLK":
                connections[pin] = resolve(net)
            elif direction == "output":
                connections[pin] = new_nets.setdefault(net, fresh("net"))
        if master not in scan_master:
            raise SystemExit(f"function_eco: new flop {name} is a {master}, which has no scan twin")
        new_cells[name] = (scan_master[master], connections, name)

    # old cells that drive nothing once the changed inputs are fed from the copies
    def sweep():
        loads = defaultdict(set)
        for net, items in old_sim.loads.items():
            loads[net].update(items)
        for name, pin, net in rewired:
            if name != "port":
                loads[old.instances[name][1][pin]].discard((name, pin))
                loads[net].add((name, pin))
        for cell, (master, connections, origin) in new_cells.items():
            for pin, net in connections.items():
                if pin_info(cells, master, pin)[0] == "input":
                    loads[net].add((cell, pin))
        dead = set()
        changed_any = True
        while changed_any:
            changed_any = False
            for name in old.order:
                if name in dead:
                    continue
                master, pins = old.instances[name]
                cell = cells[master]
                outputs = [net for pin, net in pins.items() if pin_info(cells, master, pin)[0] == "output"]
                if not outputs or cell["state"] or cell["gate"]:
                    continue
                if all(not loads[net] and net not in old.outputs for net in outputs):
                    dead.add(name)
                    changed_any = True
                    for pin, net in pins.items():
                        if pin_info(cells, master, pin)[0] == "input":
                            loads[net].discard((name, pin))
        return dead, loads

    dead, loads = sweep()

    # places: each new cell at the mean of the old cells it connects to, repeated for cells that meet only new ones
    def old_pins_of(net):
        items = []
        if net in old_sim.driver:
            items.append(old_sim.driver[net][0])
        items.extend(name for name, pin in old_sim.loads.get(net, []) if name != "port")
        return [name for name in items if name in places and name not in dead]

    position = {}
    for round_number in range(6):
        for cell, (master, connections, origin) in new_cells.items():
            points = []
            for pin, net in connections.items():
                points.extend(places[name] for name in old_pins_of(net))
                points.extend(position[other] for other, (m, c, o) in new_cells.items()
                              if other != cell and other in position and net in c.values())
            if points:
                position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Each connection to an old net takes the nearest net of its buffer tree that has room for one more load
    # under the fanout limit, so that a new cell hangs on a leaf near it and never on a full root.
    children = defaultdict(list)
    for name in old.order:
        master, pins = old.instances[name]
        if is_buffer(master) and name not in dead and "X" in pins:
            children[pins["A"]].append(pins["X"])

    def tree(net):
        members = [net]
        for member in members:
            members.extend(children.get(member, []))
        return members

    def near(net, x, y):
        points = [places[name] for name in old_pins_of(net)]
        if not points:
            return float("inf")
        return min(math.hypot(px - x, py - y) for px, py in points)

    def room(net):
        return len(loads[net]) < args.max_fanout

    # an input port feeds only its port buffer, whose net the top's antenna and budget figures count on
    def pick(net, x, y, load):
        if net.startswith(args.prefix) or net not in old_sim.value:
            loads[net].add(load)
            return net
        members = [member for member in tree(root(net)) if member not in old_sim.source or member == root(net)]
        members = [member for member in members if member not in old.inputs] or members
        free = [member for member in members if room(member)] or members
        chosen = min(free, key=lambda member: near(member, x, y))
        loads[chosen].add(load)
        return chosen

    for cell, (master, connections, origin) in new_cells.items():
        x, y = position.get(cell, (0, 0))
        for pin, net in list(connections.items()):
            if pin_info(cells, master, pin)[0] == "input" and pin not in ("CLK", "SCD"):
                loads[net].discard((cell, pin))
                connections[pin] = pick(net, x, y, (cell, pin))
    for index, (name, pin, net) in enumerate(rewired):
        if name != "port":
            loads[net].discard((name, pin))
            rewired[index] = (name, pin, pick(net, *places[name], (name, pin)))
    dead, loads = sweep()

    # clock, scan enable and chain place of each new flop, from the nearest flop of the same clock
    chains = [line.split() for line in open(args.chains) if line.strip()]
    clocks = {int(line[0]): line[1] for line in chains}
    chain_of = {}
    order_of = defaultdict(list)
    for line in chains:
        flop = line[2].replace("\\", "")
        chain_of[flop] = int(line[0])
        order_of[int(line[0])].append(flop)
    scan_input = {flop: old.instances[flop][1]["SCD"] for flop in chain_of}

    def distance(flop, x, y):
        return math.hypot(places[flop][0] - x, places[flop][1] - y)

    old_flops = [name for name in old.order if name in chain_of and name not in dead]
    for name in added:
        master, pins = new.instances[name]
        clock = new_sim.value[pins["CLK"]]
        same = [flop for flop in old_flops if old_sim.value[old.instances[flop][1]["CLK"]] == clock]
        if not same:
            raise SystemExit(f"function_eco: no flop of the routed netlist shares the clock of {name}")
        x, y = position.get(name, places[same[0]])
        # the nearest clock leaf of the same clock with room for one more sink
        same.sort(key=lambda flop: distance(flop, x, y))
        nearest = next((flop for flop in same if room(old.instances[flop][1]["CLK"])), same[0])
        connections = new_cells[name][1]
        connections["CLK"] = old.instances[nearest][1]["CLK"]
        loads[connections["CLK"]].add((name, "CLK"))
        connections["SCE"] = pick(old.instances[nearest][1]["SCE"], x, y, (name, "SCE"))
        # into the chain after the nearest flop of the same clock, never after a first synchronizer stage or
        # ahead of a falling-edge flop
        candidates = []
        for flop in same:
            members = order_of[chain_of[flop]]
            place = members.index(flop)
            if re.search(r"\.stage1\$", flop) or place + 1 >= len(members) or "_DFF_N" in members[place + 1]:
                continue
            candidates.append(flop)
        after = min(candidates, key=lambda flop: distance(flop, x, y))
        chain = chain_of[after]
        members = order_of[chain]
        following = members[members.index(after) + 1]
        connections["SCD"] = scan_input[following]
        scan_input[following] = connections["Q"]
        scan_input[name] = connections["SCD"]
        members.insert(members.index(after) + 1, name)
        chain_of[name] = chain
        report.append(f"flop {name}: clock leaf of {nearest}, chain {chain} after {after}")
    for flop, net in scan_input.items():
        if flop in added:
            new_cells[flop][1]["SCD"] = net
        elif net != old.instances[flop][1]["SCD"]:
            rewired.append((flop, "SCD", net))

    # A net that still has more loads than the fanout limit gets a buffer for its new loads, and for the nearest
    # old ones where that is not enough. A full clock leaf gets a buffer of its driver's kind below it in the same
    # way, so that the gate or buffer above it drives the load that it drove before.
    def centroid(items):
        points = [position.get(name) or places.get(name) for name, pin in items]
        points = [point for point in points if point is not None]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def move_load(name, pin, old_net, new_net):
        if name in new_cells:
            new_cells[name][1][pin] = new_net
        else:
            for index, (rewired_name, rewired_pin, rewired_net) in enumerate(rewired):
                if (rewired_name, rewired_pin) == (name, pin):
                    rewired[index] = (name, pin, new_net)
                    break
            else:
                rewired.append((name, pin, new_net))
        loads[old_net].discard((name, pin))
        loads[new_net].add((name, pin))

    dead, loads = sweep()
    clock_values = {new_sim.value[new.instances[name][1]["CLK"]] for name in added}
    for net in sorted(loads):
        if len(loads[net]) <= args.max_fanout or net not in old_sim.value or net.startswith(args.prefix):
            continue
        fresh_loads = sorted(item for item in loads[net] if item[0] in new_cells)
        if not fresh_loads:
            continue
        is_clock = old_sim.value[net] in clock_values and all(pin == "CLK" for name, pin in loads[net])
        excess = len(loads[net]) - args.max_fanout + 1
        olds = sorted((item for item in loads[net] if item[0] not in new_cells),
                      key=lambda item: math.dist(places.get(item[0], (0, 0)), centroid(fresh_loads)))
        moved = (fresh_loads + olds)[:max(excess, len(fresh_loads))]
        buffer_master, source = args.buffer, net
        if is_clock:
            buffer_master = old.instances[old_sim.driver[net][0]][0]
        cell = fresh("cell")
        output = fresh("net")
        new_cells[cell] = (buffer_master, {"A": source, "X": output}, "fanout")
        position[cell] = centroid(moved)
        loads[source].add((cell, "A"))
        for name, pin in moved:
            move_load(name, pin, net, output)
        report.append(f"split {net}: {len(moved)} loads onto {cell} ({buffer_master})")
        if is_clock:
            report.extend(f"clock sink moved: {name}" for name, pin in moved if name not in new_cells)

    # the plan, as commands of the ECO stage
    lines = []
    for cell in sorted(dead):
        lines.append(f"eco_remove {tcl(odb_name(cell))}")
    for net in sorted(set(new_nets.values()) | {n for m, c, o in new_cells.values() for n in c.values() if n.startswith(args.prefix)}):
        lines.append(f"eco_net {tcl(net)}")
    for cell, (master, connections, origin) in new_cells.items():
        x, y = position.get(cell, (0, 0))
        lines.append(f"eco_cell {tcl(odb_name(cell))} {master} {int(x)} {int(y)}")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_pin {tcl(odb_name(cell))} {pin} {tcl(odb_name(net))}")
    for name, pin, net in rewired:
        if name == "port":
            lines.append(f"eco_port {tcl(odb_name(pin))} {tcl(odb_name(net))}")
        else:
            lines.append(f"eco_pin {tcl(odb_name(name))} {pin} {tcl(odb_name(net))}")
    open(args.plan, "w").write("\n".join(lines) + "\n")

    with open(args.chains_out, "w") as out:
        for chain in sorted(order_of):
            for flop in order_of[chain]:
                out.write(f"{chain} {clocks[chain]} {odb_name(flop)}\n")

    combinational = [cell for cell in new_cells if cell not in added]
    answers = defaultdict(int)
    for net, candidate, answer in proofs:
        answers[answer] += 1
    summary = [
        f"sinks changed: {len(changed)}",
        "solver: " + ", ".join(f"{count} {answer}" for answer, count in sorted(answers.items())),
        f"registers added: {len(added)}",
        f"cells added: {len(new_cells)} ({len(added)} flops, {len(combinational)} gates)",
        f"cells removed: {len(dead)}",
    ]
    for name, pin, net in changed:
        summary.append(f"changed {name} {pin}")
    for name in added:
        summary.append(f"added {name}")
    summary.extend(report)
    for cell in combinational:
        master, connections, origin = new_cells[cell]
        summary.append(f"gate {cell} {master} copies {origin}")
    for cell in sorted(dead):
        summary.append(f"removed {cell} {old.instances[cell][0]}")
    open(args.report, "w").write("\n".join(summary) + "\n")
    print("\n".join(summary[:5]))


if __name__ == "__main__":
    main()
