#!/usr/bin/env python3
"""Draws the spare cells of a placed or routed DEF over its cells and SRAMs,
as a PPM picture.

usage: spares_picture.py DEF OUT.ppm [WIDTH]
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COLOURS = {"cell": (70, 70, 70), "sram": (40, 60, 110), "spread": (80, 200, 255), "swap": (255, 60, 60),
           "apb": (255, 190, 0), "tie": (255, 255, 255)}


def main():
    path, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    die = None
    cells = []
    section = False
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = COMPONENT.match(line)
            if match:
                cells.append(match.groups())
    if die is None or not cells:
        sys.exit(f"picture: {path} has no die area or no components")
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    def dot(x, y, colour, size=1):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        for dy in range(-size + 1, size):
            for dx in range(-size + 1, size):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = colour

    for name, master, x, y in cells:
        x, y = int(x), int(y)
        if master.startswith("fakeram"):
            for row in range(int(84.0 * 1000 * scale)):
                for column in range(int(33.25 * 1000 * scale)):
                    dot(x + column / scale, y + row / scale, COLOURS["sram"])
        elif not name.startswith("spare_"):
            dot(x, y, COLOURS["cell"])
    for name, master, x, y in cells:
        if name.startswith("spare_"):
            kind = "tie" if "_tie_" in name else "swap" if name.startswith("spare_swap_") else \
                "apb" if name.startswith("spare_apb_") else "spread"
            dot(int(x), int(y), COLOURS[kind], 2)
    with open(out, "w") as handle:
        handle.write(f"P3\n{width} {height}\n255\n")
        for row in pixels:
            handle.write(" ".join(f"{r} {g} {b}" for r, g, b in row) + "\n")
    print(f"picture: {len(cells)} components, spares drawn from {path}")


if __name__ == "__main__":
    main()
