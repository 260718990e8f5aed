import argparse
import re
import sys

import odb

FAULTS = {
    "turned_macro": "orientation",
    "routing_layer": "MAX_ROUTING_LAYER",
    "open_halo": "keep-out",
    "east_pin": "not on the west edge",
    "plain_flop": "not a scan flop",
}


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(b[0] <= left and right <= b[2] and b[1] <= bottom and top <= b[3] for b in boxes):
                total += (right - left) * (top - bottom)
    return total


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def as_box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def pin_names(master):
    return {term.getName() for term in master.getMTerms()}


def is_flop(master):
    return {"D", "CLK"} <= pin_names(master)


def is_scan_flop(master, settings):
    return is_flop(master) and settings["SCAN_ENABLE_PIN"] in pin_names(master)


def is_filler(master):
    kind = master.getType()
    name = master.getName()
    return kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or re.search(r"fill|decap|tap", name) is not None


def plant(fault, block, settings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if fault == "turned_macro":
        macros[0].setPlacementStatus("PLACED")
        macros[0].setOrient("R180")
    elif fault == "routing_layer":
        settings["MAX_ROUTING_LAYER"] = "Metal4"
    elif fault == "open_halo":
        settings["MACRO_PLACE_HALO"] = "40 40"
    elif fault == "east_pin":
        term = [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")][0]
        pin = term.getBPins()[0]
        pin.setPlacementStatus("PLACED")
        box = pin.getBoxes()[0]
        width = box.xMax() - box.xMin()
        die_right = block.getDieArea().xMax()
        layer = box.getTechLayer()
        odb.dbBox.destroy(box)
        odb.dbBox.create(pin, layer, die_right - width, box.yMin(), die_right, box.yMax())
    elif fault == "plain_flop":
        flop = next(inst for inst in block.getInsts() if is_scan_flop(inst.getMaster(), settings))
        plain = block.getDataBase().findMaster(settings["SCAN_FLOP_MAP"].split()[0])
        odb.dbInst.create(block, plain, flop.getName() + "_plain")


def trace_chain(block, start_net, settings, scan_pin):
    flops = []
    net = start_net
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(term.getName().startswith("scan_out") for term in net.getBTerms()):
            return flops, True
        following = None
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getName() == scan_pin and is_scan_flop(master, settings):
                flops.append(iterm.getInst().getName())
                following = iterm.getInst().findITerm("Q").getNet()
                break
        if following is None:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
                inputs = [t for t in inst.getITerms() if t.isInputSignal()]
                if iterm.isInputSignal() and len(outputs) == 1 and len(inputs) == 1:
                    following = outputs[0].getNet()
                    break
        net = following
    return flops, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--max-utilization", type=float, required=True)
    parser.add_argument("--plant", choices=sorted(FAULTS))
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet, so cells in keep-outs are not judged")
    args = parser.parse_args()

    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    if args.plant:
        plant(args.plant, block, settings)
    failures = []

    die = as_box(block.getDieArea())
    core = as_box(block.getCoreArea())
    halo_x, halo_y = (round(float(value) * microns) for value in settings["MACRO_PLACE_HALO"].split())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

    # UTILIZATION
    # Standard-cell area over the core less the macros and their halos; fill, decap and taps do not count.
    keep_outs = [clip((b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y), core)
                 for b in (as_box(inst.getBBox()) for inst in macros)]
    free = area(core) - union_area(keep_outs)
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in cells if not is_filler(inst.getMaster()))
    utilization = 100.0 * cell_area / free
    print(f"utilization {utilization:.1f}% ({cell_area / microns**2:.0f} um2 of cells in {free / microns**2:.0f} um2)")
    if utilization > args.max_utilization:
        failures.append(f"utilization {utilization:.1f}% is above {args.max_utilization}%")

    # KEEP-OUTS
    for inst, keep_out in zip(macros, keep_outs):
        rows = [row.getName() for row in block.getRows() if overlaps(as_box(row.getBBox()), keep_out)]
        if rows:
            failures.append(f"keep-out of {inst.getName()} holds {len(rows)} rows")
        if args.global_placement:
            continue
        inside = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(as_box(cell.getBBox()), keep_out)]
        if inside:
            failures.append(f"keep-out of {inst.getName()} holds {len(inside)} cells")

    # MACRO ORIENTATION
    # Banks above the middle of the die stand upright, those below are mirrored, and every pin edge faces the band.
    middle = (die[1] + die[3]) / 2
    for inst in macros:
        box = as_box(inst.getBBox())
        centre = (box[1] + box[3]) / 2
        north = centre > middle
        wanted = "R0" if north else "MX"
        if inst.getOrient() != wanted:
            failures.append(f"{inst.getName()} has orientation {inst.getOrient()}, wanted {wanted}")
        signal_pins = [as_box(t.getBBox()) for t in inst.getITerms() if t.getMTerm().getSigType() == "SIGNAL"]
        pin_y = sum((b[1] + b[3]) / 2 for b in signal_pins) / len(signal_pins)
        if (pin_y < centre) != north:
            failures.append(f"pins of {inst.getName()} face away from the logic band")
        print(f"{inst.getName()} {inst.getOrient()} at ({box[0] / microns:.2f}, {box[1] / microns:.2f}) um")

    # PIN SIDES
    # Every signal pin sits on the west edge, and the supply pins are on TopMetal1.
    for term in block.getBTerms():
        supply = term.getSigType() in ("POWER", "GROUND")
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply and layer != settings["SUPPLY_PIN_LAYER"]:
                    failures.append(f"supply pin {term.getName()} is on {layer}")
                if not supply and box.xMin() != die[0]:
                    failures.append(f"pin {term.getName()} is not on the west edge")

    # SCAN
    # Before stitching every flop must be a scan flop. Once stitched, each scan input leads through its chain to a scan
    # output, and the chains hold every scan flop.
    scan_pin = settings["SCAN_DATA_PIN"]
    flops = [inst for inst in cells if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster(), settings)]
    for name in plain[:10]:
        failures.append(f"{name} is not a scan flop")
    stitched = [inst for inst in flops if inst.findITerm(scan_pin) and inst.findITerm(scan_pin).getNet()]
    print(f"flops {len(flops)}, scan flops {len(flops) - len(plain)}, stitched {len(stitched)}")
    if stitched:
        chained = 0
        inputs = sorted((t for t in block.getBTerms() if t.getName().startswith("scan_in")), key=lambda t: t.getName())
        for term in inputs:
            chain, closed = trace_chain(block, term.getNet(), settings, scan_pin)
            print(f"chain {term.getName()}: {len(chain)} flops")
            if not closed:
                failures.append(f"chain from {term.getName()} does not reach a scan output")
            chained += len(chain)
        if len(inputs) != int(settings["SCAN_CHAINS"]):
            failures.append(f"{len(inputs)} scan inputs, wanted {settings['SCAN_CHAINS']} chains")
        if chained != len(flops):
            failures.append(f"chains hold {chained} of {len(flops)} flops")

    # ROUTING LAYERS
    for name, wanted in (("MIN_ROUTING_LAYER", "Metal2"), ("MAX_ROUTING_LAYER", "Metal5")):
        if settings.get(name) != wanted:
            failures.append(f"{name} is {settings.get(name)}, wanted {wanted}")
    top = block.getDataBase().getTech().findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    failures.append(f"pin {term.getName()} is above {settings['MAX_ROUTING_LAYER']}")

    for failure in failures:
        print(f"FAIL {failure}")
    if args.plant:
        caught = [failure for failure in failures if FAULTS[args.plant] in failure]
        print(f"planted fault {args.plant} {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    print("floorplan check:", "fail" if failures else "pass")
    return 1 if failures else 0


sys.exit(main())
