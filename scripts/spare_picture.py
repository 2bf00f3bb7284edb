#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

SPARE = re.compile(r"^\s*- spare_c\d+_")


# DEF WITH THE SPARES ALONE
def spares_only(source, target, empty):
    text = open(source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    statements = re.findall(r"^\s*- [^;]*;\n?", text[start:end], re.M)
    kept = [statement for statement in statements if SPARE.match(statement)]
    if not kept:
        sys.exit(f"spare_picture: no spare cell in {source}")
    if empty:
        kept = []
    # The pins stay, because they set the picture's extent
    pins_start = text.index("\nPINS ", end)
    pins_end = text.index("\nEND PINS", pins_start) + len("\nEND PINS")
    body = f"\nCOMPONENTS {len(kept)} ;\n" + "".join(kept).rstrip("\n") + "\nEND COMPONENTS"
    open(target, "w").write(text[:start] + body + text[pins_start:pins_end] + "\nEND DESIGN\n")
    print(f"spare_picture: {len(kept)} cells in {target}")


# PNG READ AND WRITE
def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"spare_picture: {path} is not a PNG")
    position = 8
    chunks = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color = struct.unpack(">IIBB", body[:10])
            if depth != 8 or color not in (2, 6):
                sys.exit(f"spare_picture: {path} is not 8-bit RGB or RGBA")
        elif kind == b"IDAT":
            chunks += body
        position += 12 + length
    channels = 4 if color == 6 else 3
    raw = zlib.decompress(chunks)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        line = raw[row * (stride + 1):(row + 1) * (stride + 1)]
        kind, line = line[0], bytearray(line[1:])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + predictor) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    color = 6 if channels == 4 else 2
    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    open(path, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


# SPARES IN RED OVER THE LAYOUT
# A pixel is a spare's where the picture of the spares alone differs from
# the picture of the same layout without any cell.
def compose(layout, spares, empty, target):
    width, height, channels, rows = read_png(layout)
    spare_width, spare_height, spare_channels, spare_rows = read_png(spares)
    empty_width, empty_height, empty_channels, empty_rows = read_png(empty)
    if (width, height) != (spare_width, spare_height) or (width, height) != (empty_width, empty_height):
        sys.exit("spare_picture: the pictures differ in size")
    marked = 0
    for row in range(height):
        for column in range(width):
            pixel = spare_rows[row][column * spare_channels:(column + 1) * spare_channels]
            if pixel == empty_rows[row][column * empty_channels:(column + 1) * empty_channels]:
                continue
            for down in (0, 1):
                for right in (0, 1):
                    target_row = min(row + down, height - 1)
                    target_column = min(column + right, width - 1)
                    start = target_column * channels
                    rows[target_row][start:start + 3] = b"\xff\x20\x20"
            marked += 1
    write_png(target, width, height, channels, rows)
    print(f"spare_picture: {marked} pixels of spare cells marked in {target}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    only = commands.add_parser("only")
    only.add_argument("def_file")
    only.add_argument("out")
    only.add_argument("--empty", action="store_true", help="no cell at all")
    both = commands.add_parser("compose")
    both.add_argument("layout")
    both.add_argument("spares")
    both.add_argument("empty")
    both.add_argument("out")
    args = parser.parse_args()
    if args.command == "only":
        spares_only(args.def_file, args.out, args.empty)
    else:
        compose(args.layout, args.spares, args.empty, args.out)


if __name__ == "__main__":
    main()
