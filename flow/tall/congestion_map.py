# ----------------------------------------------------------------------------
# congestion_map.py
# Picture of global-route demand against free tracks
# ----------------------------------------------------------------------------

import argparse
import struct
import sys
import zlib

# ============================================================================
# Colours
# ============================================================================

# One colour for each 10% of demand against free tracks, then one for a
# full edge and one for a gcell whose every shown layer is blocked
STEPS = [
    (20, 24, 72), (28, 44, 110), (30, 70, 140), (24, 104, 150), (30, 136, 130),
    (70, 160, 90), (140, 180, 50), (220, 200, 40), (240, 140, 30), (220, 60, 30),
]
FULL = (230, 40, 200)
BLOCKED = (96, 96, 96)
OUTLINE = (255, 255, 255)
BACKGROUND = (0, 0, 0)
INK = (230, 230, 230)

# Digits and the per cent sign, three pixels wide and five high
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"],
}

# ============================================================================
# Map
# ============================================================================


def read_map(path):
    notes = {"macros": []}
    header = None
    cells = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("# layout "):
                notes["layout"] = line[len("# layout "):]
            elif line.startswith("# die "):
                notes["die"] = [float(value) for value in line.split()[2:]]
            elif line.startswith("# macro "):
                notes["macros"].append([float(value) for value in line.split()[2:]])
            elif header is None:
                header = line.split("\t")
            else:
                cells.append(line.split("\t"))
    if header is None or not cells:
        sys.exit(f"congestion map: {path} holds no gcell")
    return notes, header, cells


def colour(shares):
    """Colour of a gcell from the shares of its shown layers (None: blocked)."""
    open_shares = [share for share in shares if share is not None]
    if not open_shares:
        return BLOCKED
    worst = max(open_shares)
    if worst >= 1.0:
        return FULL
    return STEPS[min(int(worst * 10), len(STEPS) - 1)]


def shares_of(cell, columns):
    shares = []
    for demand_column, free_column in columns:
        demand = int(cell[demand_column])
        free = int(cell[free_column])
        if free > 0:
            shares.append(demand / free)
        elif demand > 0:
            shares.append(float("inf"))
        else:
            shares.append(None)
    return shares


# ============================================================================
# Picture
# ============================================================================


def write_png(path, width, height, pixels, comment):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = bytearray()
    for y in range(height):
        raw.append(0)
        raw.extend(pixels[y * width * 3:(y + 1) * width * 3])
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace")))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of global-route demand against free tracks")
    parser.add_argument("map", help="gcell map written by flow/tall/crossings.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--layers", nargs="*", help="layers to show (all by default)")
    parser.add_argument("--scale", type=int, default=2, help="pixels for each gcell")
    arguments = parser.parse_args()

    notes, header, cells = read_map(arguments.map)
    layers = [name[:-len("_demand")] for name in header if name.endswith("_demand")]
    shown = arguments.layers or layers
    for layer in shown:
        if layer not in layers:
            sys.exit(f"congestion map: layer {layer} is not in {arguments.map}")
    columns = [(header.index(f"{layer}_demand"), header.index(f"{layer}_free")) for layer in shown]
    column_index = header.index("column")
    row_index = header.index("row")

    grid_columns = 1 + max(int(cell[column_index]) for cell in cells)
    grid_rows = 1 + max(int(cell[row_index]) for cell in cells)
    scale = arguments.scale
    map_width = grid_columns * scale
    map_height = grid_rows * scale
    legend_height = 9 * scale + 4
    width = map_width
    height = map_height + legend_height
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            at = (y * width + x) * 3
            pixels[at:at + 3] = bytes(rgb)

    for cell in cells:
        rgb = colour(shares_of(cell, columns))
        left = int(cell[column_index]) * scale
        top = (grid_rows - 1 - int(cell[row_index])) * scale
        for dy in range(scale):
            for dx in range(scale):
                paint(left + dx, top + dy, rgb)

    # Macro outlines
    die_x, die_y, die_ux, die_uy = notes["die"]
    x_scale = map_width / (die_ux - die_x)
    y_scale = map_height / (die_uy - die_y)
    for xl, yl, xh, yh in notes["macros"]:
        left = int((xl - die_x) * x_scale)
        right = int((xh - die_x) * x_scale)
        top = map_height - 1 - int((yh - die_y) * y_scale)
        bottom = map_height - 1 - int((yl - die_y) * y_scale)
        for x in range(left, right + 1):
            paint(x, top, OUTLINE)
            paint(x, bottom, OUTLINE)
        for y in range(top, bottom + 1):
            paint(left, y, OUTLINE)
            paint(right, y, OUTLINE)

    # Legend: a box for each step, labelled with its lower bound in per cent
    boxes = STEPS + [FULL]
    box_width = max(6, (width - 8) // len(boxes))
    glyph = max(1, scale // 2)
    for index, rgb in enumerate(boxes):
        left = 4 + index * box_width
        for y in range(map_height + 2, map_height + 2 + 3 * scale):
            for x in range(left, left + box_width - 2):
                paint(x, y, rgb)
        label = f"{index * 10}" + ("%" if index == len(boxes) - 1 else "")
        x = left
        for character in label:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(glyph):
                            for dx in range(glyph):
                                paint(x + column * glyph + dx, map_height + 3 + 3 * scale + row * glyph + dy, INK)
            x += 4 * glyph

    comment = (f"Generated by flow/tall/congestion_map.py from {arguments.map} "
               f"(layout {notes.get('layout', '?')}), layers {' '.join(shown)}")
    write_png(arguments.image, width, height, pixels, comment)
    print(f"congestion map: {arguments.image}, {grid_columns} x {grid_rows} gcells, layers {' '.join(shown)}")


if __name__ == "__main__":
    main()
