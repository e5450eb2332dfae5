# ---------------------------------------------------------------------------
# picture.py: small PNG of a placed layout for the run records
# ---------------------------------------------------------------------------
import argparse
import struct
import zlib

import numpy

# Cell groups by the instance name's first level, then fixed kinds
COLOURS = {
    "u_analysis": (70, 130, 230),
    "u_fft_fwd": (60, 190, 220),
    "u_reorder_fwd": (40, 150, 150),
    "u_twiddle_fwd": (90, 200, 140),
    "u_equalizer": (230, 200, 60),
    "u_twiddle_inv": (230, 150, 60),
    "u_reorder_inv": (220, 110, 90),
    "u_fft_inv": (220, 80, 80),
    "u_synthesis": (200, 90, 200),
    "u_forward_exchange": (60, 190, 220),
    "u_inverse_exchange": (220, 80, 80),
    "u_distributor": (70, 130, 230),
    "u_input": (90, 200, 140),
    "u_merger": (200, 90, 200),
    "u_axi_slave": (230, 200, 60),
    "u_regs": (230, 150, 60),
    "u_config": (220, 110, 90),
    "u_profile_store": (150, 150, 230),
    "other": (150, 150, 150),
    "tap": (70, 70, 70),
}
ROW = (28, 28, 36)
BLOCKAGE = (60, 60, 25)
MACRO = (240, 150, 40)
PARTITION = (45, 45, 70)
PIN = (80, 255, 80)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png_file")
    parser.add_argument("--size", type=int, default=640)
    args = parser.parse_args()

    boxes = []
    with open(args.boxes) as text:
        for line in text:
            kind, group, *numbers = line.split()
            boxes.append((kind, group, *map(float, numbers)))
    die = next(box for box in boxes if box[0] == "die")
    scale = args.size / max(die[4] - die[2], die[5] - die[3])
    image = numpy.zeros((args.size, args.size, 3), dtype=numpy.uint8)

    def paint(box, colour, grow=0):
        x1 = int((box[2] - die[2]) * scale) - grow
        x2 = max(int((box[4] - die[2]) * scale), x1 + 1) + grow
        y1 = int((box[3] - die[3]) * scale) - grow
        y2 = max(int((box[5] - die[3]) * scale), y1 + 1) + grow
        image[max(args.size - y2, 0):max(args.size - y1, 0), max(x1, 0):max(x2, 0)] = colour

    for kind, colour in (("row", ROW), ("blockage", BLOCKAGE)):
        for box in boxes:
            if box[0] == kind:
                paint(box, colour)
    for box in boxes:
        if box[0] == "macro":
            paint(box, PARTITION if box[1] == "cdeq_part" else MACRO)
    for box in boxes:
        if box[0] == "cell":
            paint(box, COLOURS.get(box[1], COLOURS["other"]))
    for box in boxes:
        if box[0] == "pin":
            paint(box, PIN, grow=1)
    write_png(args.png_file, image)


if __name__ == "__main__":
    main()
