# ============================================================================
# layout_image.py  PNG picture of a placed or routed database
# ============================================================================

# Run with openroad -python. Draws the die, macros in grey with their
# names, and standard-cell density in blue, one pixel per bin.

import struct
import sys
import zlib

import odb

WIDTH = int(sys.argv[3]) if len(sys.argv) > 3 else 900

MACRO_FILL = (200, 200, 200)
MACRO_EDGE = (90, 90, 90)
DIE_EDGE = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: openroad -python layout_image.py DESIGN.odb OUT.png [WIDTH]")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        sys.exit("cannot read " + sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (WIDTH * height))
    cover = [0.0] * (WIDTH * height)

    def to_pixel(x, y):
        return int((x - die.xMin()) * scale), height - 1 - int((y - die.yMin()) * scale)

    def fill(box, colour):
        x0, y1 = to_pixel(box.xMin(), box.yMin())
        x1, y0 = to_pixel(box.xMax(), box.yMax())
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(WIDTH, x1 + 1)):
                edge = x in (x0, x1) or y in (y0, y1)
                pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(MACRO_EDGE if edge else colour)

    # Cell density per pixel
    pixel_area = (1 / scale) ** 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        x, y = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if 0 <= x < WIDTH and 0 <= y < height:
            cover[y * WIDTH + x] += box.getDX() * box.getDY() / pixel_area
    for index, value in enumerate(cover):
        if value > 0:
            shade = min(1.0, value)
            pixels[index * 3:index * 3 + 3] = bytes((int(255 - 215 * shade), int(255 - 165 * shade), 255 - int(40 * shade)))

    # Macros and die edge
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO_FILL)
    for x in range(WIDTH):
        for y in (0, height - 1):
            pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(DIE_EDGE)
    for y in range(height):
        for x in (0, WIDTH - 1):
            pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(DIE_EDGE)

    write_png(sys.argv[2], pixels, WIDTH, height)


if __name__ == "__main__":
    main()
