"""Writes the README's small layout picture of a final database.

Usage: $PYTHON_EXE runs/small_picture.py FINAL.odb PICTURE.png [WIDTH]
"""

import os
import struct
import subprocess
import sys
import tempfile
import zlib

import klayout.lay as lay
import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLORS = 128


def main():
    database, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

    # drawing, as make layout-pictures makes it
    with tempfile.TemporaryDirectory() as folder:
        drawing = os.path.join(folder, "layout.png")
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", PNC_ODB=os.path.abspath(database),
                           PNC_PICTURE=drawing, PNC_PICTURE_KIND="layout")
        subprocess.run(["openroad", "-gui", "-no_init", "-no_splash", "-exit", "-threads", "2",
                        os.path.join(ROOT, "flow", "scripts", "layout_picture.tcl")],
                       env=environment, cwd=folder, check=True)
        picture = lay.PixelBuffer.read_png(drawing)

    # scaling
    # to_bytes gives an 8-byte header and then ARGB32 pixels, blue byte first
    pixels = numpy.frombuffer(picture.to_bytes()[8:], dtype=numpy.uint8)
    pixels = pixels.reshape(picture.height(), picture.width(), 4)[:, :, 2::-1].astype(float)
    height = round(picture.height() * width / picture.width())
    rows = coverage(picture.height(), height)
    columns = coverage(picture.width(), width)
    small = numpy.einsum("kj,rjc->rkc", columns, numpy.einsum("ri,ijc->rjc", rows, pixels))

    # palette of 128 colors
    # k-means starts from the most frequent colors, so the file is repeatable
    colors = small.reshape(-1, 3)
    values, counts = numpy.unique(numpy.rint(colors), axis=0, return_counts=True)
    palette = values[numpy.argsort(-counts, kind="stable")[:COLORS]]
    for _ in range(10):
        index = nearest(colors, palette)
        for entry in range(len(palette)):
            members = colors[index == entry]
            if len(members) > 0:
                palette[entry] = members.mean(axis=0)
    index = nearest(colors, palette).astype(numpy.uint8).reshape(height, width)
    palette = numpy.clip(numpy.rint(palette), 0, 255).astype(numpy.uint8)

    write_png(target, index, palette)


def coverage(size, target_size):
    """Share of each source pixel in each target pixel."""
    edges = numpy.linspace(0, size, target_size + 1)
    weights = numpy.zeros((target_size, size))
    for index in range(target_size):
        start, end = edges[index], edges[index + 1]
        for pixel in range(int(start), min(size, int(numpy.ceil(end)))):
            weights[index, pixel] = min(end, pixel + 1) - max(start, pixel)
        weights[index] /= end - start
    return weights


def nearest(colors, palette):
    distance = (colors ** 2).sum(axis=1)[:, None] - 2 * colors @ palette.T + (palette ** 2).sum(axis=1)[None, :]
    return distance.argmin(axis=1)


def write_png(path, index, palette):
    height, width = index.shape

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    scanlines = b"".join(b"\0" + row.tobytes() for row in index)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        output.write(chunk(b"PLTE", palette.tobytes()))
        output.write(chunk(b"tEXt", b"Software\0runs/small_picture.py"))
        output.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
        output.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
