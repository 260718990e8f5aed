import argparse
import re
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from check import read_marker  # noqa: E402

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
STACK = [("GatPoly", (5, 0)), ("Cont", (6, 0)), ("Metal1", (8, 0)), ("Via1", (19, 0)), ("Metal2", (10, 0)),
         ("Via2", (29, 0)), ("Metal3", (30, 0)), ("Via3", (49, 0)), ("Metal4", (50, 0)), ("Via4", (66, 0)),
         ("Metal5", (67, 0)), ("TopVia1", (125, 0)), ("TopMetal1", (126, 0)), ("TopVia2", (133, 0)),
         ("TopMetal2", (134, 0))]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--top", default="ifp_tile_pins", help="wrapper cell")
parser.add_argument("--work", default="build/own_checks/antenna_tile_pins")
parser.add_argument("--length", type=float, default=1500.0, help="um of wire beyond the tile's edge")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--minutes", type=float, default=120)
args = parser.parse_args()


def fail(message):
    print(f"TILE PINS FAIL: {message}")
    sys.exit(1)


gds, lef = Path(args.gds).resolve(), Path(args.lef).resolve()
for path in (gds, lef):
    if not path.is_file():
        fail(f"no file at {path}")
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# ABSTRACT
text = lef.read_text(errors="replace")
macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M)
if not macro:
    fail(f"no MACRO in {lef}")
tile, body = macro.group(1), macro.group(2)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
if not size:
    fail(f"{tile} has no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
    name, lines = pin.group(1), pin.group(2)
    direction = re.search(r"DIRECTION\s+(\w+)", lines)
    use = re.search(r"USE\s+(\w+)", lines)
    if not direction:
        fail(f"pin {name} has no DIRECTION in {lef}")
    if direction.group(1) != "INPUT" or (use and use.group(1) != "SIGNAL"):
        continue
    shapes, layer = [], None
    for line in lines.splitlines():
        if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
            layer = found.group(1)
        elif found := re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line):
            shapes.append((layer, *map(float, found.groups())))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            fail(f"pin {name} has a {line.split()[0]} shape, which this check does not draw")
    if not shapes:
        fail(f"input {name} has no RECT in {lef}")
    pins[name] = shapes
if not pins:
    fail(f"{tile} has no input pin in {lef}")
names = sorted(pins)
print(f"{tile}: {width:g} x {height:g} um, {len(pins)} inputs ({lef.name})")


# WIRES
# Each input gets one straight wire from its shape on the outline, as wide as the shape across the wire. It covers the
# pin shape so that it joins the pin's metal, and runs the given length beyond the outline.
def wire(name):
    for layer, left, bottom, right, top in pins[name]:
        if layer not in LAYERS:
            fail(f"pin {name} is on {layer}, which is not a routing layer")
        if left <= 0:
            return layer, db.DBox(-args.length, bottom, right, top)
        if right >= width:
            return layer, db.DBox(left, bottom, width + args.length, top)
        if bottom <= 0:
            return layer, db.DBox(left, -args.length, right, top)
        if top >= height:
            return layer, db.DBox(left, bottom, right, height + args.length)
    fail(f"pin {name} has no shape on the outline of {tile}")


layout = db.Layout()
try:
    layout.read(str(gds))
except RuntimeError as error:
    fail(f"cannot read {gds}: {str(error).splitlines()[0]}")
block = layout.cell(tile)
if block is None:
    fail(f"{gds} holds no cell {tile}")
outline = db.DBox(0, 0, width, height)
if not block.dbbox().inside(outline.enlarged(0.01, 0.01)):
    fail(f"{tile} in {gds} spans {block.dbbox()}, outside the abstract's outline {outline}")
wrapper = layout.create_cell(args.top)
wrapper.insert(db.DCellInstArray(block.cell_index(), db.DTrans())).set_property(1, "u_tile")
wires = {}
for name in names:
    layer, box = wire(name)
    pin_box = box & outline
    metal = db.Region(block.begin_shapes_rec_touching(layout.layer(*LAYERS[layer]), pin_box))
    if metal.interacting(db.Region(pin_box.to_itype(layout.dbu))).is_empty():
        fail(f"pin {name} has no {layer} under its abstract shape {pin_box} in {gds.name}")
    wrapper.shapes(layout.layer(*LAYERS[layer])).insert(box)
    wires[name] = (layer, box)
layers = sorted({layer for layer, _ in wires.values()})
print(f"{len(wires)} wires of {args.length:g} um on {', '.join(layers)}")

wrapped = work / f"{args.top}.gds"
options = db.SaveLayoutOptions()
options.select_cell(wrapper.cell_index())
layout.write(str(wrapped), options)
print(f"wrote {wrapped}")

# STRICT DECK
start = time.time()
deck = [sys.executable, str(HERE / "check.py"), str(wrapped), "--top", args.top, "--work", str(work / "deck"),
        "--threads", str(args.threads), "--minutes", str(args.minutes), "--shown", "0"]
result = subprocess.run(deck, capture_output=True, text=True)
minutes = (time.time() - start) / 60
(work / "check.out").write_text(result.stdout + result.stderr)
summary = (result.stdout.splitlines() or [""])[0]
if result.returncode == 0 and summary.startswith(f"ANTENNA PASS {args.top}:"):
    print(f"TILE PINS PASS: {len(wires)} inputs on {args.length:g} um wires, no net over the limit "
          f"({gds.name}, deck {minutes:.1f} min)")
    sys.exit(0)
