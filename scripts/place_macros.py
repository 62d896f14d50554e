import argparse
import math
import re
import sys

import odb

# Macro origins sit on a multiple of the M4/M5 track pitch (0.048) and the site width (0.054) in x,
# and of the M4 pitch and the row height (0.27) in y, so the macros' M4 pins and a placed slice's
# M5 pins fall on the parent's tracks.
X_GRID = 0.432
Y_GRID = 2.16


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def find_macros(block, pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getMaster().getName())]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


class Placer:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        self.core = [core.xMin() / self.dbu, core.yMin() / self.dbu, core.xMax() / self.dbu, core.yMax() / self.dbu]
        self.placed = []

    def snap_down(self, value, grid):
        return math.floor(value / grid + 1e-6) * grid

    def snap_up(self, value, grid):
        return math.ceil(value / grid - 1e-6) * grid

    def size(self, inst):
        master = inst.getMaster()
        return master.getWidth() / self.dbu, master.getHeight() / self.dbu

    def place(self, inst, x, y, orient):
        inst.setOrient(orient)
        inst.setLocation(int(round(x * self.dbu)), int(round(y * self.dbu)))
        box = inst.getBBox()
        inst.setLocation(
            inst.getLocation()[0] + int(round(x * self.dbu)) - box.xMin(),
            inst.getLocation()[1] + int(round(y * self.dbu)) - box.yMin(),
        )
        inst.setPlacementStatus("FIRM")
        self.placed.append(inst)

    def check(self):
        problems = []
        boxes = [(inst, inst.getBBox()) for inst in self.placed]
        cx0, cy0, cx1, cy1 = (int(round(v * self.dbu)) for v in self.core)
        for inst, box in boxes:
            if box.xMin() < cx0 or box.yMin() < cy0 or box.xMax() > cx1 or box.yMax() > cy1:
                problems.append(f"{inst.getName()} leaves the core")
        for i, (first, a) in enumerate(boxes):
            for second, b in boxes[i + 1:]:
                if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                    problems.append(f"{first.getName()} overlaps {second.getName()}")
        return problems

    def report(self):
        lines = []
        for inst in self.placed:
            box = inst.getBBox()
            lines.append(
                f"{inst.getName():48s} {inst.getMaster().getName():18s} {inst.getOrient():3s} "
                f"{box.xMin() / self.dbu:9.3f} {box.yMin() / self.dbu:9.3f} "
                f"{box.xMax() / self.dbu:9.3f} {box.yMax() / self.dbu:9.3f}"
            )
        return "\n".join(lines) + "\n"


def arrange_slice(placer, block):
    cx0, cy0, cx1, cy1 = placer.core

    # NODE DATA COLUMNS
    # Words 0 to 3 stand in the west column and 4 to 7 in the east column, word 0 and word 4 at the
    # south. The west column is mirrored so that both columns' pins face the centre.
    data = find_macros(block, r"fakeram_256x64")
    if len(data) != 8:
        sys.exit(f"place_macros: expected 8 fakeram_256x64, found {len(data)}")
    width, height = placer.size(data[0])
    pitch = placer.snap_up(height + 1.0, Y_GRID)
    west_x = placer.snap_up(cx0, X_GRID)
    east_x = placer.snap_down(cx1 - width, X_GRID)
    bottom = placer.snap_up(cy0, Y_GRID)
    for k, inst in enumerate(data):
        column_x, orient = (west_x, "MY") if k < 4 else (east_x, "R0")
        placer.place(inst, column_x, bottom + (k % 4) * pitch, orient)

    # TAG MACROS
    # Two stacks of two beside the channel port, pins facing each other across the tag compare logic.
    tags = find_macros(block, r"fakeram7_64x28")
    if len(tags) != 4:
        sys.exit(f"place_macros: expected 4 fakeram7_64x28, found {len(tags)}")
    tag_width, tag_height = placer.size(tags[0])
    centre = (west_x + width + east_x) / 2
    tag_gap = 18.0
    tag_bottom = placer.snap_up(cy0 + 14.0, Y_GRID)
    tag_pitch = placer.snap_up(tag_height + 2.0, Y_GRID)
    left_x = placer.snap_down(centre - tag_gap / 2 - tag_width, X_GRID)
    right_x = placer.snap_up(centre + tag_gap / 2, X_GRID)
    for way, inst in enumerate(tags):
        stack_x, orient = (left_x, "MY") if way < 2 else (right_x, "R0")
        placer.place(inst, stack_x, tag_bottom + (way % 2) * tag_pitch, orient)


def arrange_top(placer, block):
    cx0, cy0, cx1, cy1 = placer.core
    channel = 12.0
    port_strip = 6.48
    mesh_column = 16.0

    # SLICE ROW
    # Slice 0 at the west, above the strip for the port buffers. The channels are as wide as the
    # specification allows, less the grid, so that rows for repeaters stand between the halos.
    slices = find_macros(block, r"ite_slice")
    if len(slices) != 4:
        sys.exit(f"place_macros: expected 4 ite_slice, found {len(slices)}")
    width, height = placer.size(slices[0])
    row_width = 4 * width + 3 * channel
    start = placer.snap_up(cx0 + (cx1 - cx0 - row_width) / 2, X_GRID)
    pitch = placer.snap_down(width + channel, X_GRID)
    bottom = placer.snap_up(cy0 + port_strip, Y_GRID)
    for index, inst in enumerate(slices):
        placer.place(inst, start + index * pitch, bottom, "R0")

    # PINNED STORE AND ROOT LOG
    # Against the north edge at the east end, west of the mesh stage-two column, pins facing the hub.
    store = find_macros(block, r"fakeram7_64x256")
    log = find_macros(block, r"fakeram7_256x32")
    if len(store) != 2 or len(log) != 1:
        sys.exit(f"place_macros: expected 2 fakeram7_64x256 and 1 fakeram7_256x32, found {len(store)}, {len(log)}")
    pin_gap = 10.0
    right = cx1 - mesh_column
    for inst in reversed(store + log):
        macro_width, macro_height = placer.size(inst)
        x = placer.snap_down(right - macro_width, X_GRID)
        y = placer.snap_down(cy1 - macro_height, Y_GRID)
        placer.place(inst, x, y, "R0")
        right = x - pin_gap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.input)
    block = database.getChip().getBlock()
    placer = Placer(block)

    if block.getName() == "ite_slice":
        arrange_slice(placer, block)
    elif block.getName() == "ite_top":
        arrange_top(placer, block)
    else:
        sys.exit(f"place_macros: no macro arrangement for {block.getName()}")

    problems = placer.check()
    with open(args.report, "w") as file:
        file.write(placer.report())
        for problem in problems:
            file.write(f"ERROR {problem}\n")
    sys.stdout.write(placer.report())
    if problems:
        sys.exit("place_macros: " + "; ".join(problems))
    odb.write_db(database, args.output)


if __name__ == "__main__":
    main()
