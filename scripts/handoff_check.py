#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CORNERS = ("slow", "typ", "fast")
CELL_LIBERTY = {corner: os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{name}.lib") for corner, name in
                (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))}
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
SESSION_TIMEOUT = 1800


# VIEWS
def read_lef(path):
    macro, size, pins, pin = None, None, {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macro, size, pins


def read_liberty(path):
    cell, pins, stack = None, {}, []
    pattern = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    with open(path) as handle:
        for line in handle:
            opened = pattern.match(line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell":
                    cell = name
                if kind == "pin":
                    pins[name] = {"direction": None}
                stack.append((kind, name))
            else:
                pin = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                attribute = re.match(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if pin and attribute and attribute.group(1) == "direction":
                    pins[pin]["direction"] = attribute.group(2).strip()
            for _ in range(line.count("}")):
                stack.pop()
    return cell, pins


def compare_pins(lef_pins, liberty_pins, corner):
    problems = []
    for name in sorted(set(lef_pins) - set(liberty_pins)):
        problems.append(f"LEF pin {name} has no pin in the {corner} Liberty")
    for name in sorted(set(liberty_pins) - set(lef_pins)):
        problems.append(f"{corner} Liberty pin {name} has no LEF pin")
    for name in sorted(set(lef_pins) & set(liberty_pins)):
        if lef_pins[name]["use"] in ("POWER", "GROUND"):
            continue
        if lef_pins[name]["direction"] != liberty_pins[name]["direction"]:
            problems.append(f"pin {name} is {lef_pins[name]['direction']} in the LEF and "
                            f"{liberty_pins[name]['direction']} in the {corner} Liberty")
    return problems


def write_stub(path, top, cell, pins):
    buses = {}
    for name, pin in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if index is not None:
            buses[base]["bits"].append(index)
    names = sorted(buses)
    lines = [f"module {top} ({', '.join(names)});"]
    for name in names:
        bits = buses[name]["bits"]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {buses[name]['direction']} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} u_block ({connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_clock_file(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4:
                arrivals[tuple(words[:3])] = float(words[3])
    return arrivals


# CONSTANT OUTPUTS
# Cells whose every pin is an output with a constant function, as {cell: {pin: value}}.
def read_tie_cells(path):
    cells, cell, pin = {}, None, None
    with open(path) as handle:
        for line in handle:
            opened = re.match(r'^\s*(cell|pin)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if opened:
                if opened.group(1) == "cell":
                    cell, pin = opened.group(2), None
                    cells[cell] = {}
                else:
                    pin = opened.group(2)
                    cells[cell][pin] = {}
                continue
            attribute = re.match(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
            if cell and pin and attribute:
                cells[cell][pin][attribute.group(1)] = attribute.group(2).strip()
    ties = {}
    for name, pins in cells.items():
        if pins and all(pin.get("direction") == "output" and pin.get("function") in ("0", "1") for pin in pins.values()):
            ties[name] = {pin: attributes["function"] for pin, attributes in pins.items()}
    return ties


# Output ports of the views' netlist that a tie cell drives, directly or through assignments, as
# {port: (instance, cell, value)}.
def read_tied_outputs(path, ties):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    outputs = []
    for width, names in re.findall(r"^\s*output\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, re.M):
        bounds = [int(bound) for bound in re.findall(r"\d+", width)] if width else None
        for name in names.replace(",", " ").split():
            if bounds:
                low, high = min(bounds), max(bounds)
                outputs += [f"{name}[{index}]" for index in range(low, high + 1)]
            else:
                outputs.append(name)
    drivers = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.M | re.S)
    for statement in re.findall(r"[^;]*;", text):
        found = instance.match(statement)
        if not found or found.group(1) not in ties:
            continue
        cell, name = found.group(1), found.group(2)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)", found.group(3)):
            if pin in ties[cell]:
                drivers[net] = (name, cell, ties[cell][pin])
    sources = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    tied = {}
    for port in outputs:
        net, seen = port, set()
        while net in sources and net not in seen:
            seen.add(net)
            net = sources[net]
        if net in drivers:
            tied[port] = drivers[net]
    return tied


# GDS
def check_gds(path, design, size, cells):
    import klayout.db as db
    problems = []
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        return [f"GDS top cells are {tops}, not {design}"]
    top = layout.cell(design)
    box = top.dbbox()
    print(f"GDS {path}: top {design}, {box.width():.2f} by {box.height():.2f} um")
    if size and (abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01):
        problems.append(f"GDS outline {box.width():.2f} by {box.height():.2f} um differs from the LEF's "
                        f"{size[0]} by {size[1]} um")
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for name in cells:
        if name not in placed:
            problems.append(f"GDS places no {name}")
            continue
        child = layout.cell(name)
        count = 0
        for layer in layout.layer_indexes():
            iterator = child.begin_shapes_rec(layer)
            while not iterator.at_end() and count < 1000:
                count += 1
                iterator.next()
        print(f"GDS {name}: {placed[name]} placed, {child.dbbox().width():.2f} by {child.dbbox().height():.2f} um, "
              f"{'at least ' if count >= 1000 else ''}{count} shapes")
        if count == 0:
            problems.append(f"GDS cell {name} is empty")
    return problems


# TIMING SESSION
def run_session(args, corner, mode, sdc, lef, liberty, stub, work):
    log = os.path.join(work, f"{mode}_{corner}.log")
    written = os.path.join(work, f"{mode}_{corner}_read.sdc")
    environment = dict(os.environ,
                       HANDOFF_TECH_LEF=TECH_LEF, HANDOFF_LEF=lef, HANDOFF_STUB=stub, HANDOFF_TOP=f"{args.design}_chip",
                       HANDOFF_LIBERTY=f"{CELL_LIBERTY[corner]} {liberty}", HANDOFF_SDC=os.path.join(args.views, sdc),
                       HANDOFF_BOUNDARY=args.boundary or "", HANDOFF_WRITTEN_SDC=written,
                       CONSTRAINTS_DIR=args.views)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", os.path.join(HERE, "handoff_check.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=SESSION_TIMEOUT)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        text, status = "", f"time-out after {SESSION_TIMEOUT} s"
    with open(log, "w") as handle:
        handle.write(text)
    return status, text, log, written


# Ports with an external delay, the ports that each clock's external delays name, ports that a false path starts or ends
# at, and ports bounded by a maximum delay, in the SDC as the session wrote it back.
def read_exceptions(path):
    delayed, budgets, cut, bounded = set(), {}, set(), set()
    if not os.path.isfile(path):
        return delayed, budgets, cut, bounded
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        names = set()
        for group in re.findall(r"get_ports \{([^}]*)\}", line):
            names.update(group.split())
        if line.startswith(("set_input_delay", "set_output_delay")):
            delayed.update(names)
            for clock in re.findall(r"-clock \[get_clocks \{([^}]*)\}\]", line):
                budgets.setdefault(clock, set()).update(names)
        elif line.startswith("set_false_path") and "-hold" not in line and "-setup" not in line:
            cut.update(names)
        elif line.startswith("set_max_delay"):
            bounded.update(names)
    return delayed, budgets, cut, bounded


def judge_session(text, arrivals, written, views, tied):
    problems, rows = [], []

    # SDC commands that the stub cannot take, because they name objects inside the block
    for file, number, code in re.findall(r"^Error: (\S+), (\d+) (\S+)", text, re.M):
        path = os.path.join(views, file)
        command = ""
        if os.path.isfile(path):
            with open(path) as handle:
                lines = handle.read().splitlines()
            command = lines[int(number) - 1].strip() if int(number) <= len(lines) else ""
        print(f"   not applied ({code}), {file} line {number}: {command}")

    # check_setup
    # An asynchronous input that the SDC bounds by set_max_delay has no input delay by design, and the Liberty pin that
    # it reaches counts as unconstrained. A clock port has no external delay either. These items are excused, and so is
    # an output that a tie cell drives in the views' netlist, which has no arc to end at.
    delayed, budgets, cut, bounded = read_exceptions(written)
    sources = re.findall(r"^CLOCKPORT (\S+) (\S+)$", text, re.M)
    clock_ports = {port for port, clock in sources}
    excused = bounded | {f"u_block/{name}" for name in bounded} | clock_ports
    # A clock whose every external delay is cut by a false path times nothing in the mode. A latency that the chip
    # cannot derive for it (STA-1062) is excused, and so is its block pin where the model clocks that pin by itself.
    idle = {clock for clock, names in budgets.items() if names <= cut}
    unclocked = {f"u_block/{port}" for port, clock in sources if clock in idle}
    setup_text = text.split("CHECK SETUP BEGIN")[-1].split("CHECK SETUP END")[0] if "CHECK SETUP END" in text else None
    if setup_text is None:
        problems.append("check_setup did not run")
    else:
        sections = []
        for line in setup_text.splitlines():
            if not line.strip():
                continue
            if line.startswith((" ", "\t")) and sections:
                sections[-1][1].append(line.strip())
            else:
                sections.append((line.strip(), []))
        for header, items in sections:
            underived = re.search(r"STA-1062\] generated clock (\S+) ", header)
            if underived and underived.group(1) in idle and not items:
                print(f"   check_setup: {header} (excused, every budget against {underived.group(1)} is cut)")
                continue
            allowed = excused
            if "unconstrained endpoint" in header:
                allowed = excused | set(tied)
            elif "unclocked register/latch pin" in header:
                allowed = excused | unclocked
            kept = [item for item in items if item not in allowed]
            if items and not kept:
                print(f"   check_setup: {header} ({', '.join(items)}, excused)")
                continue
            print(f"   check_setup: {header}")
            for item in kept[:6]:
                print(f"   check_setup:   {item}")
            if len(kept) > 6:
                print(f"   check_setup:   and {len(kept) - 6} more")
            problems.append(f"check_setup: {header} {' '.join(kept[:8])}{' ...' if len(kept) > 8 else ''}")
        if not sections:
            print("   check_setup: clean")

    pin_arrival = {}
    for side, value in re.findall(r"^CLOCKPIN (max|min) (\S+)$", text, re.M):
        pin_arrival[side] = float(value)

    # PORTS
    ports = {}
    for name, direction, state in re.findall(r"^PORT (\S+) (\S+) (\S+)$", text, re.M):
        ports[name] = {"direction": direction, "state": state, "paths": []}
    for name, side, slack, start, end in re.findall(r"^PATH (\S+) (max|min) (\S+) (\S+) (\S+)$", text, re.M):
        ports[name]["paths"].append((side, float(slack), start, end))
    if not ports:
        problems.append("no port was reported")

    for name in sorted(ports):
        port = ports[name]
        if port["state"] == "unconnected":
            rows.append((name, port["direction"], "no pin on the block", "", "", ""))
            problems.append(f"port {name} reaches no pin of the block")
            continue
        if port["state"] == "clock":
            rows.append((name, port["direction"], "clock", "", "", ""))
            continue
        if port["state"] in ("0", "1"):
            rows.append((name, port["direction"], f"held at {port['state']}", "", "", ""))
            continue
        worst = {}
        for side, slack, start, end in port["paths"]:
            outside = start if port["direction"] == "input" else end
            offset = 0.0
            if arrivals.get(outside, 0.0) > 0:
                offset = pin_arrival.get(side, 0.0) + arrivals[outside]
            sign = -1 if (port["direction"] == "input") == (side == "max") else 1
            adjusted = slack + sign * offset
            if side not in worst or adjusted < worst[side][0]:
                worst[side] = (adjusted, outside)
        if not worst:
            if name in delayed and name in cut:
                rows.append((name, port["direction"], "budget cut by a false path", "", "", ""))
            elif name in tied:
                rows.append((name, port["direction"], f"tied to {tied[name][2]} by {tied[name][1]}", "", "", ""))
            else:
                rows.append((name, port["direction"], "not timed", "", "", ""))
                problems.append(f"port {name} has no timed path")
            continue
        setup = worst.get("max")
        hold = worst.get("min")
        clock = (setup or hold)[1]
        rows.append((name, port["direction"], "timed", clock,
                     f"{setup[0]:.3f}" if setup else "-", f"{hold[0]:.3f}" if hold else "-"))
        for label, figure in (("setup", setup), ("hold", hold)):
            if figure and figure[0] < 0:
                problems.append(f"{name} {label} slack {figure[0]:.3f} ns against {figure[1]}")
    return problems, rows, pin_arrival


def damage_netlist(source, target, tied):
    victim = sorted(tied)[0]
    instance, cell = tied[victim][:2]
    with open(source) as handle:
        text = handle.read()
    start = re.search(rf"\b{re.escape(cell)}\s+{re.escape(instance)}\s*\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"(\.\w+\s*\()\s*[^()\s]+\s*\)", r"\1)", text[start:end])
    with open(target, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    return victim, instance


def damage_lef(source, target, lef_pins):
    signals = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND", "CLOCK")]
    victim = sorted(signals)[len(signals) // 2]
    with open(source) as handle:
        text = handle.read()
    start = text.index(f"  PIN {victim}\n")
    end = text.index(f"  END {victim}\n", start) + len(f"  END {victim}\n")
    with open(target, "w") as handle:
        handle.write(text[:start] + text[end:])
    return victim


def main():
    parser = argparse.ArgumentParser(description="Load a level's hand-off views as a chip flow would.")
    parser.add_argument("design")
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--modes", nargs="+", required=True, help="MODE:SDC, with the SDC in the views folder")
    parser.add_argument("--boundary", help="Tcl read before each SDC, for clocks that the SDC defines inside")
    parser.add_argument("--gds-cells", nargs="*", default=[], help="cells that the GDS must place, not empty")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--work", required=True)
    parser.add_argument("--negative", action="store_true", help="load a copy of the LEF with one signal pin removed")
    parser.add_argument("--negative-tie", action="store_true",
                        help="read a copy of the netlist with the tie cell of one constant output disconnected")
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    problems = []

    modes = dict(pair.split(":", 1) for pair in args.modes)
    lef = os.path.join(args.views, f"{args.design}.lef")
    gds = os.path.join(args.views, f"{args.design}.gds")
    clock_file = os.path.join(args.views, f"{args.design}_clock.txt")
    netlist = os.path.join(args.views, f"{args.design}.v")
    liberty = {(mode, corner): os.path.join(args.views, f"{args.design}_{mode}_{corner}.lib")
               for mode in modes for corner in args.corners}
    needed = [lef, clock_file, netlist, TECH_LEF] + list(liberty.values()) + [CELL_LIBERTY[c] for c in args.corners] + \
        [os.path.join(args.views, sdc) for sdc in modes.values()]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"missing {path}")
        print("FAIL")
        sys.exit(1)
    if shutil.which("openroad") is None:
        print("openroad not found\nFAIL")
        sys.exit(1)
    os.makedirs(args.work, exist_ok=True)

    # LEF
    macro, size, lef_pins = read_lef(lef)
    if args.negative:
        damaged = os.path.join(args.work, f"{args.design}_damaged.lef")
        victim = damage_lef(lef, damaged, lef_pins)
        print(f"negative: pin {victim} removed in {damaged}")
        lef = damaged
        macro, size, lef_pins = read_lef(lef)
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    signals = {name: pin for name, pin in lef_pins.items() if name not in supplies}
    print(f"LEF {lef}: macro {macro}, {size[0]} by {size[1]} um, {len(signals)} signal pins, supplies {' '.join(supplies)}")
    if macro != args.design:
        problems.append(f"LEF macro is {macro}, not {args.design}")
    print("   Supply pins are compared by name only, because the Liberty views carry them as plain input pins.")

    # GDS
    if os.path.isfile(gds):
        problems += check_gds(gds, args.design, size, args.gds_cells)
    else:
        print(f"GDS {gds} missing")
        problems.append(f"missing {gds}")

    # NETLIST
    ties = read_tie_cells(CELL_LIBERTY[args.corners[0]])
    tied = read_tied_outputs(netlist, ties)
    if args.negative_tie:
        if not tied:
            print("negative: no output is tied, so there is nothing to disconnect")
            sys.exit(0)
        damaged = os.path.join(args.work, f"{args.design}_damaged.v")
        victim, instance = damage_netlist(netlist, damaged, tied)
        print(f"negative: tie cell {instance} of {victim} disconnected in {damaged}")
        netlist = damaged
        tied = read_tied_outputs(netlist, ties)
    print(f"netlist {netlist}: tie cells {' '.join(sorted(ties))}; outputs tied: "
          + (", ".join(f"{port} to {value} by {instance}" for port, (instance, cell, value) in sorted(tied.items()))
             or "none"))

    # LIBERTY
    arrivals = read_clock_file(clock_file)
    stub = os.path.join(args.work, f"{args.design}_chip.v")
    write_stub(stub, f"{args.design}_chip", args.design, signals)
    table = {}
    for mode, sdc in modes.items():
        for corner in args.corners:
            cell, liberty_pins = read_liberty(liberty[(mode, corner)])
            print(f"== {mode} {corner}: {liberty[(mode, corner)]}, cell {cell}, {len(liberty_pins)} pins")
            if cell != args.design:
                problems.append(f"{mode} {corner} Liberty cell is {cell}, not {args.design}")
            pin_problems = compare_pins(lef_pins, liberty_pins, f"{mode} {corner}")
            problems += pin_problems
            for line in pin_problems:
                print(f"   {line}")
            means = {clock: value for (name, at, clock), value in arrivals.items() if (name, at) == (mode, corner)}
            if not means:
                problems.append(f"no mean clock arrival for {mode} {corner} in {clock_file}")

            # TIMING
            status, text, log, written = run_session(args, corner, mode, sdc, lef, liberty[(mode, corner)], stub,
                                                     args.work)
            print(f"   {sdc}, log {log}")
            if status != 0 or "HANDOFF SESSION COMPLETE" not in text:
                problems.append(f"{mode} {corner}: the session ended with status {status} before its end")
                continue
            session_problems, rows, pin_arrival = judge_session(text, means, written, args.views, tied)
            print(f"   clock at the block's clock pin: late {pin_arrival.get('max')}, early {pin_arrival.get('min')} ns; "
                  "mean arrival inside: " + ", ".join(f"{clock} {value:.3f}" for clock, value in sorted(means.items())))
            problems += [f"{mode} {corner}: {line}" for line in session_problems]
            for row in rows:
                table.setdefault((mode, row[0]), {})[corner] = row

    # PORT TABLE
    for mode in modes:
        print(f"== {mode}: worst setup and hold slack (ns) of each port, counted from the mean clock arrival, "
              + " / ".join(args.corners))
        for (name_mode, name), by_corner in sorted(table.items()):
            if name_mode != mode:
                continue
            first = next(iter(by_corner.values()))
            if first[2] != "timed":
                print(f"   {name:24} {first[1]:6} {first[2]}")
                continue
            figures = "  ".join(f"{by_corner[c][4]:>7} {by_corner[c][5]:>7}" if c in by_corner else " " * 15
                                for c in args.corners)
            print(f"   {name:24} {first[1]:6} {first[3]:10} {figures}")

    for line in problems:
        print(f"problem: {line}")
    print(f"FAIL: {len(problems)} problems" if problems else "PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
