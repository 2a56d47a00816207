"""Rewrites an 8-bit RGB or RGBA PNG, such as OpenROAD's save_image writes, as a PNG of at most 256 colours.

The layout pictures in runs/ are made so: save_image of the routed database (flow/lib/image.tcl), then this script,
which keeps a picture of the whole die under about 100 KB. Colours are cut to fewer bits per channel until at most
256 remain; transparency is dropped onto black, the background of save_image.

    python3 scripts/png_palette.py IN.png OUT.png
"""

import struct
import sys
import zlib

import numpy


def chunks(data):
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit("png_palette: not a PNG file")
    offset = 8
    while offset < len(data):
        (length,) = struct.unpack(">I", data[offset:offset + 4])
        kind = data[offset + 4:offset + 8]
        yield kind, data[offset + 8:offset + 8 + length]
        offset += 12 + length


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    position = 0
    for y in range(height):
        kind = raw[position]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=position + 1).astype(numpy.int32)
        position += stride + 1
        if kind == 0:
            out = line
        elif kind == 1:
            out = line.copy()
            for x in range(channels, stride):
                out[x] = (out[x] + out[x - channels]) & 255
        elif kind == 2:
            out = (line + previous) & 255
        elif kind == 3:
            out = line.copy()
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                out[x] = (out[x] + ((left + previous[x]) >> 1)) & 255
        elif kind == 4:
            out = line.copy()
            for x in range(stride):
                a = out[x - channels] if x >= channels else 0
                b = previous[x]
                c = previous[x - channels] if x >= channels else 0
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                predictor = a if pa <= pb and pa <= pc else (b if pb <= pc else c)
                out[x] = (out[x] + predictor) & 255
        else:
            raise SystemExit(f"png_palette: unknown filter {kind} in row {y}")
        rows[y] = out
        previous = out
    return rows.reshape(height, width, channels)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main(source, target):
    data = open(source, "rb").read()
    header = None
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if header is None:
        raise SystemExit("png_palette: no IHDR chunk")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"png_palette: only 8-bit RGB or RGBA without interlace is read (depth {depth}, colour {colour})")
    channels = 3 if colour == 2 else 4
    pixels = unfilter(zlib.decompress(compressed), width, height, channels)
    rgb = pixels[:, :, :3].astype(numpy.uint32)
    if channels == 4:
        rgb = rgb * pixels[:, :, 3:4].astype(numpy.uint32) // 255
    for bits in range(8, 0, -1):
        shift = 8 - bits
        cut = (rgb >> shift) << shift
        keys = (cut[:, :, 0] << 16) | (cut[:, :, 1] << 8) | cut[:, :, 2]
        colours, index = numpy.unique(keys, return_inverse=True)
        if len(colours) <= 256:
            break
    index = index.reshape(height, width).astype(numpy.uint8)
    palette = b"".join(struct.pack(">BBB", (c >> 16) & 255, (c >> 8) & 255, c & 255) for c in colours.tolist())
    raw = b"".join(b"\x00" + index[y].tobytes() for y in range(height))
    out = b"\x89PNG\r\n\x1a\n"
    out += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    out += chunk(b"PLTE", palette)
    out += chunk(b"IDAT", zlib.compress(raw, 9))
    out += chunk(b"IEND", b"")
    open(target, "wb").write(out)
    print(f"png_palette: {width} x {height}, {len(colours)} colours at {bits} bits a channel, {len(out)} bytes")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: png_palette.py IN.png OUT.png")
    main(sys.argv[1], sys.argv[2])
