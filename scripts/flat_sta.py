import os
import re
import shutil
import subprocess
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE_RESULTS = os.path.join(ROOT, "build", "ifp_tile", "results", "ihp-sg13g2", "ifp_tile", "eco4")
ARRAY_RESULTS = os.path.join(ROOT, "build", "ifp_array", "results", "ihp-sg13g2", "ifp_array", "base")
# Sign-off's names of the corners, which its parasitics files carry.
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]

# The SPEF reader's warnings for a node whose instance, pin or net it can't find. A netlist that leaves out the
# antenna diodes, and tie cells named like their nets, give thousands of them. They are counted, and every other
# warning fails the run.
SPEF_NAMES = {"1648", "1650", "1652"}


def add_design_arguments(parser, work):
    parser.add_argument("--top-netlist", default=os.path.join(ARRAY_RESULTS, "6_final.v"))
    parser.add_argument("--top-spef", default=os.path.join(ARRAY_RESULTS, "6_final.spef"),
                        help="{corner} stands for sign-off's corner name, such as slow_1p08V_125C")
    parser.add_argument("--tile-netlist", default=os.path.join(TILE_RESULTS, "6_final.v"))
    parser.add_argument("--tile-spef", default=os.path.join(TILE_RESULTS, "6_final.spef"))
    parser.add_argument("--top-sdc", help="sign-off's effective SDC of each mode and corner, from which the port "
                        "budgets take sign-off's reference register for clk; {mode} and {corner} stand for the mode "
                        "and sign-off's corner name")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts_dev", "sta", work))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one sta session")


def inputs(args, corner):
    paths = {
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_TILE_NETLIST": args.tile_netlist,
        "FLAT_TILE_SPEF": args.tile_spef,
    }
    return {key: os.path.abspath(path.replace("{corner}", CORNERS[corner])) for key, path in paths.items()}


def missing_inputs(args, corners, modes=()):
    paths = {path for corner in corners for path in inputs(args, corner).values()}
    if args.top_sdc:
        paths |= {effective_sdc(args, mode, corner) for corner in corners for mode in modes}
    return [f"missing input {path}" for path in sorted(paths) if not os.path.isfile(path)]


# PORT REFERENCE
# The project's SDC counts the port budgets from the clk register nearest the mean arrival. Read flat, that mean
# would take in the tiles' registers as well, where sign-off and the hand-off views, with the tile as a block, count
# only the top's own registers. With --top-sdc the session takes the reference register that sign-off chose for the
# mode and corner from its effective SDC.
def effective_sdc(args, mode, corner):
    return os.path.abspath(args.top_sdc.replace("{mode}", mode).replace("{corner}", CORNERS[corner]))


def reference_pin(args, mode, corner):
    path = effective_sdc(args, mode, corner)
    with open(path) as handle:
        found = re.search(r"-clock \[get_clocks \{clk\}\] .*-reference_pin \[get_pins \{([^}]+)\}\]", handle.read())
    if found is None:
        raise SystemExit(f"FAIL no reference pin for clk in {path}")
    return found.group(1)


def mode_constraints(mode):
    with open(os.path.join(ROOT, "signoff", "ifp_array.toml"), "rb") as handle:
        config = tomllib.load(handle)
    for entry in config.get("mode", []):
        if entry["name"] == mode:
            return os.path.join(ROOT, *entry["sdc"][0].split("/"))
    raise SystemExit(f"FAIL mode {mode} is not a mode of the top's sign-off configuration")


def run_session(script, corner, mode, args, reports):
    shutil.rmtree(reports, ignore_errors=True)
    os.makedirs(reports)
    environment = dict(os.environ)
    environment.update(inputs(args, corner))
    environment.update({"FLAT_CORNER": corner, "FLAT_SDC": mode_constraints(mode), "FLAT_ROOT": ROOT, "FLAT_REPORTS": reports})
    environment.pop("FLAT_CLOCK_REFERENCE", None)
    if args.top_sdc:
        environment["FLAT_CLOCK_REFERENCE"] = reference_pin(args, mode, corner)
    log = os.path.join(reports, "sta.log")
    command = ["sta", "-threads", "2", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", script)]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log) as handle:
        return status, handle.read(), log


def design_findings(text):
    """Figures and faults of loading the flat design, from a session's log."""
    failures = []
    linked = re.search(r"^linked (\d+) leaf instances, (\d+) unlinked$", text, re.M)
    if linked is None:
        failures.append("no link summary in the log")
    elif int(linked.group(2)):
        failures.append(f"{linked.group(2)} instances are not linked to a cell")
    tiles = re.search(r"^tiles (\d+): (.*)$", text, re.M)
    if tiles is None or tiles.group(2).split() != TILES:
        failures.append(f"tile instances are {tiles.group(2) if tiles else 'not listed'}, wanted {' '.join(TILES)}")
    annotation = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", text, re.M)
    loaded = re.search(r"^unannotated loaded drivers (\d+)$", text, re.M)
    if annotation is None or partial is None or loaded is None:
        failures.append("no parasitic annotation summary in the log")
    elif int(loaded.group(1)):
        failures.append(f"{loaded.group(1)} drivers of loaded nets have no parasitics")
    for line in re.findall(r"^Error.*$", text, re.M):
        failures.append(f"tool error: {line}")
    warnings = {}
    others = {}
    for line in re.findall(r"^Warning.*$", text, re.M):
        code = re.match(r"Warning (\d+):", line)
        key = code.group(1) if code else line
        if key in SPEF_NAMES:
            warnings[key] = warnings.get(key, 0) + 1
        else:
            others.setdefault(key, []).append(line)
    for lines in others.values():
        failures.append(f"tool warning, {len(lines)} times: {lines[0]}")
    summary = {
        "leaf instances": linked.group(1) if linked else "?",
        "unannotated drivers": annotation.group(1) if annotation else "?",
        "partially unannotated drivers": partial.group(1) if partial else "?",
        "warnings": ", ".join(f"{count} of {code}" for code, count in sorted(warnings.items())) or "none",
    }
    return failures, summary


def add_capacitance(source, target, instance, pin, picofarads):
    """Copy a SPEF with a grounded capacitor added at one instance pin; returns the net's name."""
    with open(source) as handle:
        lines = handle.readlines()
    names = {}
    scale = 1.0
    for line in lines:
        unit = re.match(r"\*C_UNIT\s+(\S+)\s+(\w+)", line)
        if unit:
            scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[unit.group(2).upper()]
        mapping = re.match(r"(\*\d+)\s+(\S+)$", line.strip())
        if mapping:
            names.setdefault(mapping.group(2).replace("\\", ""), mapping.group(1))
        if line.startswith("*D_NET"):
            break
    reference = names.get(instance, instance)
    node = f"{reference}:{pin}"

    net = None
    inside = None
    last_cap = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            inside = line.split()[1]
            last_cap = None
        elif line.startswith("*I ") and line.split()[1].replace("\\", "") == node:
            net = inside
        elif net is not None and inside == net and re.match(r"\d+\s", line):
            last_cap = index
        elif net is not None and inside == net and line.startswith(("*RES", "*END")):
            break
    if net is None or last_cap is None:
        raise SystemExit(f"FAIL no net with a capacitance section reaches {instance}/{pin} in {source}")
    number = int(lines[last_cap].split()[0]) + 1
    lines.insert(last_cap + 1, f"{number} {node} {picofarads / scale:g}\n")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return next((name for name, ref in names.items() if ref == net), net).replace("\\", "")
