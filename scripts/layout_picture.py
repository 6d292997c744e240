# ======================================================================
# layout_picture.py        Small placement picture of a database
# ======================================================================

import struct
import sys
import zlib

import numpy
import odb

WIDTH = 640

# Colours by instance kind
COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "halo": (250, 210, 160),
    "sram": (90, 90, 110),
    "flop": (40, 90, 200),
    "logic": (80, 170, 90),
    "repeater": (230, 140, 40),
    "tap": (170, 170, 170),
    "pin": (200, 30, 30),
}


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "sram"
    if name.startswith("TAPCELL"):
        return "tap"
    if master.isSequential():
        return "flop"
    if name.startswith(("BUF", "INV", "HB")):
        return "repeater"
    return "logic"


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return (struct.pack(">I", len(data)) + tag + data
                + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main(database_path, picture_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    image = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    def fill(box, colour, grow=0):
        x0 = max(0, int((box.xMin() - grow - die.xMin()) * scale))
        x1 = min(WIDTH, max(x0 + 1, int((box.xMax() + grow - die.xMin()) * scale)))
        y1 = height - max(0, int((box.yMin() - grow - die.yMin()) * scale))
        y0 = height - min(height, max(int((box.yMax() + grow - die.yMin()) * scale), 1))
        image[y0:max(y1, y0 + 1), x0:x1] = colour

    fill(block.getCoreArea(), COLOURS["core"])

    # Halos first, then SRAMs, then cells, so that small cells stay visible
    instances = list(block.getInsts())
    for inst in instances:
        if inst.getMaster().isBlock():
            halo = inst.getHalo()
            grow = halo.xMin() if halo else 0
            fill(inst.getBBox(), COLOURS["halo"], grow)
    for inst in instances:
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), COLOURS["sram"])
    for inst in instances:
        if not inst.getMaster().isBlock() and inst.isPlaced():
            fill(inst.getBBox(), COLOURS[kind(inst.getMaster())])

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                fill(box, COLOURS["pin"], grow=int(0.6 / scale))

    write_png(picture_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
