"""Placement picture with the cells coloured by unit: python3 placement_picture.py BOXES PNG [spares]

With 'spares', the units are drawn pale and each spare group stands out in red."""
import struct
import sys
import zlib

SCALE = 3.0 / 1000  # pixels per database unit, 3 per um
UNITS = {
    "u_ingress": (230, 120, 0),
    "u_pack": (200, 200, 0),
    "u_crc": (0, 160, 0),
    "u_sigstore": (0, 120, 220),
    "u_band_buffer": (150, 0, 200),
    "u_window": (220, 0, 120),
    "u_formatter": (0, 200, 200),
    "u_egress": (200, 30, 30),
    "u_status": (90, 90, 90),
}
CLOCK_PREFIXES = ("clkbuf", "delaybuf", "clkload")

rows = [line.split() for line in open(sys.argv[1])]
die = [int(value) for value in rows[0][1:]]
width = int(die[2] * SCALE) + 1
height = int(die[3] * SCALE) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
        row = image[height - 1 - y]
        for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
            row[x] = colour


# macros first, then cells and pins over them
for row in rows[1:]:
    if row[0] == "macro":
        fill(*map(int, row[2:6]), (170, 170, 170))

spares_only = len(sys.argv) > 3 and sys.argv[3] == "spares"


def pale(colour):
    return tuple(255 - (255 - value) // 4 for value in colour)


for row in rows[1:]:
    name = row[1]
    if row[0] == "cell" and not name.startswith("spare_"):
        colour = (215, 215, 215)
        for unit, unit_colour in UNITS.items():
            if name.startswith(unit):
                colour = unit_colour
        if name.startswith(CLOCK_PREFIXES):
            colour = (0, 0, 0)
        fill(*map(int, row[2:6]), pale(colour) if spares_only else colour)

# spare groups, 1 um wider on every side so that a group of two rows shows
for row in rows[1:]:
    if row[0] == "cell" and row[1].startswith("spare_"):
        x0, y0, x1, y1 = map(int, row[2:6])
        pad = 1000 if spares_only else 0
        fill(x0 - pad, y0 - pad, x1 + pad, y1 + pad, (230, 0, 0) if spares_only else (0, 0, 0))
    elif row[0] == "pin" and name not in ("VDD", "VSS"):
        x0, y0, x1, y1 = map(int, row[2:6])
        fill(x0 - 1500, y0 - 1500, x1 + 1500, y1 + 1500, (0, 0, 0))

# plain PNG writer
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
print(f"wrote {sys.argv[2]}, {width} x {height}")
