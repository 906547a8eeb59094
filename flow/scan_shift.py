"""Write a testbench that loads and unloads every scan chain of a netlist, from the stitched chain order."""
import argparse
import random
import re
from collections import defaultdict
from pathlib import Path

PERIOD_NS = 40
CLOCK = re.compile(r"^(cclk|rclk[0-3]?)$")
HELD_HIGH = re.compile(r"^(scan_mode|scan_en|\w+_rst_n)$")


def read_chains(path, offset=0, instance=""):
    # a flop is named as the layout names it, under the instance that holds it at the level simulated
    chains = defaultdict(list)
    for line in open(path):
        index, _clock, name = line.split()
        chains[int(index) + offset].append((instance, name.replace("\\", "")))
    return chains


def reference(flop):
    instance, name = flop
    return f"dut.{instance + '.' if instance else ''}\\{name} .Q"


def read_ports(netlist, top):
    text = open(netlist).read()
    body = re.search(rf"^module {top}\b.*?;(.*?)^endmodule", text, re.S | re.M).group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def bits(values):
    return "".join(str(value) for value in reversed(values))


def patterns(chains, seed):
    # one random load, then one load for each bit of the place in the chain, so that every two flops differ in some load
    draw = random.Random(seed)
    longest = max(len(flops) for flops in chains.values())
    loads = [{index: [draw.randint(0, 1) for _ in flops] for index, flops in chains.items()}]
    for bit in range(max(1, (longest - 1).bit_length())):
        loads.append({index: [(place >> bit) & 1 for place in range(len(flops))] for index, flops in chains.items()})
    return loads


def bench(top, ports, chains, seed):
    loads = patterns(chains, seed)
    longest = max(len(flops) for flops in chains.values())
    count = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};" if width else f"  {kind} {name};")
    lines += ["", f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");", ""]
    lines.append(f"  localparam int LOADS = {len(loads)};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int LENGTH [{count}] = '{{{', '.join(str(len(chains.get(index, []))) for index in range(count))}}};")
    table = []
    for load in loads:
        row = [f"{longest}'b{bits(load.get(index, []) + [0] * (longest - len(load.get(index, []))))}" for index in range(count)]
        table.append("'{" + ", ".join(row) + "}")
    lines.append(f"  localparam logic [LONGEST-1:0] LOAD [LOADS][{count}] = '{{{', '.join(table)}}};")
    lines += ["", "  integer errors = 0;", "  integer load;", "  integer cycle;", "  integer chain;", "  logic clock;", ""]
    lines += [f"  assign {name} = clock;" for direction, _, name in ports if direction == "input" and CLOCK.match(name)]

    # every flop against its place in the chain
    lines += ["", "  task automatic check_flops(input integer load);"]
    for index, flops in chains.items():
        for position, flop in enumerate(flops):
            where = reference(flop)
            label = "/".join(part for part in flop if part)
            lines.append(f"    if ({where} !== LOAD[load][{index}][{position}]) begin errors++; "
                         f"if (errors <= 20) $display(\"load %0d chain {index} place {position} {label} holds %b\", load, {where}); end")
    lines += ["  endtask", ""]

    # one shift: scan_out shows the last place of the load before, scan_in feeds the next
    # after LONGEST shifts, place p of a chain holds the bit shifted in p cycles before the end
    lines += [
        "  task automatic shift(input integer next, input integer last, input integer cycle);",
        "    for (int index = 0; index < $size(scan_in); index++) begin",
        "      scan_in[index] = (next >= 0 && cycle >= LONGEST - LENGTH[index]) ? LOAD[next][index][LONGEST - 1 - cycle] : 1'b0;",
        "    end",
        f"    #{PERIOD_NS // 8};",
        "    for (int index = 0; index < $size(scan_out); index++) begin",
        "      if (last >= 0 && cycle < LENGTH[index] && scan_out[index] !== LOAD[last][index][LENGTH[index] - 1 - cycle]) begin",
        "        errors++;",
        "        if (errors <= 20) $display(\"load %0d chain %0d unload cycle %0d gives %b\", last, index, cycle, scan_out[index]);",
        "      end",
        "    end",
        f"    #{PERIOD_NS // 8} clock = 1;",
        f"    #{PERIOD_NS // 2} clock = 0;",
        f"    #{PERIOD_NS // 4};",
        "  endtask",
        "",
        "  initial begin",
        "    clock = 0;",
    ]
    for direction, width, name in ports:
        if direction != "input" or CLOCK.match(name):
            continue
        lines.append(f"    {name} = {'1' if HELD_HIGH.match(name) else '0'};")
    lines += [
        "    for (load = 0; load <= LOADS; load++) begin",
        "      for (cycle = 0; cycle < LONGEST; cycle++) begin",
        "        shift(load < LOADS ? load : -1, load - 1, cycle);",
        "      end",
        "      if (load < LOADS) begin",
        "        check_flops(load);",
        "      end",
        "    end",
        "    if (errors == 0) begin",
        f"      $display(\"SCAN PASS {count} chains, {sum(len(f) for f in chains.values())} flops, longest {longest}, %0d loads\", LOADS);",
        "    end else begin",
        "      $error(\"SCAN FAIL %0d mismatches\", errors);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="cid_lane")
    parser.add_argument("--cells", required=True, help="standard-cell models")
    parser.add_argument("--models", nargs="+", required=True, help="primitives and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--partition", nargs=4, action="append", default=[],
                        metavar=("INSTANCE", "FIRST", "NETLIST", "CHAINS"),
                        help="a hardened partition: its instance, its first chain at this level, its netlist and chain list")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    netlists = []
    for instance, first, netlist, chain_list in args.partition:
        for index, flops in read_chains(chain_list, int(first), instance).items():
            if index in chains:
                raise SystemExit(f"scan_shift: chain {index} is listed twice")
            chains[index] = flops
        if netlist not in netlists:
            netlists.append(netlist)
    chains = dict(sorted(chains.items()))
    ports = read_ports(args.netlist, args.top)
    widths = [width for direction, width, name in ports if name == "scan_in"]
    expected = int(re.match(r"\[(\d+):0\]", widths[0]).group(1)) + 1 if widths and widths[0] else 1 if widths else 0
    if sorted(chains) != list(range(expected)):
        raise SystemExit(f"scan_shift: chains {sorted(chains)} listed for {expected} scan inputs")
    (out / "scan_shift_tb.sv").write_text(bench(args.top, ports, chains, args.seed))
    # a zero-delay flop behind a deeper branch of the clock tree would take its neighbour's new value,
    # so the run-time copy of the cell models gives every flop output 0.1 ns
    cells = re.sub(r"\bbuf \((Q|Q_N), ", r"buf #0.1 (\1, ", open(args.cells).read())
    (out / "cells.v").write_text(cells)
    files = [*args.models, str(out / "cells.v"), *netlists, args.netlist, str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_shift: {len(chains)} chains, {sum(len(f) for f in chains.values())} flops, bench in {out}")


if __name__ == "__main__":
    main()
