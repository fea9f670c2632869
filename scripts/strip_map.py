#!/usr/bin/env python3
"""Picture of the top's strip: registers coloured by unit, and the gcells
that global routing left over capacity, from a placed DEF and a congestion
report. The strip is cut into bands drawn side by side, south on the left."""
import argparse
import re
import struct
import zlib

UNIT_COLOURS = {
    "u_link_fifo": (60, 110, 220),
    "u_stream_demux": (0, 170, 200),
    "u_word_arbiter": (150, 80, 200),
    "u_stream_unpacker0": (230, 120, 40),
    "u_stream_unpacker1": (220, 180, 30),
    "u_stream_unpacker2": (200, 90, 120),
    "u_stream_unpacker3": (140, 150, 40),
    "u_slot_map": (40, 160, 70),
    "u_link_framer": (20, 100, 40),
    "u_reg_port": (120, 120, 120),
}
OTHER = (205, 205, 205)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def read_def(path):
    units = 1000
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return cells


def read_congestion(path):
    boxes = []
    usage = capacity = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and capacity is not None:
                boxes.append(tuple(float(value) for value in match.groups()) + (usage / max(capacity, 1),))
                capacity = None
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--strip-right", type=float, required=True, help="x of the strip's east edge in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bands", type=int, default=6)
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    band_height = args.height / args.bands
    band_width = int(args.strip_right * args.scale) + 8
    width = band_width * args.bands
    height = int(band_height * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def plot(x, y, colour, size=2):
        band = min(int(y // band_height), args.bands - 1)
        px = int(band * band_width + x * args.scale)
        py = height - 1 - int((y - band * band_height) * args.scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= px + dx < width and 0 <= py - dy < height:
                    index = ((py - dy) * width + px + dx) * 3
                    pixels[index:index + 3] = bytes(colour)

    counts = {}
    for name, master, x, y in read_def(args.def_file):
        if x > args.strip_right:
            continue
        unit = name.split(".")[0]
        unit = re.sub(r"\[\d+\]$", "", unit)
        colour = UNIT_COLOURS.get(unit, OTHER) if "dfrbp" in master or "dllrq" in master else OTHER
        size = 2 if colour != OTHER else 1
        plot(x, y, colour, size)
        if colour != OTHER:
            counts[unit] = counts.get(unit, 0) + 1

    over = 0
    if args.congestion:
        for x0, y0, x1, y1, ratio in read_congestion(args.congestion):
            if x0 > args.strip_right or ratio <= 1.0:
                continue
            over += 1
            red = (255, 0, 0) if ratio > 1.3 else (255, 140, 140)
            y = y0
            while y < y1:
                x = x0
                while x < x1:
                    plot(x, y, red, 1)
                    x += 2.0 / args.scale
                y += 2.0 / args.scale

    for band in range(1, args.bands):
        for y in range(height):
            index = (y * width + band * band_width - 4) * 3
            pixels[index:index + 3] = b"\x00\x00\x00"
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height} px, {sum(counts.values())} registers, {over} gcells over capacity")


if __name__ == "__main__":
    main()
