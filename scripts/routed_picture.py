# ======================================================================
# routed_picture.py        Small picture of a routed database
# ======================================================================

# Run as: openroad -no_init -exit -python scripts/routed_picture.py DATABASE PICTURE

import struct
import sys
import zlib

import numpy
import odb

WIDTH = 640

# Signal wires by layer, drawn upward so that higher layers lie on top
COLOURS = {
    "background": (255, 255, 255),
    "core": (240, 240, 240),
    "sram": (70, 70, 90),
    "M2": (120, 160, 230),
    "M3": (110, 190, 130),
    "M4": (220, 190, 70),
    "M5": (235, 130, 60),
    "M6": (210, 70, 80),
    "M7": (150, 70, 180),
    "pin": (200, 30, 30),
}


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

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die.xMin()) * scale))
        right = min(WIDTH, max(left + 1, int((x1 - die.xMin()) * scale)))
        top = height - min(height, max(int((y1 - die.yMin()) * scale), 1))
        bottom = height - max(0, int((y0 - die.yMin()) * scale))
        image[top:max(bottom, top + 1), left:right] = colour

    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), COLOURS["core"])

    # Wire segments of every signal net, grouped by layer: each point of a
    # path joins the one before it on the path's current layer
    segments = {name: [] for name in ("M2", "M3", "M4", "M5", "M6", "M7")}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        previous = None
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                        odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                previous = None
            elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                name = decoder.getLayer().getName()
                if previous is not None and name in segments:
                    segments[name].append((min(previous[0], point[0]), min(previous[1], point[1]),
                                           max(previous[0], point[0]), max(previous[1], point[1])))
                previous = point
    for name, boxes in segments.items():
        for box in boxes:
            fill(*box, COLOURS[name])

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["sram"])

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                grow = int(0.6 / scale)
                fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, COLOURS["pin"])

    write_png(picture_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
