import argparse
import re
import sys

import odb

# BUMP ROWS
# Each rail's bumps stand on every one of its M9 straps, 40 um apart along the strap, with the VSS
# rows halfway between the VDD rows. A bump is a 10 um pad, so it feeds its strap at three points.
ROW_PITCH = 40.0
FIRST_ROW = {"VDD": 20.0, "VSS": 40.0}
PAD = 10.0
FEEDS = (-4.0, 0.0, 4.0)


def strap_centres(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    straps = {}
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            if box.getDY() < box.getDX():
                continue
            x = round((box.xMin() + box.xMax()) / 2 / dbu, 3)
            low, high = straps.get(x, (box.yMin() / dbu, box.yMax() / dbu))
            straps[x] = (min(low, box.yMin() / dbu), max(high, box.yMax() / dbu))
    if not straps:
        sys.exit(f"power_sources: {net_name} has no upright straps on {layer_name}")
    return straps


def sources(straps, first_row):
    points = []
    for x, (low, high) in sorted(straps.items()):
        row = first_row
        while row + PAD / 2 <= high:
            if row - PAD / 2 >= low:
                points.extend((x, round(row + offset, 3)) for offset in FEEDS)
            row += ROW_PITCH
    return points


def toml_list(net, points):
    items = [f'["M9", {x}, {y}]' for x, y in points]
    lines = [", ".join(items[start:start + 6]) for start in range(0, len(items), 6)]
    return f"sources.{net} = [\n" + ",\n".join("  " + line for line in lines) + "\n]\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the top's database with its power grid")
    parser.add_argument("config", help="sign-off configuration whose [power] sources are rewritten")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()

    text = open(args.config).read()
    for net, first_row in FIRST_ROW.items():
        points = sources(strap_centres(block, net, args.layer), first_row)
        pattern = re.compile(rf"^sources\.{net} = \[\n.*?^\]\n", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"power_sources: {args.config} has no single sources.{net} list")
        text = pattern.sub(lambda match: toml_list(net, points), text)
        print(f"power_sources: {net} {len(points) // len(FEEDS)} bumps on {args.layer}")
    open(args.config, "w").write(text)


if __name__ == "__main__":
    main()
