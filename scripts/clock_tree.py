#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_sta

MAX_INSERTION = 5.1   # ns, from the clk port to any sink
MAX_SKEW = 0.7        # ns, latest less earliest sink of one clock
CLOCKS = ["clk", "clk_axil"]
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}

# The damaged copy loads tile 3's gated clock with 5 pF, which makes every sink in that tile late.
DAMAGE = ("u_tile3", "clk", 5.0)


def read_arrivals(path):
    sinks = []
    unclocked = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"FAIL unparsed line in {path}: {line.strip()}")
            clock, time, kind, _, pin = fields
            if clock == "none":
                unclocked.append(pin)
                continue
            sinks.append((clock, float(time), kind, pin))
    return sinks, unclocked


def group(pin, kind):
    if kind == "sram":
        return "SRAM clock pins"
    match = re.match(r"(u_tile\d+)/", pin)
    return f"{match.group(1)} registers" if match else "top registers"


def judge(sinks, unclocked, tree_cells):
    problems = []
    for clock in CLOCKS:
        counted = [(time, pin, kind) for name, time, kind, pin in sinks if name == clock and kind != "divider"]
        if not counted:
            problems.append(f"{clock} reaches no sink")
            continue
        latest = max(counted)
        earliest = min(counted)
        skew = latest[0] - earliest[0]
        print(f"   {clock}: {len(counted)} sinks, insertion {earliest[0]:.3f} to {latest[0]:.3f} ns, skew {skew:.3f} ns")
        print(f"      latest   {latest[0]:.3f} ns {latest[1]}")
        print(f"      earliest {earliest[0]:.3f} ns {earliest[1]}")
        groups = {}
        for time, pin, kind in counted:
            groups.setdefault(group(pin, kind), []).append(time)
        for name in sorted(groups):
            times = groups[name]
            print(f"      {name:16} {len(times):6} sinks  {min(times):.3f} to {max(times):.3f} ns")
        if latest[0] > MAX_INSERTION:
            problems.append(f"{clock} insertion {latest[0]:.3f} ns at {latest[1]} (at most {MAX_INSERTION})")
        if skew > MAX_SKEW:
            problems.append(f"{clock} skew {skew:.3f} ns, {earliest[1]} to {latest[1]} (at most {MAX_SKEW})")
    dividers = [(clock, time, pin) for clock, time, kind, pin in sinks if kind == "divider"]
    if len(dividers) != 1:
        problems.append(f"the divider flop's clock pin has {len(dividers)} arrivals, wanted one on clk")
    for clock, time, pin in dividers:
        print(f"   divider flop, left out of the skew: {clock} {time:.3f} ns at {pin}")
    others = sorted({clock for clock, _, _, _ in sinks} - set(CLOCKS))
    if others:
        problems.append(f"sinks on clocks other than {' and '.join(CLOCKS)}: {', '.join(others)}")
    if unclocked:
        problems.append(f"{len(unclocked)} register or SRAM clock pins get no clock, such as {', '.join(unclocked[:5])}")
    for cell, count in tree_cells.items():
        print(f"   {count} {cell} pass the clock on and count as tree cells")
        if cell not in CLOCK_GATES:
            problems.append(f"{count} {cell} pass a clock on, so they would be left out as sinks")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Flat clock insertion delay and skew over every register and SRAM clock pin.")
    parser.add_argument("corners", nargs="*", help="slow, typ or fast; all three when none is given")
    parser.add_argument("--negative", action="store_true", help="measure a copy of the top SPEF with a loaded tile clock")
    flat_sta.add_design_arguments(parser, "clock_tree")
    args = parser.parse_args()
    args.corners = args.corners or list(flat_sta.CORNERS)
    unknown = [corner for corner in args.corners if corner not in flat_sta.CORNERS]
    if unknown:
        raise SystemExit(f"FAIL unknown corners {', '.join(unknown)}, wanted some of {', '.join(flat_sta.CORNERS)}")

    failures = flat_sta.missing_inputs(args, args.corners, ["func"])
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    os.makedirs(args.work, exist_ok=True)

    for corner in args.corners:
        settings = argparse.Namespace(**vars(args))

        # NEGATIVE COPY
        if args.negative:
            damaged = os.path.join(args.work, f"negative_top_{corner}.spef")
            instance, pin, load = DAMAGE
            source = flat_sta.inputs(args, corner)["FLAT_TOP_SPEF"]
            net = flat_sta.add_capacitance(source, damaged, instance, pin, load)
            print(f"negative: {load:g} pF added on net {net} at {instance}/{pin} in {damaged}")
            settings.top_spef = damaged

        # SESSION
        reports = os.path.join(args.work, corner)
        arrivals = os.path.join(reports, "arrivals.txt")
        status, text, log = flat_sta.run_session("clock_tree.tcl", corner, "func", settings, reports)
        problems, summary = flat_sta.design_findings(text)
        print(f"== {corner} func: {log}")
        print(f"   {summary['leaf instances']} leaf instances, {summary['unannotated drivers']} unannotated and "
              f"{summary['partially unannotated drivers']} partially unannotated drivers, SPEF reader warnings {summary['warnings']}")
        if status != 0:
            problems.append(f"sta ended with status {status}")
        if "clock tree session complete" not in text or not os.path.isfile(arrivals):
            problems.append("the session did not reach its end")
        else:
            divider = re.search(r"^divider (\S+) (\S+)$", text, re.M)
            print(f"   divider flop {divider.group(1)} ({divider.group(2)})" if divider else "   divider flop not found")
            tree_cells = {cell: int(count) for cell, count in re.findall(r"^tree cell (\S+) (\d+)$", text, re.M)}
            sinks, unclocked = read_arrivals(arrivals)
            problems += judge(sinks, unclocked, tree_cells)
        for problem in problems:
            print(f"FAIL {corner}: {problem}")
            failures.append(problem)

    corners = ", ".join(args.corners)
    if failures:
        print(f"FAIL clock insertion and skew at {corners}: {len(failures)} faults")
        sys.exit(1)
    print(f"PASS clock insertion and skew at {corners}: at most {MAX_INSERTION} ns and {MAX_SKEW} ns on every clock")


if __name__ == "__main__":
    main()
