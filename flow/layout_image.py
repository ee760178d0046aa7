# Run as: python3 flow/layout_image.py DEF PLATFORM_DIR IMAGE.png
import glob
import re
import struct
import sys
import zlib

import numpy

WIDTH = 1200

# COLOURS
# Cells named by synthesis after no unit are drawn as plain logic.
PALETTE = [
    ("background", (16, 16, 16)),
    ("core", (40, 40, 48)),
    ("logic", (92, 100, 112)),
    ("sram", (150, 150, 150)),
    ("sram edge", (230, 230, 230)),
    ("clock", (230, 50, 50)),
    ("lanes", (245, 160, 40)),
    ("u_sample_window", (60, 190, 245)),
    ("u_code_gen", (240, 80, 150)),
    ("u_energy_acc", (90, 210, 90)),
    ("u_scheduler", (235, 225, 60)),
    ("u_regs", (70, 110, 230)),
    ("u_peak_sorter", (170, 100, 230)),
    ("u_symbol_out", (40, 180, 160)),
    ("u_smp_in", (200, 130, 70)),
    ("u_ahb_bridge", (255, 255, 255)),
    ("pin", (255, 255, 0)),
]
INDEX = {name: i for i, (name, _) in enumerate(PALETTE)}


def macro_sizes(platform):
    sizes = {}
    files = glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(platform + "/lef/fakeram_*.lef")
    for name in files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def kind(name, master):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return None
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("ICG") or name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock"
    top = name.split(".")[0]
    if top.startswith("gen_lane["):
        return "lanes"
    return top if top in INDEX else "logic"


def read_def(path):
    scale = 1000.0
    die = None
    cells = []
    pins = []
    section = None
    entry = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [n / scale for n in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "cells"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END "):
            section = None
        elif section:
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            if not words or words[0] != "-":
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if not place:
                continue
            x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
            if section == "cells":
                cells.append((words[1].replace("\\", ""), words[2], x, y, place.group(3)))
            else:
                pins.append((x, y))
    return die, cells, pins


def write_png(path, pixels):
    height, width = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    palette = b"".join(bytes(colour) for _, colour in PALETTE)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    source, platform, target = sys.argv[1:4]
    sizes = macro_sizes(platform)
    die, cells, pins = read_def(source)
    step = (die[2] - die[0]) / WIDTH
    height = int(round((die[3] - die[1]) / step))
    pixels = numpy.full((height, WIDTH), INDEX["background"], dtype=numpy.uint8)

    def paint(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) / step))
        right = min(WIDTH, max(left + 1, int(round((x1 - die[0]) / step))))
        bottom = max(0, int((y0 - die[1]) / step))
        top = min(height, max(bottom + 1, int(round((y1 - die[1]) / step))))
        pixels[bottom:top, left:right] = colour

    # CORE
    # Rows of cells mark the core, fill included, so gaps in placement stay visible.
    for name, master, x, y, orient in cells:
        if master in sizes and re.match(r"(FILLER|DECAP|TAPCELL)", master):
            width, tall = sizes[master]
            paint(x, y, x + width, y + tall, INDEX["core"])

    # CELLS
    # Logic first, then units, clock cells and SRAMs on top.
    order = {"logic": 0, "sram": 3, "clock": 2}
    placed = []
    for name, master, x, y, orient in cells:
        group = kind(name, master)
        if group is None or master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        placed.append((order.get(group, 1), group, x, y, width, tall))
    for _, group, x, y, width, tall in sorted(placed, key=lambda item: item[0]):
        paint(x, y, x + width, y + tall, INDEX[group])
        if group == "sram":
            line = step
            paint(x, y, x + width, y + line, INDEX["sram edge"])
            paint(x, y + tall - line, x + width, y + tall, INDEX["sram edge"])
            paint(x, y, x + line, y + tall, INDEX["sram edge"])
            paint(x + width - line, y, x + width, y + tall, INDEX["sram edge"])

    # PINS
    for x, y in pins:
        paint(x - step, y - step, x + step, y + step, INDEX["pin"])

    write_png(target, pixels)
    print("image: %s, %d x %d pixels, %d cells drawn" % (target, WIDTH, height, len(placed)))


main()
