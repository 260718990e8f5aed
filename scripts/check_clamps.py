#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLAMP = re.compile(r"sg13g2_and2_\d+$")
DIODE = re.compile(r"sg13g2_antenna\w*$")
CELL_REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")


# enable net, its source and its buffered copies
def enable_bits(graph, name, source, depth=4):
    start = [bit for bit, names in graph.names.items() if any(n == name for _, n in names)]
    if len(start) != 1:
        raise SystemExit(f"FAIL clamp enable net {name} found {len(start)} times")
    driver = graph.driver.get(start[0])
    if driver is None or driver[0] == "port":
        raise SystemExit(f"FAIL clamp enable net {name} is not driven by a cell ({driver})")

    cone = set(start)
    for _ in range(depth):
        for bit in list(cone):
            cell = graph.driver.get(bit, ("port",))[0]
            if cell != "port" and not CELL_REGISTER.match(graph.kind(cell)):
                cone.update(b for pin, bits in graph.cells[cell]["connections"].items() for b in bits
                            if isinstance(b, int) and graph.cells[cell]["port_directions"].get(pin) != "output")
    origins = sorted({n for bit in cone for _, n in graph.names.get(bit, []) if n.startswith(source)})
    if not origins:
        raise SystemExit(f"FAIL clamp enable net {name} has no net of {source} within {depth} cells")
    return netlist.buffered(graph, start), driver, origins


def check(graph, block, enable_name, source):
    enable, driver, origins = enable_bits(graph, enable_name, source)
    print(f"clamp enable {enable_name}: driven by {driver[0]} ({graph.kind(driver[0])}) from {', '.join(origins)}, {len(enable)} nets with its buffers")

    tiles = sorted(cell for cell, info in graph.cells.items() if info["type"] == block)
    if not tiles:
        raise SystemExit(f"FAIL no instance of {block} in the netlist")

    clamps = {}
    unclamped = []
    unused = []
    outputs = 0
    for tile in tiles:
        info = graph.cells[tile]
        for pin, bits in sorted(info["connections"].items()):
            if info["port_directions"].get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                outputs += 1
                label = f"{tile}/{pin}[{index}]"
                if not isinstance(bit, int):
                    unused.append(label)
                    continue
                loads = [load for load in graph.loads.get(bit, []) if load[0] == "port" or not DIODE.match(graph.kind(load[0]))]
                if not loads:
                    unused.append(label)
                for cell, load_pin, load_index in loads:
                    if cell == "port":
                        unclamped.append(f"{label} -> top port {load_pin}[{load_index}]")
                        continue
                    kind = graph.kind(cell)
                    if kind == block:
                        continue
                    if CLAMP.match(kind):
                        other = "B" if load_pin == "A" else "A"
                        if graph.pin_bit(cell, other) in enable:
                            clamps[cell] = (label, load_pin)
                            continue
                        unclamped.append(f"{label} -> {cell} ({kind}.{load_pin}), other input is {graph.net_name(graph.pin_bit(cell, other))}")
                        continue
                    unclamped.append(f"{label} -> {cell} ({kind}.{load_pin})")

    print(f"{len(tiles)} instances of {block}, {outputs} output bits, {len(clamps)} clamp cells, {len(unused)} outputs unused")
    if unused:
        print("unused: " + " ".join(unused))
    for line in unclamped:
        print(f"UNCLAMPED {line}")
    return clamps, unclamped


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def bypass_copy(source, cell, data_pin, target):
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(?:\n[ \t]*\(\*[^\n]*\*\))*\n[ \t]*sg13g2_and2_\d+\s+" + re.escape(verilog_name(cell)) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"FAIL clamp cell {cell} not found in the netlist text")
    pins = dict(re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", match.group(1), re.S))
    wire = f"\n  assign {pins['X'].strip()} = {pins[data_pin].strip()} ;"
    text = text[: match.start()] + wire + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Check that every tile output passes an isolation clamp.")
    parser.add_argument("netlist", nargs="+", help="top netlist (structural Verilog)")
    parser.add_argument("--top", default="ifp_array")
    parser.add_argument("--block", default="ifp_tile")
    parser.add_argument("--block-rtl", default=os.path.join(ROOT, "rtl", "ifp_tile.sv"))
    parser.add_argument("--enable", default="clamp_pass")
    parser.add_argument("--enable-source", default="u_power_ctrl.", help="name prefix of the nets that set the enable")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts_dev", "check_clamps"))
    parser.add_argument("--negative", action="store_true", help="check a copy with one clamp bypassed")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    workdir = args.work
    graph, _ = netlist.load(args.netlist, args.top, [args.block_rtl], workdir)
    clamps, unclamped = check(graph, args.block, args.enable, args.enable_source)

    # NEGATIVE RUN
    if args.negative:
        if unclamped or not clamps:
            raise SystemExit("FAIL the netlist must pass before a damaged copy can be checked")
        cell = sorted(clamps)[0]
        label, data_pin = clamps[cell]
        damaged = os.path.join(workdir, "bypassed.v")
        bypass_copy(args.netlist[0], cell, data_pin, damaged)
        print(f"negative: clamp {cell} of {label} bypassed in {damaged}")
        graph, _ = netlist.load([damaged] + args.netlist[1:], args.top, [args.block_rtl], workdir)
        clamps, unclamped = check(graph, args.block, args.enable, args.enable_source)

    if unclamped or not clamps:
        print(f"FAIL {len(unclamped)} tile outputs reach the top unclamped")
        sys.exit(1)
    print(f"PASS every tile output reaches the top through one of {len(clamps)} clamps")


if __name__ == "__main__":
    main()
