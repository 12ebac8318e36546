"""Picture of an ECO's window from scripts/eco_picture_data.tcl's lines:
frozen cells light grey, held signal wires grey, wires that the ECO routed
red, and new cells blue (drawn two pixels wider on each side).
    python3 scripts/eco_picture.py --data eco.tsv --png eco.png [--width 1200]
"""
import argparse
import struct
import zlib

COLOURS = {
    "cell": (236, 236, 236),
    "new": (30, 80, 220),
    "held": (200, 200, 205),
    "routed": (215, 40, 40),
}
ORDER = ("cell", "held", "routed", "new")
# new cells are drawn this many pixels wider on each side, to be seen
GROW = {"new": 2}


def read(path):
    window = None
    shapes = {kind: [] for kind in ORDER}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "window" and len(fields) == 6:
                window = [int(value) for value in fields[1:5]]
            elif fields[0] in ("cell", "new") and len(fields) == 5:
                shapes[fields[0]].append([int(value) for value in fields[1:]])
            elif fields[0] in ("held", "routed") and len(fields) == 6:
                shapes[fields[0]].append([int(value) for value in fields[2:]])
            else:
                raise SystemExit(f"eco picture: {path} line {number} unread: {line.strip()}")
    if window is None:
        raise SystemExit(f"eco picture: {path} has no window line")
    if not shapes["new"] or not shapes["routed"]:
        raise SystemExit(f"eco picture: {path} has no new cell or no routed wire")
    return window, shapes


def draw(window, shapes, width):
    x1, y1, x2, y2 = window
    scale = width / (x2 - x1)
    height = max(1, round((y2 - y1) * scale))
    pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]
    for kind in ORDER:
        red, green, blue = COLOURS[kind]
        grow = GROW.get(kind, 0)
        for a, b, c, d in shapes[kind]:
            left = max(0, int((a - x1) * scale) - grow)
            right = min(width - 1, max(left, int((c - x1) * scale) + grow))
            top = max(0, int((y2 - d) * scale) - grow)
            bottom = min(height - 1, max(top, int((y2 - b) * scale) + grow))
            for row in range(top, bottom + 1):
                line = pixels[row]
                for column in range(left, right + 1):
                    line[3 * column:3 * column + 3] = bytes((red, green, blue))
    return pixels


def save(pixels, path):
    height = len(pixels)
    width = len(pixels[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--data", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()
    window, shapes = read(arguments.data)
    save(draw(window, shapes, arguments.width), arguments.png)
    print(f"eco picture: {arguments.png}, " + ", ".join(f"{len(shapes[kind])} {kind}" for kind in ORDER))


if __name__ == "__main__":
    main()
