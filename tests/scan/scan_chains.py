#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import netlist

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
BUFFER = netlist.BUFFER
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LOCKUP = re.compile(r"sg13g2_dl\w+$")
CLAMP = re.compile(r"sg13g2_and2_\d+$")
LIMIT = 64                                      # cells between two scan flops
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
CONSTANT = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}


# next scan inputs and outputs past buffers, inverters, lockups and clamps
def next_stops(graph, bit, enable, scan_out):
    stops = []
    pending = [(bit, 0, 0, 0)]
    seen = set()
    while pending:
        bit, inversions, lockups, depth = pending.pop()
        if bit in seen or depth > LIMIT:
            continue
        seen.add(bit)
        for cell, pin, index in graph.loads.get(bit, []):
            if cell == "port":
                if pin == scan_out:
                    stops.append(("port", index, inversions, lockups))
                continue
            kind = graph.kind(cell)
            if SCAN_FLOP.match(kind) and pin == "SCD":
                stops.append((cell, None, inversions, lockups))
            elif BUFFER.match(kind):
                pending.append((graph.pin_bit(cell, "X"), inversions, lockups, depth + 1))
            elif INVERTER.match(kind):
                pending.append((graph.pin_bit(cell, "Y"), inversions + 1, lockups, depth + 1))
            elif LOCKUP.match(kind) and pin == "D":
                pending.append((graph.pin_bit(cell, "Q"), inversions, lockups + 1, depth + 1))
            elif CLAMP.match(kind):
                other = "B" if pin == "A" else "A"
                if graph.pin_bit(cell, other) in enable:
                    pending.append((graph.pin_bit(cell, "X"), inversions, lockups, depth + 1))
    return stops


def trace(graph, start, enable, scan_out):
    flops = []
    inversions = 0
    lockups = 0
    bit = start
    while True:
        stops = next_stops(graph, bit, enable, scan_out)
        if len(stops) != 1:
            where = flops[-1] if flops else "the scan input"
            return flops, None, inversions, lockups, f"{len(stops)} scan paths leave {where}"
        cell, index, steps, latches = stops[0]
        inversions += steps
        lockups += latches
        if cell == "port":
            return flops, index, inversions % 2, lockups, None
        if cell in flops:
            return flops, None, inversions, lockups, f"loop at {cell}"
        flops.append(cell)
        connections = graph.cells[cell]["connections"]
        outputs = [pin for pin in ("Q", "Q_N") if pin in connections and next_stops(graph, graph.pin_bit(cell, pin), enable, scan_out)]
        if len(outputs) != 1:
            return flops, None, inversions, lockups, f"{len(outputs)} chain outputs at {cell}"
        if outputs[0] == "Q_N":
            inversions += 1
        bit = graph.pin_bit(cell, outputs[0])


# Scan cone: every cell that drives a scan output, or a scan data, scan enable,
# clock, reset or latch pin of a cell in that cone. Flop D pins and the GATE
# pins of scan clock gates are left open and read as unknown, so a flop or
# gate that does not take its scan path in shift mode turns the chain unknown.
def cone_cells(graph, scan_out):
    pending = [bit for bit in graph.ports[scan_out]["bits"] if isinstance(bit, int)]
    seen = set(pending)
    kept = set()
    while pending:
        driver = graph.driver.get(pending.pop())
        if driver is None or driver[0] == "port" or driver[0] in kept:
            continue
        cell = driver[0]
        kept.add(cell)
        kind = graph.kind(cell)
        info = graph.cells[cell]
        for pin, bits in info["connections"].items():
            if info["port_directions"].get(pin) == "output":
                continue
            if (SCAN_FLOP.match(kind) or PLAIN_FLOP.match(kind)) and pin == "D":
                continue
            if CLOCK_GATE.match(kind) and pin == "GATE":
                continue
            for bit in bits:
                if isinstance(bit, int) and bit not in seen:
                    seen.add(bit)
                    pending.append(bit)
    return kept


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def net(bit):
    return f"n{bit}" if isinstance(bit, int) else CONSTANT[bit]


