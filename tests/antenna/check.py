import argparse
import re
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
DECK = ROOT / "signoff/decks/antenna_strict.drc"
LAST_RULE = "Ant.i"  # the kit deck's last rule: its category shows that the run reached the end
GATPOLY = (5, 0)
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
              "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"ANTENNA FAIL {args.top}: {message}")
    sys.exit(1)


# MARKERS
# A marker of the deck's report: its rule, its cell (the top where none is given), its ratios by layer and the
# points of its gate shape.
def read_marker(item, top):
    rule, cell = item.findtext("category", "").strip("'\""), (item.findtext("cell") or top).split(":")[0]
    shape, ratios = None, {}
    for value in item.iterfind("values/value"):
        entry = value.text or ""
        if ratio := re.match(r"\[#(\w+)\] float: (\S+)", entry):
            ratios[ratio.group(1)] = float(ratio.group(2))
        elif not entry.startswith("["):
            shape = entry
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape or "")]
    layers = tuple(sorted((name, value) for name, value in ratios.items() if name.endswith("_ratio")))
    return {"rule": rule, "cell": cell, "shape": shape, "points": points, "layers": layers,
            "ratio": ratios.get(CUMULATIVE.get(rule.split("_", 1)[-1]))}


# PLACES
# A net is named by the leaf cells that hold its gates, with the instances above them, and by the instances of the
# cell that it lies in. The flow's GDS keeps each instance's name in its property 1.
def places(layout, cell, box):
    gatpoly = layout.find_layer(*GATPOLY)
    centre = db.DBox(*box).center()
    area = db.DBox(centre.x - 0.01, centre.y - 0.01, centre.x + 0.01, centre.y + 0.01).to_itype(layout.dbu)
    found = set()
    walk = db.RecursiveInstanceIterator(layout, layout.cell(cell), area, True)
    while not walk.at_end():
        leaf = walk.inst_cell()
        if not leaf.child_cells() and gatpoly is not None and not leaf.bbox_per_layer(gatpoly).empty():
            spot = (walk.dtrans() * walk.inst_dtrans()).disp
            path = [*walk.path(), walk.current_inst_element()]
            names = [f"{step.inst().property(1) or '?'} ({layout.cell(step.inst().cell_index).name})" for step in path]
            found.add(" > ".join(names) + f" at ({spot.x:.2f}, {spot.y:.2f})")
        walk.next()
    return sorted(found)


def instances(layout, cell):
    names = []
    for parent in layout.cell(cell).each_parent_inst():
        names.append(f"{parent.child_inst().property(1) or '?'} in {layout.cell(parent.parent_cell_index()).name}")
    return names


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", default="build/own_checks/antenna")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=240)
    parser.add_argument("--shown", type=int, default=40, help="nets listed with their cells")
    args = parser.parse_args()

    # RUN
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no layout at {gds}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report, log = work / f"{args.top}.lyrdb", work / f"{args.top}.log"
    report.unlink(missing_ok=True)
    argv = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={args.top}",
            "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    start = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(argv, stdout=output, stderr=subprocess.STDOUT, timeout=args.minutes * 60).returncode
        except subprocess.TimeoutExpired:
            fail(f"the deck had not finished after {args.minutes:g} minutes; see {log}")
    minutes = (time.time() - start) / 60
    text = log.read_text(errors="replace")
    if code != 0:
        errors = [line.strip() for line in text.splitlines() if "ERROR" in line][:3] or text.splitlines()[-3:]
        fail(f"klayout ended with {code}: {' | '.join(errors)}; see {log}")
    if f"Executing rule {LAST_RULE}" not in text:
        fail(f"the deck stopped before {LAST_RULE}; see {log}")

    # REPORT
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report: {error}")
    if root.findtext("top-cell") != args.top:
        fail(f"{report} reports on {root.findtext('top-cell')!r}, not {args.top}")
    limits = {}
    for category in root.iterfind(".//categories/category"):
        limit = re.search(r"(?:=|:) *([\d.]+?)\.?\s*$", category.findtext("description") or "")
        limits[category.findtext("name")] = float(limit.group(1)) if limit else None
    if LAST_RULE not in limits or not any(rule.startswith("Ant.b_") for rule in limits):
        fail(f"{report} lacks the kit's rules ({len(limits)} categories)")
    rank = {rule: at for at, rule in enumerate(limits)}

    # NETS
    # Every rule marks the gates of a net, with the net's ratios. Markers in one cell with the same ratio by layer are
    # one net. A net that lies within a cell, such as the tile, is marked once in that cell's own coordinates.
    nets = {}
    for item in root.iterfind("items/item"):
        marker = read_marker(item, args.top)
        if marker["rule"] not in rank or not marker["points"]:
            fail(f"unreadable marker: {ElementTree.tostring(item, encoding='unicode')[:300]}")
        cell, layers = marker["cell"], marker["layers"]
        net = nets.setdefault((cell, layers or (marker["rule"], marker["shape"])),
                              {"rules": {}, "gates": set(), "layers": layers, "cell": cell})
        net["rules"][marker["rule"]] = marker["ratio"]
        net["gates"].add(tuple(marker["points"]))

    if not nets:
        print(f"ANTENNA PASS {args.top}: no marker in {len(limits)} rules "
              f"({gds.name}, {minutes:.1f} min; report {report})")
        sys.exit(0)

    broken = sorted({rule for net in nets.values() for rule in net["rules"]}, key=rank.get)
    print(f"ANTENNA FAIL {args.top}: {len(nets)} net(s) over the limit in {len(broken)} rule(s) "
          f"({gds.name}, {minutes:.1f} min; report {report})")
    for rule in broken:
        print(f"  {rule}: {sum(rule in net['rules'] for net in nets.values())} net(s), limit {limits[rule]:g}")

    order = sorted(nets.values(), key=lambda net: (min(rank[rule] for rule in net["rules"]),
                                                   -max((value or 0 for value in net["rules"].values()), default=0)))
    shown = order[: args.shown]
    boxes = []
    for net in shown:
        first = sorted(net["gates"])[0]
        xs, ys = [x for x, _ in first], [y for _, y in first]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    layout = db.Layout()
    layout.read(str(gds))
    for net, box in zip(shown, boxes):
        rules = sorted(net["rules"], key=rank.get)
        ratio = net["rules"][rules[0]]
        figure = f"ratio {ratio:.1f} against {limits[rules[0]]:g}" if ratio is not None else "no ratio"
        where = "" if net["cell"] == args.top else f" of {net['cell']} ({', '.join(instances(layout, net['cell']))})"
        print(f"  {rules[0]} ({figure}, {len(rules) - 1} more rules), {len(net['gates'])} gate shapes{where},"
              f" first at ({box[0]:.2f}, {box[1]:.2f})")
        if net["layers"]:
            print("    by layer: " + ", ".join(f"{name.removesuffix('_ratio')} {value:.1f}"
                                             for name, value in net["layers"] if value > 0))
        for cell in places(layout, net["cell"], box):
            print(f"    {cell}")
    if len(order) > len(shown):
        print(f"  and {len(order) - len(shown)} more nets in {report}")
    sys.exit(1)
