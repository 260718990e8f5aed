#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_sta

# The damaged copy loads the broadcast net into tile 0 with 50 pF, which no timed path across the boundary survives.
DAMAGE = ("u_tile0", "coef_data[0]", 50.0)


def read_list(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the flat array, tiles included, one corner.")
    parser.add_argument("corner", choices=flat_sta.CORNERS)
    parser.add_argument("modes", nargs="*", default=["func", "shift"])
    parser.add_argument("--negative", action="store_true", help="time a copy of the top SPEF with a loaded tile input")
    flat_sta.add_design_arguments(parser, "flat_timing")
    args = parser.parse_args()

    failures = flat_sta.missing_inputs(args, [args.corner], args.modes)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    os.makedirs(args.work, exist_ok=True)

    # NEGATIVE COPY
    if args.negative:
        damaged = os.path.join(args.work, "negative_top.spef")
        instance, pin, load = DAMAGE
        source = flat_sta.inputs(args, args.corner)["FLAT_TOP_SPEF"]
        net = flat_sta.add_capacitance(source, damaged, instance, pin, load)
        print(f"negative: {load:g} pF added on net {net} at {instance}/{pin} in {damaged}")
        args.top_spef = damaged
        os.environ["FLAT_THROUGH"] = f"{instance}/{pin}"

    # SESSIONS
    results = {}
    for mode in args.modes:
        reports = os.path.join(args.work, f"{args.corner}_{mode}")
        status, text, log = flat_sta.run_session("flat_timing.tcl", args.corner, mode, args, reports)
        problems, summary = flat_sta.design_findings(text)
        print(f"== {args.corner} {mode}: {log}")
        print(f"   {summary['leaf instances']} leaf instances, {summary['unannotated drivers']} unannotated and "
              f"{summary['partially unannotated drivers']} partially unannotated drivers, SPEF reader warnings {summary['warnings']}")
        if status != 0:
            problems.append(f"sta ended with status {status}")
        if "flat timing session complete" not in text:
            problems.append("the session did not reach its end")
        for check in ("setup", "hold"):
            match = re.search(rf"^{check} wns (\S+) tns (\S+) failing (\d+)$", text, re.M)
            if match is None:
                problems.append(f"no {check} figures in the log")
                continue
            try:
                worst, total, count = float(match.group(1)), float(match.group(2)), int(match.group(3))
            except ValueError:
                problems.append(f"{check} figures not read: {match.group(0)}")
                continue
            print(f"   {check:5} WNS {worst:8.3f} ns  TNS {total:10.3f} ns  {count} failing endpoints")
            if worst > 1e6:
                problems.append(f"no {check} path is timed")
            elif worst < 0:
                problems.append(f"{check} WNS {worst:.3f} ns, TNS {total:.3f} ns on {count} endpoints")
        worst_paths = text.split("\nthrough ")[0]
        summary_paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Type: (\w+).*?^\s+(-?[\d.]+)\s+slack",
                                   worst_paths, re.M | re.S)
        for start, end, side, value in summary_paths:
            print(f"   worst {'setup' if side == 'max' else 'hold'} path {value} ns: {start} to {end}")
        through = re.search(r"^through (\S+) setup (\S+) hold (\S+)$", text, re.M)
        if args.negative:
            print(f"   slack through the damaged pin: {through.group(0) if through else 'not reported'}")
        for name in re.findall(r"^unconstrained endpoint (\S+) is not an endpoint by that name$", text, re.M):
            problems.append(f"unconstrained endpoint {name} not matched to an endpoint")
        unconstrained = read_list(os.path.join(reports, "unconstrained.txt"))
        untimed = read_list(os.path.join(reports, "untimed.txt"))
        if unconstrained is None or untimed is None:
            problems.append("endpoint lists were not written")
        results[mode] = (problems, unconstrained or set(), untimed or set())

    # UNCONSTRAINED ENDPOINTS
    # An endpoint that one mode leaves unconstrained passes only if another mode of this run times it, as in sign-off.
    for mode, (problems, unconstrained, _) in results.items():
        others = [untimed for other, (_, _, untimed) in results.items() if other != mode]
        loose = sorted(pin for pin in unconstrained if all(pin in untimed for untimed in others))
        covered = len(unconstrained) - len(loose)
        print(f"   {mode}: {len(unconstrained)} unconstrained endpoints, {covered} of them timed in another mode")
        if loose:
            problems.append(f"{len(loose)} endpoints are unconstrained in {mode} and timed in no other mode, "
                            f"such as {', '.join(loose[:5])}")
        for problem in problems:
            print(f"FAIL {args.corner} {mode}: {problem}")
            failures.append(problem)

    modes = " and ".join(args.modes)
    if failures:
        print(f"FAIL flat timing at {args.corner} in {modes}: {len(failures)} faults")
        sys.exit(1)
    print(f"PASS flat timing at {args.corner} in {modes}: setup and hold met, every endpoint constrained")


if __name__ == "__main__":
    main()
