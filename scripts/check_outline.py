import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE_RESULTS = os.path.join(ROOT, "build", "ifp_tile", "results", "ihp-sg13g2", "ifp_tile", "eco4")
ARRAY_RESULTS = os.path.join(ROOT, "build", "ifp_array", "results", "ihp-sg13g2", "ifp_array", "base")
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]

# The damaged copy moves u_tile1 east by this much, which widens the channel between the tile columns past the limit.
DAMAGE_SHIFT_UM = 20.0


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise SystemExit(f"FAIL no block in {path}")
    return block


def as_box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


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


def is_filler(master):
    kind = master.getType()
    return kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or re.search(r"fill|decap|tap", master.getName()) is not None


def size(box, microns):
    return f"{(box[2] - box[0]) / microns:,.2f} x {(box[3] - box[1]) / microns:,.2f} um"


def main():
    parser = argparse.ArgumentParser(description="Tile utilization, outlines and the channels between the tiles.")
    parser.add_argument("--tile-odb", default=os.path.join(TILE_RESULTS, "6_final.odb"))
    parser.add_argument("--top-odb", default=os.path.join(ARRAY_RESULTS, "6_final.odb"))
    parser.add_argument("--tile-config", default=os.path.join(ROOT, "flow", "ifp_tile", "config.mk"))
    parser.add_argument("--max-utilization", type=float, default=52.0)
    parser.add_argument("--max-channel", type=float, default=40.0)
    parser.add_argument("--negative", action="store_true", help="move u_tile1 east in the loaded top before measuring")
    args = parser.parse_args()
    failures = []

    # TILE UTILIZATION
    # Standard-cell area over the core less the banks and their halos. Fill, decap and taps do not count.
    tile = load(args.tile_odb)
    microns = tile.getDbUnitsPerMicron()
    settings = read_settings(args.tile_config)
    halo_x, halo_y = (round(float(value) * microns) for value in settings["MACRO_PLACE_HALO"].split())
    core = as_box(tile.getCoreArea())
    macros = [inst for inst in tile.getInsts() if inst.getMaster().isBlock()]
    keep_outs = [clip((b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y), core)
                 for b in (as_box(inst.getBBox()) for inst in macros)]
    free = area(core) - union_area(keep_outs)
    cells = [inst for inst in tile.getInsts() if not inst.getMaster().isBlock()]
    counted = [inst for inst in cells if not is_filler(inst.getMaster())]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in counted)
    utilization = 100.0 * cell_area / free
    tile_die = as_box(tile.getDieArea())
    print(f"tile database     {args.tile_odb}")
    print(f"tile outline      {size(tile_die, microns)}, core {size(core, microns)}")
    print(f"tile macros       {len(macros)}, halo {halo_x / microns:g} x {halo_y / microns:g} um")
    print(f"tile cells        {len(counted)} counted, {len(cells) - len(counted)} fill, decap and tap cells left out")
    print(f"tile utilization  {utilization:.1f}% ({cell_area / microns ** 2:,.0f} um2 of cells in {free / microns ** 2:,.0f} um2"
          f" of core less {len(macros)} macros and halos)")
    if not macros:
        failures.append("the tile holds no macro")
    if utilization > args.max_utilization:
        failures.append(f"tile utilization {utilization:.1f}% is above {args.max_utilization:g}%")

    # DIE AND TILE PLACEMENT
    top = load(args.top_odb)
    top_microns = top.getDbUnitsPerMicron()
    die = as_box(top.getDieArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    print(f"top database      {args.top_odb}")
    print(f"die outline       {size(die, top_microns)}, aspect {ratio:.3f}")
    if abs(ratio - 1.5) > 0.005 * 1.5:
        failures.append(f"die aspect {ratio:.3f} is not 3:2")

    instances = {name: top.findInst(name) for name in TILES}
    for name, inst in instances.items():
        if inst is None or inst.getMaster().getName() != "ifp_tile":
            raise SystemExit(f"FAIL no ifp_tile instance {name} in {args.top_odb}")
    if args.negative:
        inst = instances["u_tile1"]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + round(DAMAGE_SHIFT_UM * top_microns), y)
        print(f"negative: u_tile1 moved east by {DAMAGE_SHIFT_UM:g} um")

    boxes = {name: as_box(inst.getBBox()) for name, inst in instances.items()}
    wanted = (tile_die[2] - tile_die[0]) * top_microns / microns, (tile_die[3] - tile_die[1]) * top_microns / microns
    for name, box in boxes.items():
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        print(f"{name:17} {instances[name].getOrient():3} at ({box[0] / top_microns:,.2f}, {box[1] / top_microns:,.2f}) um,"
              f" {size(box, top_microns)}")
        if (box[2] - box[0], box[3] - box[1]) != wanted:
            failures.append(f"{name} is {size(box, top_microns)}, the routed tile {size(tile_die, microns)}")
        if not inside:
            failures.append(f"{name} reaches outside the die")

    # CHANNELS
    # Two tiles face each other across a channel where their outlines overlap along it.
    channels = 0
    for first_index, first in enumerate(TILES):
        for second in TILES[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            shared_y = min(a[3], b[3]) - max(a[1], b[1])
            shared_x = min(a[2], b[2]) - max(a[0], b[0])
            if shared_y > 0:
                width, direction = max(a[0], b[0]) - min(a[2], b[2]), "between columns"
            elif shared_x > 0:
                width, direction = max(a[1], b[1]) - min(a[3], b[3]), "between rows"
            else:
                continue
            channels += 1
            print(f"channel           {first} to {second} {direction}: {width / top_microns:.2f} um")
            if width < 0:
                failures.append(f"{first} and {second} overlap by {-width / top_microns:.2f} um")
            elif width > args.max_channel * top_microns:
                failures.append(f"channel {first} to {second} is {width / top_microns:.2f} um (at most {args.max_channel:g})")
    if channels != 4:
        failures.append(f"{channels} channels between the tiles, wanted 4 in a 2 by 2 cluster")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL outline check: {len(failures)} faults")
        return 1
    print(f"PASS outline check: tile utilization {utilization:.1f}% (at most {args.max_utilization:g}%), "
          f"channels at most {args.max_channel:g} um, die 3:2")
    return 0


sys.exit(main())
