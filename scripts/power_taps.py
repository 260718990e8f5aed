"""Tap points for sign-off's power sources, on each rail's outermost TopMetal2 straps.

A tap sits where the north or south outermost strap of its rail crosses a TopMetal1 strap of the same rail, in the top's
grid or as a tile pin. Each request names a rail, an edge and a position along it (fraction of the die width), and the
nearest crossing is taken.

usage: openroad -python -exit scripts/power_taps.py ODB RAIL:EDGE:FRACTION ...
"""
import sys

import odb


def wires(net, layer):
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == layer:
                yield wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()


def tile_pins(block, net_name):
    """TopMetal1 pin shapes of the tiles' supply pins joined to the rail."""
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getName() != net_name:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != "TopMetal1":
                        continue
                    low = odb.Point(box.xMin(), box.yMin())
                    high = odb.Point(box.xMax(), box.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    yield (min(low.x(), high.x()), min(low.y(), high.y()),
                           max(low.x(), high.x()), max(low.y(), high.y()))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    failures = 0
    taps = {}
    for request in sys.argv[2:]:
        rail, edge, fraction = request.split(":")
        net = block.findNet(rail)
        if net is None:
            print(f"FAIL no net {rail}")
            failures += 1
            continue
        straps = [w for w in wires(net, "TopMetal2") if w[2] - w[0] > w[3] - w[1]]
        if not straps:
            print(f"FAIL no TopMetal2 strap on {rail}")
            failures += 1
            continue
        strap = min(straps, key=lambda w: w[1]) if edge == "south" else max(straps, key=lambda w: w[3])
        y = (strap[1] + strap[3]) // 2
        uprights = [w for w in list(wires(net, "TopMetal1")) + list(tile_pins(block, rail))
                    if w[3] - w[1] > w[2] - w[0] and w[1] <= y <= w[3]]
        if not uprights:
            print(f"FAIL no TopMetal1 crossing on {rail} at y = {y / dbu:.2f}")
            failures += 1
            continue
        target = die.xMin() + float(fraction) * die.dx()
        best = min(uprights, key=lambda w: abs((w[0] + w[2]) / 2 - target))
        x = (best[0] + best[2]) // 2
        taps.setdefault(rail, []).append((x / dbu, y / dbu))
        print(f"tap {rail:10s} {edge:5s} at {float(fraction):.2f}: ({x / dbu:.2f}, {y / dbu:.2f})")
    for rail, points in taps.items():
        listed = ", ".join(f'["TopMetal2", {x:.2f}, {y:.2f}]' for x, y in points)
        print(f"sources.{rail} = [{listed}]")
    if failures:
        print(f"FAIL power taps: {failures} requests without a tap")
        sys.exit(1)


main()
