"""Map of a level's spare clusters over its cells, as a PNG, from the final DEF."""

import argparse
import re
import struct
import zlib

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

BACKGROUND = (255, 255, 255)
CELL = (190, 190, 190)
MACRO = (225, 232, 245)
SPARE = (200, 20, 20)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the spares, such as spare_tile_")
    parser.add_argument("--macro-size", nargs=3, metavar=("MASTER", "WIDTH_UM", "HEIGHT_UM"), action="append",
                        default=[], help="outline of a hard macro to draw")
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = None
    die = None
    placed = []
    with open(args.def_file) as source:
        in_components = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    placed.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or die is None or not placed:
        raise SystemExit(f"{args.def_file}: no units, die area or placed components")

    # RASTER
    scale = args.width / (die[2] - die[0])
    height = max(1, round((die[3] - die[1]) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    macros = {master: (float(width) * units, float(high) * units) for master, width, high in args.macro_size}

    def box(x, y, width, high, colour, least=1):
        x0 = int((x - die[0]) * scale)
        x1 = max(x0 + least, int((x + width - die[0]) * scale))
        y1 = height - int((y - die[1]) * scale)
        y0 = min(y1 - least, height - int((y + high - die[1]) * scale))
        image[max(0, y0):max(0, y1), max(0, x0):max(0, x1)] = colour

    spares = 0
    for name, master, x, y in placed:
        if master in macros:
            box(x, y, *macros[master], MACRO)
    for name, master, x, y in placed:
        if master in macros or name.startswith(args.prefix) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box(x, y, 0.27 * units, 0.27 * units, CELL)
    for name, master, x, y in placed:
        if name.startswith(args.prefix):
            box(x, y, 0.54 * units, 0.54 * units, SPARE, least=3)
            spares += 1
    if not spares:
        raise SystemExit(f"{args.def_file}: no cell named {args.prefix}*")
    write_png(args.out, image)
    print(f"{spares} spare cells drawn on {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
