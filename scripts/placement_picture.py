import argparse
import re
import struct
import zlib

import odb

BACKGROUND = (16, 16, 24)
CELLS = (90, 160, 230)
MARKED = (240, 200, 60)
OVERFLOW = (255, 40, 200)
MACRO = (190, 225, 150)
PIN = (230, 60, 60)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=700, help="largest width in pixels")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in um")
    parser.add_argument("--mark", help="regular expression of instance names drawn in their own colour")
    parser.add_argument("--congestion", help="global router congestion report whose boxes are framed")
    args = parser.parse_args()
    marked = re.compile(args.mark) if args.mark else None

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb_file)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    finest = 0.5
    if args.window:
        die = odb.Rect(*(round(value * dbu) for value in args.window))
        finest = 0.1
    microns_per_pixel = max(finest, (die.xMax() - die.xMin()) / dbu / args.width)
    scale = microns_per_pixel * dbu
    width = int((die.xMax() - die.xMin()) / scale) + 1
    height = int((die.yMax() - die.yMin()) / scale) + 1

    # CELL DENSITY
    # Each pixel is shaded by the share of its area that standard cells cover.
    cover = [0.0] * (width * height)
    macros = []
    highlights = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if master.isBlock():
            macros.append(box)
            continue
        if marked and marked.search(inst.getName()):
            highlights.append(box)
            continue
        x = int((box.xMin() - die.xMin()) / scale)
        y = int((box.yMin() - die.yMin()) / scale)
        if 0 <= x < width and 0 <= y < height:
            cover[y * width + x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / (scale * scale)

    pixels = bytearray()
    for row in range(height - 1, -1, -1):
        for column in range(width):
            share = min(1.0, cover[row * width + column])
            pixels.extend(int(b + share * (c - b)) for b, c in zip(BACKGROUND, CELLS))

    def paint(box, colour, frame_only=False):
        x0 = max(0, int((box.xMin() - die.xMin()) / scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) / scale))
        y0 = max(0, int((box.yMin() - die.yMin()) / scale))
        y1 = min(height - 1, int((box.yMax() - die.yMin()) / scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if frame_only and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # MARKED CELLS AND OVERFLOW
    for box in highlights:
        paint(box, MARKED)
    if args.congestion:
        with open(args.congestion) as report:
            for line in report:
                found = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if found:
                    corners = [round(float(value) * dbu) for value in found.groups()]
                    paint(odb.Rect(*corners), OVERFLOW, frame_only=True)

    # MACROS AND PINS
    for box in macros:
        paint(box, MACRO)
        paint(box, BACKGROUND, frame_only=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            paint(pin.getBBox(), PIN)

    write_png(args.png, width, height, pixels)
    print(f"placement_picture: {args.png} {width} x {height}")


if __name__ == "__main__":
    main()
