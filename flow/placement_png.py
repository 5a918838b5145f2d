#!/usr/bin/env python3
"""Draw a small PNG of the placement from nextpnr's routed JSON, one colour per unit."""
import json
import re
import struct
import sys
import zlib

COLOURS = [
    (r"g_compressor", (220, 60, 60)),
    (r"g_decompressor", (60, 110, 220)),
    (r"radio_rx_bridge|radio_tx_bridge", (240, 170, 30)),
    (r"fh_rx_bridge|fh_tx_bridge", (40, 170, 90)),
    (r"framer|deframer", (150, 70, 190)),
    (r"sample_buffer", (30, 180, 190)),
    (r".", (150, 150, 150)),
]
SCALE = 5


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: placement_png.py routed.json out.png", file=sys.stderr)
        return 2
    design = json.load(open(sys.argv[1]))
    top = next(iter(design["modules"].values()))
    placed = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), name))
    if not placed:
        print("placement_png: FAIL: no placed cells in the JSON", file=sys.stderr)
        return 1
    width = (max(x for x, _, _ in placed) + 1) * SCALE
    height = (max(y for _, y, _ in placed) + 1) * SCALE
    pixels = bytearray([255] * width * height * 3)
    for x, y, name in placed:
        colour = next(c for pattern, c in COLOURS if re.search(pattern, name))
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)
    print(f"placement_png: {len(placed)} cells, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
