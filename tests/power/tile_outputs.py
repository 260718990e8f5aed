#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import netlist


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


# The RTL run forces the clamp inputs, because Icarus cannot force the tile
# output vectors that four instances drive in slices. The clamps are the only
# loads of those vectors, which check_clamps.py shows on the netlist.
def rtl_nets(top_rtl, clamp):
    with open(top_rtl) as handle:
        text = handle.read()
    instances = re.findall(r"\b" + clamp + r"\s*(?:#\s*\(.*?\))?\s*(\w+)\s*\(", text, re.S)
    return [f"{name}.data_in" for name in instances]


def netlist_nets(files, top, block, block_rtl, workdir):
    graph, design = netlist.load(files, top, [block_rtl], workdir)
    module = design["modules"][top]
    nets = set()
    for cell, info in graph.cells.items():
        if info["type"] != block:
            continue
        for pin, bits in info["connections"].items():
            if info["port_directions"].get(pin) != "output":
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                name = sorted(graph.names[bit])[0][1]
                entry = module["netnames"][name]
                if len(entry["bits"]) == 1:
                    nets.add(escaped(name))
                    continue
                position = entry["bits"].index(bit)
                index = entry.get("offset", 0) + (len(entry["bits"]) - 1 - position if entry.get("upto") else position)
                nets.add(f"{escaped(name)}[{index}]")
    return sorted(nets)


def main():
    parser = argparse.ArgumentParser(description="Write the force list of the tile outputs for the power bench.")
    parser.add_argument("output")
    parser.add_argument("--netlist", nargs="*", default=[], help="top netlist files; the RTL when left out")
    parser.add_argument("--top", default="ifp_array")
    parser.add_argument("--block", default="ifp_tile")
    parser.add_argument("--block-rtl", default=os.path.join(ROOT, "rtl", "ifp_tile.sv"))
    parser.add_argument("--enable", default="clamp_pass")
    parser.add_argument("--clamp", default="ifp_clamp", help="clamp module of the RTL")
    args = parser.parse_args()

    if args.netlist:
        nets = netlist_nets(args.netlist, args.top, args.block, args.block_rtl, os.path.dirname(os.path.abspath(args.output)))
    else:
        nets = rtl_nets(os.path.join(ROOT, "rtl", f"{args.top}.sv"), args.clamp)
    if not nets:
        raise SystemExit("FAIL no tile output nets found")

    lines = [f"`define CLAMP_ENABLE dut.{escaped(args.enable)}", "", "task automatic force_tile_outputs();"]
    lines += [f"  force dut.{net} = 'x;" for net in nets]
    lines += ["endtask", "", "task automatic release_tile_outputs();"]
    lines += [f"  release dut.{net};" for net in nets]
    lines += ["endtask", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(nets)} tile output nets to force")


if __name__ == "__main__":
    main()
