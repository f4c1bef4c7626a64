import struct
import sys
import zlib

boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

colours = {"die": (255, 255, 255), "block": (200, 215, 235), "sram": (60, 120, 190), "cell": (40, 150, 70)}
boxes = []
with open(boxes_path) as lines:
    for line in lines:
        kind, *numbers = line.split()
        boxes.append((kind, *map(float, numbers)))

_, left, bottom, right, top = next(box for box in boxes if box[0] == "die")
scale = width / (right - left)
height = max(1, round((top - bottom) * scale))
pixels = [[colours["die"]] * width for _ in range(height)]

# blocks first, then macros and cells over them; north is up
for kind in ("block", "sram", "cell"):
    for name, x0, y0, x1, y1 in boxes:
        if name != kind:
            continue
        columns = range(max(0, int((x0 - left) * scale)), min(width, max(int((x0 - left) * scale) + 1, round((x1 - left) * scale))))
        rows = range(max(0, int((top - y1) * scale)), min(height, max(int((top - y1) * scale) + 1, round((top - y0) * scale))))
        for row in rows:
            for column in columns:
                pixels[row][column] = colours[kind]

frame = (90, 90, 90)
for row in range(height):
    pixels[row][0] = pixels[row][width - 1] = frame
pixels[0] = pixels[height - 1] = [frame] * width

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture {png_path}: {width} x {height} pixels of {right - left:.1f} x {top - bottom:.1f} um")
