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


# next scan inputs and outputs past buffers, inverters, lockups and clamps
def next_stops(graph, bit, enable, scan_out):
    stops = []
    pending = [(bit, 0, 0)]
    seen = set()
    while pending:
        bit, inversions, depth = pending.pop()
        if bit in seen or depth > LIMIT:
            continue
        seen.add(bit)
        for cell, pin, index in graph.loads.get(bit, []):
            if cell == "port":
                if pin == scan_out:
                    stops.append(("port", index, inversions))
                continue
            kind = graph.kind(cell)
            if SCAN_FLOP.match(kind) and pin == "SCD":
                stops.append((cell, None, inversions))
            elif BUFFER.match(kind):
                pending.append((graph.pin_bit(cell, "X"), inversions, depth + 1))
            elif INVERTER.match(kind):
                pending.append((graph.pin_bit(cell, "Y"), inversions + 1, depth + 1))
            elif LOCKUP.match(kind) and pin == "D":
                pending.append((graph.pin_bit(cell, "Q"), inversions, depth + 1))
            elif CLAMP.match(kind):
                other = "B" if pin == "A" else "A"
                if graph.pin_bit(cell, other) in enable:
                    pending.append((graph.pin_bit(cell, "X"), inversions, depth + 1))
    return stops


def trace(graph, start, enable, scan_out):
    flops = []
    inversions = 0
    bit = start
    while True:
        stops = next_stops(graph, bit, enable, scan_out)
        if len(stops) != 1:
            where = flops[-1] if flops else "the scan input"
            return flops, None, inversions, f"{len(stops)} scan paths leave {where}"
        cell, index, steps = stops[0]
        inversions += steps
        if cell == "port":
            return flops, index, inversions % 2, None
        if cell in flops:
            return flops, None, inversions, f"loop at {cell}"
        flops.append(cell)
        connections = graph.cells[cell]["connections"]
        outputs = [pin for pin in ("Q", "Q_N") if pin in connections and next_stops(graph, graph.pin_bit(cell, pin), enable, scan_out)]
        if len(outputs) != 1:
            return flops, None, inversions, f"{len(outputs)} chain outputs at {cell}"
        if outputs[0] == "Q_N":
            inversions += 1
        bit = graph.pin_bit(cell, outputs[0])


def main():
    parser = argparse.ArgumentParser(description="Find the scan chains of a netlist and write them for the shift bench.")
    parser.add_argument("netlist", nargs="+", help="structural Verilog, the top first and then its blocks")
    parser.add_argument("--top", default="ifp_array")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--enable", default="clamp_pass")
    parser.add_argument("--include", help="parameter file for the bench")
    parser.add_argument("--sources", help="list of the netlist files as read, for the simulator")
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

    # CHAINS
    chains = []
    problems = []
    on_chain = set()
    for k, bit in enumerate(scan_in["bits"]):
        flops, out_index, inversion, problem = trace(graph, bit, enable, args.scan_out)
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
        print(f"chain {k}: {args.scan_in}[{k}] -> {len(flops)} flops -> {args.scan_out}[{out_index}]{' inverted' if inversion else ''}{ends}")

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