def write_cone(graph, top, scan_out, path):
    kept = cone_cells(graph, scan_out)
    bits = set()
    lines = []
    for cell in sorted(kept):
        info = graph.cells[cell]
        pins = []
        for pin, connected in info["connections"].items():
            bits.update(bit for bit in connected if isinstance(bit, int))
            if not connected:
                value = ""
            elif len(connected) == 1:
                value = net(connected[0])
            else:
                value = "{" + ", ".join(net(bit) for bit in reversed(connected)) + "}"
            pins.append(f".{pin}({value})")
        lines.append(f"  {info['type']} {verilog_name(cell)}({', '.join(pins)});")

    header = []
    assigns = []
    for port, info in graph.ports.items():
        width = len(info["bits"])
        header.append(f"  {info['direction']} {f'[{width - 1}:0] ' if width > 1 else ''}{port}")
        for index, bit in enumerate(info["bits"]):
            name = f"{port}[{index}]" if width > 1 else port
            if info["direction"] == "input" and isinstance(bit, int):
                assigns.append(f"  assign n{bit} = {name};")
                bits.add(bit)
            elif info["direction"] == "output":
                assigns.append(f"  assign {name} = {net(bit)};")
                if isinstance(bit, int):
                    bits.add(bit)
    with open(path, "w") as handle:
        handle.write(f"module {top} (\n" + ",\n".join(header) + "\n);\n")
        handle.write("".join(f"  wire n{bit};\n" for bit in sorted(bits)))
        handle.write("\n".join(assigns + lines) + "\nendmodule\n")
    flops = sum(1 for cell in kept if SCAN_FLOP.match(graph.kind(cell)) or PLAIN_FLOP.match(graph.kind(cell)))
    print(f"scan cone: {len(kept)} of {len(graph.cells)} cells, {flops} flops, written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Find the scan chains of a netlist and write them for the shift bench.")
    parser.add_argument("netlist", nargs="+", help="structural Verilog, the top first and then its blocks")
    parser.add_argument("--top", default="ifp_array")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--enable", default="clamp_pass")
    parser.add_argument("--include", help="parameter file for the bench")
    parser.add_argument("--sources", help="list of the netlist files as read, for the simulator")
    parser.add_argument("--cone", help="write the scan cone of the netlist as one flat module")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts_dev", "scan"))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    graph, _ = netlist.load(args.netlist, args.top, workdir=args.work, flatten=True)
    # The clamp enable is held at 1 in test mode, so the clamps pass the chains.
    enable = netlist.buffered(graph, [bit for bit, names in graph.names.items() if any(n == args.enable for _, n in names)])
    if args.sources:
        with open(args.sources, "w") as handle:
            handle.write(" ".join(graph.sources) + "\n")
    scan_in = graph.ports.get(args.scan_in)
    if scan_in is None or args.scan_out not in graph.ports:
        raise SystemExit(f"FAIL {args.top} has no {args.scan_in} or {args.scan_out} port")
    if args.cone:
        write_cone(graph, args.top, args.scan_out, args.cone)

    # CHAINS
    chains = []
    problems = []
    on_chain = set()
    for k, bit in enumerate(scan_in["bits"]):
        flops, out_index, inversion, lockups, problem = trace(graph, bit, enable, args.scan_out)
        on_chain.update(flops)
        if problem:
            problems.append(f"chain {k}: {problem} after {len(flops)} flops")
            continue
        if out_index != k:
            problems.append(f"chain {k}: {args.scan_in}[{k}] reaches {args.scan_out}[{out_index}]")
        if not flops:
            problems.append(f"chain {k}: no scan flop between {args.scan_in}[{k}] and {args.scan_out}[{out_index}]")
        chains.append((k, out_index, len(flops), inversion))
        ends = f", {flops[0]} to {flops[-1]}" if flops else ""
        latches = f", {lockups} lockup latch{'es' if lockups != 1 else ''}" if lockups else ""
        print(f"chain {k}: {args.scan_in}[{k}] -> {len(flops)} flops{latches} -> {args.scan_out}[{out_index}]{' inverted' if inversion else ''}{ends}")

    # FLOPS OFF THE CHAINS
    scan_flops = {cell for cell, info in graph.cells.items() if SCAN_FLOP.match(info["type"])}
    plain_flops = [cell for cell, info in graph.cells.items() if PLAIN_FLOP.match(info["type"])]
    stray = sorted(scan_flops - on_chain)
    print(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(plain_flops)} flops without scan")
    for cell in stray[:10]:
        problems.append(f"scan flop {cell} is on no chain")
    if len(stray) > 10:
        problems.append(f"{len(stray) - 10} more scan flops are on no chain")

    if args.include and chains and not problems:
        width = len(scan_in["bits"])
        with open(args.include, "w") as handle:
            handle.write(f"localparam int CHAINS = {width};\n")
            handle.write("localparam logic [16*CHAINS-1:0] LENGTHS = {" + ", ".join(f"16'd{c[2]}" for c in reversed(chains)) + "};\n")
            handle.write(f"localparam logic [CHAINS-1:0] INVERTED = {width}'b" + "".join(str(c[3]) for c in reversed(chains)) + ";\n")
            handle.write(f"localparam int LONGEST = {max(c[2] for c in chains)};\n")

    for problem in problems:
        print(f"ERROR {problem}")
    if problems or len(chains) != len(scan_in["bits"]):
        print(f"FAIL {len(problems)} faults in the scan chains")
        sys.exit(1)
    print(f"PASS {len(chains)} chains traced, longest {max(c[2] for c in chains)} flops")


if __name__ == "__main__":
    main()
