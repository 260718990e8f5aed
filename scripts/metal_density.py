import argparse
import json
import os
import sys

import klayout.db as db

# IHP SG13G2 GDS layers and the purposes that the kit's density deck counts
LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126),
          ("TopMetal2", 134)]
DRAWING = 0
FILLER = 22
SLIT = 24
BOUNDARY = (189, 0)

RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def kit_rules():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), RULES)
    with open(path) as handle:
        rules = json.load(handle)["drc_rules"]
    limits = {}
    for name, _ in LAYERS:
        if name == "Metal1":
            limits[name] = (rules["M1_j"], rules["M1_k"])
        elif name.startswith("Metal"):
            limits[name] = (rules["Mn_j"], rules["Mn_k"])
        else:
            short = "TM1" if name == "TopMetal1" else "TM2"
            limits[name] = (rules[f"{short}_c"], rules[f"{short}_d"])
    window = (rules["MFil_h_w"], rules["MFil_h"], rules["MFil_k"])
    return limits, window


def layer_region(layout, cell, number):
    region = db.Region()
    for purpose in (DRAWING, FILLER):
        index = layout.find_layer(number, purpose)
        if index is not None:
            region += db.Region(cell.begin_shapes_rec(index))
    index = layout.find_layer(number, SLIT)
    if index is not None:
        region -= db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def outline(layout, cell):
    index = layout.find_layer(*BOUNDARY)
    if index is not None:
        boundary = db.Region(cell.shapes(index))
        if not boundary.is_empty():
            return boundary.bbox()
    return cell.bbox()


# The last window of each row and column is set flush with the outline's edge, so that no window hangs outside it.
def windows(box, size, step):
    def starts(low, high):
        if high - low <= size:
            return [low]
        found = list(range(low, high - size, step))
        return found + [high - size]
    for x in starts(box.left, box.right):
        for y in starts(box.bottom, box.top):
            yield db.Box(x, y, min(x + size, box.right), min(y + size, box.top))


def main():
    parser = argparse.ArgumentParser(description="Metal density by layer of a GDS, against the kit's density rules")
    parser.add_argument("gds")
    parser.add_argument("--cell", help="cell to measure (default: the only top cell)")
    arguments = parser.parse_args()

    # LAYOUT
    if not os.path.isfile(arguments.gds):
        sys.exit(f"FAIL no file {arguments.gds}")
    limits, (window_um, window_min, window_max) = kit_rules()
    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.cell:
        cell = layout.cell(arguments.cell)
        if cell is None:
            sys.exit(f"FAIL no cell {arguments.cell} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL {len(tops)} top cells in {arguments.gds}, name one with --cell")
        cell = tops[0]

    # DENSITY BY LAYER
    box = outline(layout, cell)
    dbu = layout.dbu
    area = box.area() * dbu * dbu
    print(f"cell {cell.name}, outline {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um, {area / 1e6:.4f} mm2")
    print(f"{'layer':10s} {'area mm2':>9s} {'density':>8s} {'kit':>10s} {'windows':>16s}")

    size = int(round(window_um / dbu))
    empty = 0
    for name, number in LAYERS:
        region = layer_region(layout, cell, number) & db.Region(box)
        covered = region.area() * dbu * dbu
        if covered == 0:
            empty += 1
        low, high = limits[name]
        kit = f"{100 * low:.0f} to {100 * high:.0f}%"
        spread = ""
        if name.startswith("Metal"):
            figures = [region.area(window) / window.area() for window in windows(box, size, size // 2)]
            spread = f"{100 * min(figures):.1f} to {100 * max(figures):.1f}%"
        print(f"{name:10s} {covered / 1e6:9.4f} {100 * covered / area:7.2f}% {kit:>10s} {spread:>16s}")
    print(f"windows: {window_um:.0f} um stepped by half, kit {100 * window_min:.0f} to {100 * window_max:.0f}% "
          f"on Metal1 to Metal5; drawing and filler purposes, less slits, clipped to the outline")

    # A block without any metal means a wrong file or a layer map that does not fit the kit.
    if empty == len(LAYERS):
        sys.exit(f"FAIL no metal on any layer of {cell.name}")


main()
