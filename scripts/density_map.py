"""Cell density of a placed database, as a picture and as overflow by zone.

    openroad -python -exit scripts/density_map.py --db build/ric/4_gplace.odb \
        --target 0.615 --png runs/density_gplace.png

Each bin's capacity is its row area less the fixed cells on it (macros,
taps). Its movable area is the area of the movable cells over it, split by
overlap. The overflow of a bin is the movable area above the target density
times its capacity, and the overflow of the layout is the sum of those over
the movable area, as the global placer counts it. The zones are the
specification's (Floorplan and clocking): the engine zone west of 130 um,
the control zone east of 400 um, the detection channel between the two macro
rows, the channels between macros and the ends of the macro rows. The picture
shades each bin from blue (empty) through green to yellow (at the target),
and from orange to red above it; macros are grey.
"""

import argparse
import struct
import sys
import zlib

import numpy
import odb

ENGINE_EAST_UM = 130.0
CONTROL_WEST_UM = 400.0
ROW_END_UM = 20.0


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def spread(grid, box, amount, x0, y0, step):
    """Adds amount times the overlap of box (um) with each bin to grid."""
    xa, ya, xb, yb = box
    i0 = max(0, int((xa - x0) // step))
    i1 = min(grid.shape[1] - 1, int((xb - x0) // step))
    j0 = max(0, int((ya - y0) // step))
    j1 = min(grid.shape[0] - 1, int((yb - y0) // step))
    for j in range(j0, j1 + 1):
        by0 = y0 + j * step
        dy = min(yb, by0 + step) - max(ya, by0)
        if dy <= 0:
            continue
        for i in range(i0, i1 + 1):
            bx0 = x0 + i * step
            dx = min(xb, bx0 + step) - max(xa, bx0)
            if dx > 0:
                grid[j, i] += amount * dx * dy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--target", type=float, required=True, help="target density, as the placer ends with")
    parser.add_argument("--bin", type=float, default=1.08, help="bin edge in um")
    parser.add_argument("--pad-sites", type=int, default=0,
                        help="sites added on each side of a movable cell, as the placer's padding")
    parser.add_argument("--png")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    arguments = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0 = core.xMin() / dbu, core.yMin() / dbu
    x1, y1 = core.xMax() / dbu, core.yMax() / dbu
    step = arguments.bin
    nx = int(numpy.ceil((x1 - x0) / step))
    ny = int(numpy.ceil((y1 - y0) / step))
    rows = numpy.zeros((ny, nx))
    fixed = numpy.zeros((ny, nx))
    movable = numpy.zeros((ny, nx))
    macro_mask = numpy.zeros((ny, nx), dtype=bool)

    site_um = block.getRows()[0].getSite().getWidth() / dbu
    for row in block.getRows():
        box = row.getBBox()
        spread(rows, (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu), 1.0, x0, y0, step)
    macros = []
    moved = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        um = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        if inst.getMaster().isBlock():
            macros.append(um)
            spread(fixed, um, 1.0, x0, y0, step)
            continue
        if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") or inst.isFixed():
            spread(fixed, um, 1.0, x0, y0, step)
        else:
            pad = arguments.pad_sites * site_um
            width = um[2] - um[0]
            spread(movable, (um[0] - pad, um[1], um[2] + pad, um[3]), 1.0, x0, y0, step)
            moved += 1
    if not macros or not moved:
        print(f"density_map: FAIL {len(macros)} macros and {moved} movable cells in {arguments.db}")
        return 1
    bin_area = step * step
    capacity = numpy.clip(rows, 0, bin_area) - fixed
    capacity = numpy.clip(capacity, 0, None)
    for xa, ya, xb, yb in macros:
        i0, i1 = int((xa - x0) // step), int((xb - x0 - 1e-6) // step)
        j0, j1 = int((ya - y0) // step), int((yb - y0 - 1e-6) // step)
        macro_mask[max(j0, 0):j1 + 1, max(i0, 0):i1 + 1] = True

    # Zones
    middle = (y0 + y1) / 2
    north = [m for m in macros if (m[1] + m[3]) / 2 > middle]
    south = [m for m in macros if (m[1] + m[3]) / 2 <= middle]
    # The detection channel lies between the lowest north macro edge and the
    # highest south macro edge.
    band_low = max(m[3] for m in south)
    band_high = min(m[1] for m in north)
    zone = numpy.empty((ny, nx), dtype=object)
    for j in range(ny):
        cy = y0 + (j + 0.5) * step
        for i in range(nx):
            cx = x0 + (i + 0.5) * step
            if macro_mask[j, i]:
                zone[j, i] = "macro"
                continue
            if band_low < cy < band_high:
                row_macros = []
            else:
                row_macros = north if cy >= band_high else south
                row_macros = [m for m in row_macros if m[1] <= cy <= m[3]]
            if row_macros:
                west = min(m[0] for m in row_macros)
                east = max(m[2] for m in row_macros)
                if west <= cx <= east:
                    zone[j, i] = "channels between macros"
                    continue
                if west - ROW_END_UM <= cx < west or east < cx <= east + ROW_END_UM:
                    zone[j, i] = "ends of the macro rows"
                    continue
            if cx < ENGINE_EAST_UM:
                zone[j, i] = "engine zone"
            elif cx > CONTROL_WEST_UM:
                zone[j, i] = "control zone"
            else:
                zone[j, i] = "detection channel"

    target = arguments.target
    over = numpy.clip(movable - target * capacity, 0, None)
    total_movable = movable.sum()
    print(f"density_map: {arguments.db}")
    print(f"density_map: {moved} movable cells, {total_movable:.1f} um2 over {capacity.sum():.1f} um2 of free rows, "
          f"bins {step} um, target {target}, "
          f"padding {arguments.pad_sites} sites a side")
    print(f"density_map: overflow {over.sum() / total_movable:.4f}")
    print(f"{'zone':<26} {'free um2':>10} {'cells um2':>10} {'density':>8} {'overflow um2':>13} {'share':>6}")
    for name in ["engine zone", "detection channel", "channels between macros", "ends of the macro rows",
                 "control zone", "macro"]:
        mask = zone == name
        free = capacity[mask].sum()
        cells = movable[mask].sum()
        density = cells / free if free > 0 else float("nan")
        print(f"{name:<26} {free:>10.1f} {cells:>10.1f} {density:>8.3f} {over[mask].sum():>13.1f} "
              f"{over[mask].sum() / max(over.sum(), 1e-9):>6.1%}")

    # The ten worst windows of 10 x 10 bins by overflow
    window = 10
    sums = []
    for j in range(0, ny - window + 1, window // 2):
        for i in range(0, nx - window + 1, window // 2):
            sums.append((over[j:j + window, i:i + window].sum(), i, j))
    sums.sort(reverse=True)
    print("worst windows of %.1f um: overflow um2, x, y (um), zone" % (window * step))
    for value, i, j in sums[:10]:
        names = zone[j:j + window, i:i + window].ravel()
        names = [n for n in names if n != "macro"]
        common = max(set(names), key=names.count) if names else "macro"
        print(f"  {value:7.1f}  x {x0 + i * step:6.1f} to {x0 + (i + window) * step:6.1f}  "
              f"y {y0 + j * step:6.1f} to {y0 + (j + window) * step:6.1f}  {common}")

    if arguments.png:
        density = numpy.where(capacity > 1e-6, movable / numpy.maximum(capacity, 1e-6), numpy.where(movable > 0, 9, 0))
        rgb = numpy.zeros((ny, nx, 3))
        under = numpy.clip(density / target, 0, 1)
        above = numpy.clip((density - target) / (1.0 - target), 0, 1)
        # blue (0) to green (half) to yellow (target), then orange to red
        rgb[..., 0] = numpy.where(under < 0.5, 0, (under - 0.5) * 2 * 255)
        rgb[..., 1] = numpy.where(under < 0.5, under * 2 * 255, 255)
        rgb[..., 2] = numpy.where(under < 0.5, (1 - under * 2) * 200, 0)
        hot = density > target
        rgb[hot, 0] = 255
        rgb[hot, 1] = (1 - above[hot]) * 170
        rgb[hot, 2] = 0
        rgb[macro_mask & (movable < 1e-6)] = (150, 150, 150)
        rgb[macro_mask & (movable >= 1e-6)] = (120, 0, 120)
        rgb = rgb[::-1]
        rgb = numpy.repeat(numpy.repeat(rgb, arguments.scale, axis=0), arguments.scale, axis=1)
        write_png(arguments.png, rgb)
        print(f"density_map: picture {arguments.png}, {rgb.shape[1]} x {rgb.shape[0]}")
    return 0


sys.exit(main())
