"""Draw global-route overflow from a congestion report over the macro outlines of a DEF, as a PNG."""
import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"capacity:(\d+)\s+usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_report(path):
    with open(path) as stream:
        text = stream.read()
    entries = []
    for block in text.split("violation type:")[1:]:
        match = ENTRY.search(block)
        if not match:
            sys.exit("unparsed entry in %s: %s" % (path, block[:120]))
        capacity, usage = int(match.group(1)), int(match.group(2))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[2:])
        entries.append(((x0 + x1) / 2, (y0 + y1) / 2, usage - capacity))
    return entries


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as stream:
            for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.S | re.M):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    die = None
    boxes = []
    units = 1000.0
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            match = re.match(r"\s+- \S+ (\S+) .*FIXED \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(2)) / units, float(match.group(3)) / units
                boxes.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit("no DIEAREA in " + def_path)
    return die, boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bin", type=float, default=5.0, help="square in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    entries = read_report(args.report)
    die, boxes = read_macros(args.def_file, args.lef)
    columns = int(die[2] / args.bin) + 1
    rows = int(die[3] / args.bin) + 1
    overflow = [0] * (columns * rows)
    for x, y, excess in entries:
        if excess > 0:
            overflow[int(y / args.bin) * columns + int(x / args.bin)] += excess
    peak = max(overflow) if entries else 0

    width = int(die[2] * args.scale)
    height = int(die[3] * args.scale)
    pixels = bytearray([255] * (width * height * 3))
    for px in range(width):
        for py in range(height):
            x, y = px / args.scale, die[3] - py / args.scale
            colour = (255, 255, 255)
            for box in boxes:
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    colour = (200, 215, 235)
                    break
            value = overflow[min(int(y / args.bin), rows - 1) * columns + min(int(x / args.bin), columns - 1)]
            if value > 0 and peak > 0:
                share = min(1.0, (value / peak) ** 0.5)
                colour = (255, int(220 * (1 - share)), 0)
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)
    write_png(args.out, width, height, pixels)

    print("%d overflowing gcell edges, %d tracks over, peak %d tracks in a %.0f um square"
          % (sum(1 for entry in entries if entry[2] > 0), sum(overflow), peak, args.bin))
    ranked = sorted(range(len(overflow)), key=lambda index: -overflow[index])[:5]
    for index in ranked:
        if overflow[index]:
            print("  %6d tracks at (%.0f, %.0f) um" % (overflow[index], (index % columns + 0.5) * args.bin,
                                                      (index // columns + 0.5) * args.bin))


if __name__ == "__main__":
    main()
