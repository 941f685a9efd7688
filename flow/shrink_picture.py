#!/usr/bin/env python3
"""Scale a layout picture down by whole steps, and cut its colours until it fits a size."""

import argparse
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG file")
    position = 8
    compressed = bytearray()
    width = height = channels = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
            channels = {2: 3, 6: 4}.get(colour)
            if depth != 8 or channels is None or interlace:
                raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
        elif kind == b"IDAT":
            compressed += body
        elif kind == b"IEND":
            break
    raw = zlib.decompress(bytes(compressed))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])
        if kind == 1:
            for i in range(channels, stride):
                row[i] = (row[i] + row[i - channels]) & 0xFF
        elif kind == 2:
            for i in range(stride):
                row[i] = (row[i] + previous[i]) & 0xFF
        elif kind == 3:
            for i in range(stride):
                left = row[i - channels] if i >= channels else 0
                row[i] = (row[i] + ((left + previous[i]) >> 1)) & 0xFF
        elif kind == 4:
            for i in range(stride):
                left = row[i - channels] if i >= channels else 0
                up = previous[i]
                corner = previous[i - channels] if i >= channels else 0
                estimate = left + up - corner
                to_left = abs(estimate - left)
                to_up = abs(estimate - up)
                to_corner = abs(estimate - corner)
                if to_left <= to_up and to_left <= to_corner:
                    guess = left
                elif to_up <= to_corner:
                    guess = up
                else:
                    guess = corner
                row[i] = (row[i] + guess) & 0xFF
        elif kind != 0:
            raise ValueError(f"{path}: unknown row filter {kind}")
        rows.append(row)
        previous = row
    return width, height, channels, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def shrink(width, height, channels, rows, step):
    """Average step x step blocks into one RGB pixel."""
    new_width = width // step
    new_height = height // step
    area = step * step
    result = []
    for y in range(new_height):
        sums = [0] * (new_width * 3)
        for row in rows[y * step:(y + 1) * step]:
            for x in range(new_width):
                base = x * step * channels
                for dx in range(step):
                    pixel = base + dx * channels
                    sums[3 * x] += row[pixel]
                    sums[3 * x + 1] += row[pixel + 1]
                    sums[3 * x + 2] += row[pixel + 2]
        result.append(bytearray(value // area for value in sums))
    return new_width, new_height, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    args = parser.parse_args()

    width, height, channels, rows = read_png(args.source)
    step = -(-width // args.width)
    width, height, rows = shrink(width, height, channels, rows, step)

    # Fewer bits a channel until the file fits
    for bits in (8, 6, 5, 4, 3):
        mask = (0xFF << (8 - bits)) & 0xFF
        quantized = [bytearray(value & mask for value in row) for row in rows]
        size = write_png(args.target, width, height, quantized)
        if size <= args.max_bytes:
            print(f"{args.target}: {width} x {height} px, {size} bytes, {bits} bits a channel")
            return 0
    print(f"{args.target}: still {size} bytes at 3 bits a channel", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
