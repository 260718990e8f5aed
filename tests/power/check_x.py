#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import netlist

REGISTER = re.compile(r"\$_?(a?dff|sdff|aldff|dffsr|dlatch|adlatch|sr)", re.I)
CELL_REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")


def rtl_registers(top, block_rtl, workdir):
    sources = [path for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))) if os.path.basename(path) != os.path.basename(block_rtl)]
    package = [path for path in sources if path.endswith("_pkg.sv")]
    sources = package + [path for path in sources if path not in package]
    stub = os.path.join(workdir, "block_stub.v")
    with open(stub, "w") as handle:
        handle.write(netlist.blackbox_stub(block_rtl))
    graph = os.path.join(workdir, "rtl.json")
    commands = [f"read_liberty -lib {path}" for path in netlist.LIBERTY]
    commands += [f"read_slang {stub} {' '.join(sources)} --top {top}", f"hierarchy -top {top}", "proc", f"write_json {graph}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("FAIL yosys could not read the RTL:\n" + result.stderr[-2000:])
    with open(graph) as handle:
        module = json.load(handle)["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        if not name.startswith("$"):
            for bit in net["bits"]:
                names.setdefault(bit, set()).add(name)
    registers = set()
    for cell in module["cells"].values():
        if REGISTER.match(cell["type"]):
            for bit in cell["connections"].get("Q", []):
                registers.update(names.get(bit, ()))
    outputs = {port for port, info in module["ports"].items() if info["direction"] == "output"}
    return registers, outputs


def netlist_registers(files, top, block_rtl, workdir):
    graph, _ = netlist.load(files, top, [block_rtl], workdir)
    registers = set()
    for cell, info in graph.cells.items():
        if CELL_REGISTER.match(info["type"]):
            for pin in ("Q", "Q_N"):
                bit = graph.pin_bit(cell, pin) if pin in info["connections"] else None
                if bit is not None:
                    registers.update(name for hidden, name in graph.names.get(bit, []) if not hidden)
    outputs = {port for port, info in graph.ports.items() if info["direction"] == "output"}
    return registers, outputs


def normal(name):
    return name.replace("\\", "").strip()


def bits_of(value, width):
    value = value.lower()
    if len(value) < width:
        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
    return value[::-1]


# Unknown bits at every falling clock edge. A bit that is unknown when the
# power-down starts is left out, because registers without a reset stay
# unknown until they are written.
def scan_vcd(path, watched_names, clock, phase):
    codes = {}
    widths = {}
    scope = []
    clock_code = phase_code = None
    unit = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if unit == "":
                unit = words[0]
            if words[0] == "$timescale":
                unit = words[1] if len(words) > 1 and words[1] != "$end" else ""
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                full = ".".join(scope + [normal(words[4])])
                if full == clock:
                    clock_code = words[3]
                if full == phase:
                    phase_code = words[3]
                if full in watched_names:
                    codes.setdefault(words[3], []).append(full)
                    widths[words[3]] = int(words[2])
            elif words[0] == "$enddefinitions":
                break
        if clock_code is None or phase_code is None:
            raise SystemExit(f"FAIL {clock} or {phase} missing from the VCD")
        found = {name for names in codes.values() for name in names}

        unknown = set()
        baseline = None
        first_seen = {}
        time = 0
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            if code == phase_code:
                current_phase = int(value, 2) if not re.search("[xz]", value, re.I) else 0
                if current_phase >= 1 and baseline is None:
                    baseline = set(unknown)
            elif code == clock_code and value == "0" and baseline is not None:
                for bit in unknown - baseline:
                    first_seen.setdefault(bit, time)
            if code in codes:
                for index, state in enumerate(bits_of(value, widths[code])):
                    if state in "xz":
                        unknown.add((code, index))
                    else:
                        unknown.discard((code, index))
    scale = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6, "10ps": 1e-2, "100ps": 1e-1}.get(unit, None)
    if scale is None:
        raise SystemExit(f"FAIL unknown VCD time unit {unit}")
    first_seen = {bit: time * scale for bit, time in first_seen.items()}
    return codes, widths, found, baseline or set(), first_seen


def bit_names(codes, widths, bit):
    code, index = bit
    return [name if widths[code] == 1 else f"{name}[{index}]" for name in codes[code]]


def main():
    parser = argparse.ArgumentParser(description="Find registers of the top that go unknown over a power cycle.")
    parser.add_argument("vcd")
    parser.add_argument("--netlist", nargs="*", default=[], help="top netlist files; the RTL when left out")
    parser.add_argument("--top", default="ifp_array")
    parser.add_argument("--block-rtl", default=os.path.join(ROOT, "rtl", "ifp_tile.sv"))
    parser.add_argument("--scope", default="ifp_power_tb.dut")
    parser.add_argument("--clock", default="ifp_power_tb.clk")
    parser.add_argument("--phase", default="ifp_power_tb.phase")
    args = parser.parse_args()

    workdir = os.path.dirname(os.path.abspath(args.vcd))
    if args.netlist:
        registers, outputs = netlist_registers(args.netlist, args.top, args.block_rtl, workdir)
    else:
        registers, outputs = rtl_registers(args.top, args.block_rtl, workdir)
    watched = {f"{args.scope}.{normal(name)}" for name in registers | outputs}
    codes, widths, found, baseline, first_seen = scan_vcd(args.vcd, watched, args.clock, args.phase)

    missing = sorted(watched - found)
    print(f"{len(registers)} top registers and {len(outputs)} outputs, {len(found)} of them in the VCD")
    for name in missing[:10]:
        print(f"not in the VCD: {name}")
    missing_outputs = sorted(f"{args.scope}.{name}" for name in outputs if f"{args.scope}.{name}" not in found)
    unknown_before = sorted(name for bit in baseline for name in bit_names(codes, widths, bit))
    print(f"{len(unknown_before)} register or output bits already unknown before the power-down (never written since reset):")
    for name in unknown_before:
        print(f"  {name}")
    failures = sorted((time, name) for bit, time in first_seen.items() for name in bit_names(codes, widths, bit))
    for time, name in failures[:40]:
        print(f"UNKNOWN at {time:.1f} ns: {name}")

    if missing_outputs or (missing and len(missing) > len(watched) // 20):
        print(f"FAIL {len(missing)} registers or outputs cannot be found in the VCD")
        sys.exit(1)
    if failures:
        print(f"FAIL {len(failures)} top register or output bits went unknown over the power cycle")
        sys.exit(1)
    print(f"PASS no top register or output went unknown over the power cycle ({len(found)} watched)")


if __name__ == "__main__":
    main()
