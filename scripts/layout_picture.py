"""Draws a small PNG of a placed block from the dump that layout_dump.tcl writes."""

import struct
import sys
import zlib

SCALE = 4.0

COLOURS = {
    "background": (255, 255, 255),
    "die": (40, 40, 40),
    "macro": (70, 110, 190),
    "pin": (200, 40, 40),
}


def read_dump(path):
    shapes = []
    for line in open(path):
        kind, *numbers = line.split()
        shapes.append((kind, [float(number) for number in numbers]))
    return shapes


def draw(shapes, scale):
    die = next(box for kind, box in shapes if kind == "die")
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    density = [[0.0] * width for _ in range(height)]
    image = [[COLOURS["background"]] * width for _ in range(height)]

    def pixels(box):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height - 1, int((box[3] - die[1]) * scale))
        return x0, x1, y0, y1

    # cell density per pixel
    for kind, box in shapes:
        if kind == "cell":
            x0, x1, y0, y1 = pixels(box)
            area = (box[2] - box[0]) * (box[3] - box[1]) * scale * scale
            share = area / ((x1 - x0 + 1) * (y1 - y0 + 1))
            for y in range(y0, y1 + 1):
                for x in range(x0, x1 + 1):
                    density[y][x] += share
    for y in range(height):
        for x in range(width):
            fill = min(1.0, density[y][x])
            if fill > 0:
                shade = int(235 - 170 * fill)
                image[y][x] = (shade, 200 - int(60 * fill), shade)

    for kind in ("macro", "pin"):
        for shape_kind, box in shapes:
            if shape_kind != kind:
                continue
            x0, x1, y0, y1 = pixels(box)
            for y in range(y0, y1 + 1):
                for x in range(x0, x1 + 1):
                    edge = kind == "macro" and (x in (x0, x1) or y in (y0, y1))
                    image[y][x] = (20, 40, 90) if edge else COLOURS[kind]

    for x in range(width):
        image[0][x] = image[height - 1][x] = COLOURS["die"]
    for y in range(height):
        image[y][0] = image[y][width - 1] = COLOURS["die"]
    return image[::-1]


def write_png(image, path):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    dump, png = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else SCALE
    write_png(draw(read_dump(dump), scale), png)
