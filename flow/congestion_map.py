# Run as: python3 flow/congestion_map.py PLACED.def CONGESTION.rpt MAP.png
import re
import struct
import sys
import zlib

source, report, target = sys.argv[1:4]

# DIE AND SRAMS
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}
macros = []
for name, master, x, y in re.findall(r"- (\S+) (fakeram_\w+) .*?\( (\d+) (\d+) \)", text):
    width, height = sizes[master]
    macros.append((int(x) / units, int(y) / units, width, height))

# CONGESTED GCELL EDGES
boxes = []
for capacity, usage, x0, y0, x1, y1 in re.findall(
        r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read(), re.S):
    boxes.append((int(usage) - int(capacity), float(x0), float(y0), float(x1), float(y1)))

# PICTURE
# Four pixels a micron; north is up. SRAMs are grey, congested gcells red with a halo.
scale = 4
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
pixels = [[(24, 24, 32)] * width for _ in range(height)]

def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour

for x, y, w, h in macros:
    fill(x, y, x + w, y + h, (110, 110, 120))
for _, x0, y0, x1, y1 in boxes:
    fill(x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5, (200, 120, 40))
for _, x0, y0, x1, y1 in boxes:
    fill(x0, y0, x1, y1, (255, 30, 30))

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(target, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print("congestion: %d gcell edges over the adjusted capacity, map in %s" % (len(boxes), target))
