# Overflow map of a global route: python3 flow/octa/congestion_map.py CONGESTION_RPT DIE_WIDTH DIE_HEIGHT OUT_PNG
# Each pixel is one 4.6 um square of the die; grey is no overflow, then yellow to red up to 8 tracks over.
import re
import struct
import sys
import zlib

report, die_width, die_height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
scale = 4.6
width, height = int(die_width / scale) + 1, int(die_height / scale) + 1
overflow = [[0] * width for _ in range(height)]
pattern = re.compile(r"overflow:(\d+)")
box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
amount = 0
for line in open(report):
    found = pattern.search(line)
    if found:
        amount = int(found.group(1))
        continue
    found = box.search(line)
    if found:
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        for y in range(int(y0 / scale), min(height, int(y1 / scale) + 1)):
            for x in range(int(x0 / scale), min(width, int(x1 / scale) + 1)):
                overflow[y][x] += amount

rows = []
for y in reversed(range(height)):
    row = bytearray([0])
    for x in range(width):
        level = min(overflow[y][x], 8) / 8.0
        row += bytes((235, 235, 235)) if overflow[y][x] == 0 else bytes((255, int(230 * (1 - level)), 0))
    rows.append(bytes(row))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    image.write(chunk(b"IEND", b""))
total = sum(map(sum, overflow))
print(f"congestion_map: {out}, {width} x {height} pixels, summed overflow {total}")

# worst 250 um stretches, each pixel's overflow counted once
window = 250.0
stretches = {}
for y in range(height):
    for x in range(width):
        if overflow[y][x]:
            key = int(x * scale // window)
            stretches[key] = stretches.get(key, 0) + overflow[y][x]
for key, amount in sorted(stretches.items(), key=lambda item: -item[1])[:5]:
    print(f"congestion_map: x {key * window:6.0f} to {(key + 1) * window:6.0f} um: {amount}")
