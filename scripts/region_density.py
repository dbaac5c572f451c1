#!/usr/bin/env python3
"""Standard-cell density by region of a placed or floorplanned layout.

Free area is the core less the macros and the hard placement blockages (the
halos); soft blockages at the channel mouths count as free. A cell counts in
the region that holds its centre, at its own area (scan twins as placed).
Regions follow the macros: the line-buffer column (its channels, the strip
below the stack and the rest), the centre column west and east of the
pass-through corridor, the corridor, and the FIFO column (its channels, the
stream gap between the pairs and the strips north and south of the stack).
"""
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
parser.add_argument("--corridor", required=True, help="corridor centre and width in um, e.g. 1200,80")
parser.add_argument("--cells", type=float, help="cell area in um2 to spread in place of the layout's own cells")
parser.add_argument("--name", default="", help="column heading")
parser.add_argument("--map", help="PNG of the density in square tiles, white free of cells to red full, grey blocked")
parser.add_argument("--tile", type=float, default=20.0, help="tile size of the map in um")
args = parser.parse_args()

# SIZES
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
if not sizes:
    sys.exit("region_density: no SIZE in the LEFs")

# LAYOUT
text = open(args.layout).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [tuple(float(v) / units for v in m.groups())
        for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
if not rows:
    sys.exit("region_density: no ROW in the DEF")
row_height = sizes.get(next(iter(re.findall(r"^ROW \S+ (\S+)", text, re.M))), (0, 3.78))[1]
core = (min(r[0] for r in rows), min(r[1] for r in rows),
        max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit("region_density: no COMPONENTS")
macros, cells = [], []
for m in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
    name, master, rest = m.groups()
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
    if master not in sizes:
        sys.exit(f"region_density: no size of {master}")
    if not place:
        continue
    x, y = float(place.group(1)) / units, float(place.group(2)) / units
    w, h = sizes[master]
    if place.group(3) in ("E", "W", "FE", "FW"):
        w, h = h, w
    if "RM_IHPSG13" in master:
        macros.append((master, x, y, x + w, y + h))
    else:
        cells.append((x + w / 2, y + h / 2, w * h))
hard = []
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
for m in re.finditer(r"- PLACEMENT( \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(1) if blockages else ""):
    if not m.group(1):
        hard.append(tuple(float(v) / units for v in m.groups()[1:]))

# REGIONS
line_buffers = sorted((m for m in macros if "1P" in m[0]), key=lambda m: m[2])
fifos = sorted((m for m in macros if "2P" in m[0]), key=lambda m: m[2])
if len(line_buffers) != 6 or len(fifos) != 4:
    sys.exit(f"region_density: {len(line_buffers)} line-buffer and {len(fifos)} FIFO macros placed, not 6 and 4")
centre, width = (float(v) for v in args.corridor.split(","))
lb_x1 = max(m[3] for m in line_buffers)
fifo_x0 = min(m[1] for m in fifos)
corridor = (centre - width / 2, centre + width / 2)
lb_channels = [(line_buffers[i][4], line_buffers[i + 1][2]) for i in (0, 2, 4)]
fifo_channels = [(fifos[i][4], fifos[i + 1][2]) for i in (0, 2)]
stream = (fifos[1][4], fifos[2][2])


def region_of(x, y):
    if x < lb_x1:
        if any(low <= y < high for low, high in lb_channels):
            return "line-buffer channels"
        if y < line_buffers[0][2]:
            return "below the line buffers"
        return "line-buffer column, other"
    if x < corridor[0]:
        return "centre, west of the corridor"
    if x < corridor[1]:
        return "corridor"
    if x < fifo_x0:
        return "centre, east of the corridor"
    if any(low <= y < high for low, high in fifo_channels):
        return "FIFO channels"
    if stream[0] <= y < stream[1]:
        return "stream gap"
    if y >= fifos[-1][4]:
        return "north of the FIFOs"
    if y < fifos[0][2]:
        return "south of the FIFOs"
    return "FIFO column, other"


ORDER = ["line-buffer channels", "below the line buffers", "line-buffer column, other",
         "centre, west of the corridor", "corridor", "centre, east of the corridor",
         "FIFO channels", "stream gap", "north of the FIFOs", "south of the FIFOs", "FIFO column, other"]

# FREE AREA ON A 1 UM RASTER
step = 1.0
free = {name: 0.0 for name in ORDER}
obstacles = [m[1:] for m in macros] + hard
nx = int((core[2] - core[0]) / step)
ny = int((core[3] - core[1]) / step)
tiles_x = int((core[2] - core[0]) / args.tile) + 1
tiles_y = int((core[3] - core[1]) / args.tile) + 1
tile_free = [[0.0] * tiles_x for _ in range(tiles_y)]
tile_used = [[0.0] * tiles_x for _ in range(tiles_y)]
for j in range(ny):
    y = core[1] + (j + 0.5) * step
    spans = sorted((o[0], o[2]) for o in obstacles if o[1] <= y < o[3])
    for i in range(nx):
        x = core[0] + (i + 0.5) * step
        if any(low <= x < high for low, high in spans):
            continue
        free[region_of(x, y)] += step * step
        tile_free[int((y - core[1]) / args.tile)][int((x - core[0]) / args.tile)] += step * step

used = {name: 0.0 for name in ORDER}
for x, y, area in cells:
    used[region_of(x, y)] += area
    ty, tx = int((y - core[1]) / args.tile), int((x - core[0]) / args.tile)
    if 0 <= ty < tiles_y and 0 <= tx < tiles_x:
        tile_used[ty][tx] += area
total_free = sum(free.values())
total_cells = sum(used.values())

heading = args.name or args.layout
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
print(f"# {heading}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, corridor at x = {centre:g} um")
print("region\tfree_um2\tcells_um2\tdensity")
for name in ORDER:
    if free[name] < 1.0 and used[name] < 1.0:
        continue
    density = used[name] / free[name] if free[name] else float("inf")
    print(f"{name}\t{free[name]:.0f}\t{used[name]:.0f}\t{100 * density:.1f}%")
print(f"all\t{total_free:.0f}\t{total_cells:.0f}\t{100 * total_cells / total_free:.1f}%")
if args.cells:
    print(f"spread\t{total_free:.0f}\t{args.cells:.0f}\t{100 * args.cells / total_free:.1f}%")

# MAP
# One pixel a tile, scaled up four times, north up. A tile with under a
# quarter of its area free is drawn grey.
if args.map:
    scale = 4
    rows_out = []
    for ty in reversed(range(tiles_y)):
        line = bytearray()
        for tx in range(tiles_x):
            if tile_free[ty][tx] < 0.25 * args.tile * args.tile:
                colour = (160, 160, 160)
            else:
                share = min(1.0, tile_used[ty][tx] / tile_free[ty][tx])
                colour = (255, int(255 * (1 - share)), int(255 * (1 - share)))
            line += bytes(colour) * scale
        rows_out += [bytes(line)] * scale
    width, height = tiles_x * scale, tiles_y * scale
    raw = b"".join(b"\x00" + row for row in rows_out)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(args.map, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"map {args.map}: {tiles_x} x {tiles_y} tiles of {args.tile:g} um")
