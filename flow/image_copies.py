"""Draws the placed cells of a window: the lanes and regions, or one lane's three copies and their tree buffers, each in its own colour."""
import argparse
import struct
import zlib

import numpy

COLOURS = {
    "die": (20, 20, 20),
    "core": (0, 0, 0),
    "blockage": (45, 25, 25),
    "pad": (150, 150, 150),
    "cell": (80, 80, 80),
    "shared": (120, 120, 120),
    "spi": (150, 150, 110),
    "region": (230, 230, 230),
    "spare": (250, 220, 40),
    "macro": (40, 70, 150),
    "lane0": (200, 140, 40),
    "lane1": (40, 160, 150),
    "lane2": (160, 80, 170),
    "lane3": (120, 170, 50),
    "copy0": (230, 60, 50),
    "copy1": (60, 200, 70),
    "copy2": (70, 130, 255),
    "tree0": (255, 170, 160),
    "tree1": (170, 255, 170),
    "tree2": (170, 200, 255),
}
ORDER = ["die", "core", "blockage", "pad", "macro", "cell", "shared", "spi", "lane0", "lane1", "lane2", "lane3",
         "copy0", "copy1", "copy2", "tree0", "tree1", "tree2", "spare", "region"]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def read_boxes(path):
    boxes = []
    with open(path) as cells:
        for line in cells:
            label, *numbers = line.split()
            boxes.append((label, *map(float, numbers)))
    return boxes


def draw_cells(boxes, area, scale, copies=False):
    x0, y0, x1, y1 = area
    if copies:
        boxes = [("cell", *box[1:]) if box[0].startswith("lane") or box[0] in ("shared", "spi") else box for box in boxes]
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    # outlines first, then cells, so the copies are drawn over them
    for label, bx0, by0, bx1, by1 in sorted(boxes, key=lambda box: ORDER.index(box[0])):
        left = int((bx0 - x0) * scale)
        right = int((bx1 - x0) * scale)
        top = int((y1 - by1) * scale)
        bottom = int((y1 - by0) * scale)
        left, right = max(left, 0), min(right, width)
        top, bottom = max(top, 0), min(bottom, height)
        if left >= right or top >= bottom:
            continue
        if label == "region":
            image[top:bottom, [left, right - 1]] = COLOURS[label]
            image[[top, bottom - 1], left:right] = COLOURS[label]
            continue
        image[top:bottom, left:right] = COLOURS[label]
        if label in ("die", "core", "blockage"):
            continue
        if right - left > 2 and bottom - top > 2:
            image[top + 1:bottom - 1, left + 1:right - 1] = [value * 3 // 4 for value in COLOURS[label]]
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("image")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--copies", action="store_true", help="draw the lanes' other cells in grey")
    options = parser.parse_args()

    boxes = read_boxes(options.cells)
    area = options.area if options.area else boxes[0][1:]
    write_png(options.image, draw_cells(boxes, area, options.scale, options.copies))


if __name__ == "__main__":
    main()