if result.returncode != 1 or not re.match(rf"ANTENNA FAIL {re.escape(args.top)}: \d+ net\(s\) over the limit", summary):
    fail(f"the strict deck did not run to a verdict (exit {result.returncode}): "
         f"{summary or (result.stderr.splitlines() or ['no output'])[-1]}")

# MARKERS
# Markers in one cell with the same ratios by layer are one net, as in the deck's own report.
report = work / "deck" / f"{args.top}.lyrdb"
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no readable report: {error}")
markers = []
for item in root.iterfind("items/item"):
    marker = read_marker(item, args.top)
    if not marker["points"] or layout.cell(marker["cell"]) is None:
        fail(f"unreadable marker in {report}: {ElementTree.tostring(item, encoding='unicode')[:200]}")
    markers.append(marker)
if not markers:
    fail(f"the deck reported nets over the limit, but {report} holds no marker")

# NETS OF THE WIRES
# The marked gates are traced back to the wires through the deck's layer stack. A gate inside a cell is probed there
# and followed up through the pins of each instance above it.
netlist_start = time.time()
extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, wrapper, []))
extractor.threads = args.threads
regions = {name: extractor.make_layer(layout.layer(*spec), name) for name, spec in STACK}
for (lower, _), (upper, _) in zip(STACK, STACK[1:]):
    extractor.connect(regions[lower])
    extractor.connect(regions[lower], regions[upper])
extractor.connect(regions[STACK[-1][0]])
extractor.extract_netlist()


def top_net(region, point):
    path = []
    net = extractor.probe_net(region, point, path)
    if net is None:
        return None
    for instance in reversed(path):
        above = None
        for pin in net.each_pin():
            above = instance.net_for_pin(pin.pin_id())
            if above is not None:
                break
        if above is None:
            return None
        net = above
    return net.cluster_id


pin_of = {}
for name, (layer, box) in wires.items():
    net = top_net(regions[layer], box.center())
    if net is None:
        fail(f"the wire on {name} is on no net")
    if net in pin_of:
        fail(f"the wires on {pin_of[net]} and {name} are one net")
    pin_of[net] = name
print(f"traced {len(pin_of)} wire nets ({(time.time() - netlist_start) / 60:.1f} min)")


# VERDICT
# A marker in a cell placed once (the tile) is moved into the wrapper's coordinates before it is probed.
def in_wrapper(marker):
    xs, ys = zip(*marker["points"])
    point = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    cell = layout.cell(marker["cell"])
    while cell.cell_index() != wrapper.cell_index():
        parents = list(cell.each_parent_inst())
        if len(parents) != 1:
            return None
        point = parents[0].dinst().cplx_trans * point
        cell = layout.cell(parents[0].parent_cell_index())
    return point


failed, own = {}, {}
for marker in markers:
    point = in_wrapper(marker)
    name = pin_of.get(top_net(regions["GatPoly"], point)) if point is not None else None
    if name:
        group = failed.setdefault(name, {"rules": {}, "at": point})
    else:
        group = own.setdefault((marker["cell"], marker["layers"]), {"rules": {}, "at": point, "cell": marker["cell"]})
    group["rules"][marker["rule"]] = marker["ratio"]


# The leaf cell whose gate lies at a point, with the instances above it. The flow's GDS keeps each instance's name in
# its property 1.
def gate_cell(point):
    gatpoly = layout.find_layer(*STACK[0][1])
    spot = db.DBox(point.x - 0.01, point.y - 0.01, point.x + 0.01, point.y + 0.01).to_itype(layout.dbu)
    walk = db.RecursiveInstanceIterator(layout, wrapper, spot, True)
    while not walk.at_end():
        leaf = walk.inst_cell()
        if not leaf.child_cells() and not leaf.bbox_per_layer(gatpoly).empty():
            path = [*walk.path(), walk.current_inst_element()]
            return " > ".join(f"{step.inst().property(1) or '?'} ({layout.cell(step.inst().cell_index).name})"
                              for step in path)
        walk.next()
    return "no cell found"


def worst(group):
    return max((value for value in group["rules"].values() if value is not None), default=0.0)


def rules(group):
    return ", ".join(sorted(group["rules"]))


print(f"deck {minutes:.1f} min: {len(failed)} of {len(wires)} inputs over the limit, {len(own)} other nets")
for name in sorted(failed, key=lambda key: (-worst(failed[key]), key)):
    print(f"  {name}: ratio {worst(failed[name]):.1f} ({rules(failed[name])})")
for group in sorted(own.values(), key=worst, reverse=True):
    where = f" at ({group['at'].x:.2f}, {group['at'].y:.2f})" if group["at"] is not None else ""
    cell = gate_cell(group["at"]) if group["at"] is not None else "?"
    print(f"  net in {group['cell']}{where} on no input: ratio {worst(group):.1f} ({rules(group)})\n    {cell}")
if failed:
    print(f"TILE PINS FAIL: {len(failed)} of {len(wires)} inputs over the limit: {' '.join(sorted(failed))}")
else:
    print(f"TILE PINS FAIL: no input over the limit, but {len(own)} other nets are")
sys.exit(1)
