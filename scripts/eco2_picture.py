"""Picture of the metal-only change: python3 eco2_picture.py BOXES PNG

Cells grey, unused spares pale red, used spares dark red, and the changed
nets' wires coloured by layer (M2 blue, M3 green, M4 orange, M5 purple)."""
import struct
import sys
import zlib

SCALE = 20.0 / 1000  # pixels per database unit, 20 per um
LAYERS = {"M1": (120, 120, 120), "M2": (30, 90, 230), "M3": (20, 160, 60),
          "M4": (240, 140, 0), "M5": (150, 40, 200)}
CELLS = {"other": (215, 215, 215), "spare": (250, 190, 190), "used": (180, 0, 0)}

rows = [line.split() for line in open(sys.argv[1])]
if not rows or rows[0][0] != "window":
    sys.exit(f"eco2_picture: no window line in {sys.argv[1]}")
x0, y0, x1, y1 = (int(value) for value in rows[0][1:])
width = int((x1 - x0) * SCALE) + 1
height = int((y1 - y0) * SCALE) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def fill(a0, b0, a1, b1, colour, inset=0):
    for y in range(max(0, int((b0 - y0) * SCALE) + inset), min(height, int((b1 - y0) * SCALE) + 1 - inset)):
        row = image[height - 1 - y]
        for x in range(max(0, int((a0 - x0) * SCALE) + inset), min(width, int((a1 - x0) * SCALE) + 1 - inset)):
            row[x] = colour


for row in rows[1:]:
    if row[0] == "cell":
        fill(*(int(value) for value in row[1:5]), CELLS[row[5]], inset=1)
wires = 0
for layer in ("M1", "M2", "M3", "M4", "M5"):
    for row in rows[1:]:
        if row[0] == "wire" and row[1] == layer:
            fill(*(int(value) for value in row[2:6]), LAYERS[layer])
            wires += 1
if wires == 0:
    sys.exit("eco2_picture: no wire of a changed net in the window")

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"eco2_picture: {width} x {height} pixels, {wires} wire shapes, in {sys.argv[2]}")
