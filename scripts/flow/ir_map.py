import csv
import struct
import sys
import zlib

# Usage: ir_map.py NET.voltage.csv SUPPLY_V OUT.png [BIN_UM]
# Draws the worst drop in each bin of the die from sign-off's IR report, blue
# at no drop and red at the worst drop of the net.

if len(sys.argv) not in (4, 5):
    sys.exit("usage: ir_map.py NET.voltage.csv SUPPLY_V OUT.png [BIN_UM]")
path, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
bin_um = float(sys.argv[4]) if len(sys.argv) == 5 else 2.0
scale = 4

# DROP PER BIN
points = []
with open(path) as file:
    for row in csv.DictReader(file):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = volts if volts < supply / 2 else supply - volts
        points.append((x, y, drop))
if not points:
    sys.exit(f"no points in {path}")
width = int(max(x for x, _, _ in points) / bin_um) + 1
height = int(max(y for _, y, _ in points) / bin_um) + 1
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column = int(x / bin_um)
    row = height - 1 - int(y / bin_um)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop
worst = max(drop for _, _, drop in points)


def colour(drop):
    if drop is None:
        return (0, 0, 0)
    level = drop / worst if worst > 0 else 0.0
    return (int(255 * level), int(80 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))


# PNG
rows = []
for line in grid:
    pixels = b"".join(bytes(colour(drop)) * scale for drop in line)
    rows.extend([b"\x00" + pixels] * scale)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    file.write(chunk(b"IEND", b""))
print(f"{path}: worst drop {1000 * worst:.1f} mV ({100 * worst / supply:.2f}%), {len(points)} points")
