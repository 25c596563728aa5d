#!/usr/bin/env python3
"""Route demand and cell density maps of a layout, as pictures."""

import argparse
import re
import subprocess
import sys

import numpy

RESERVED_LAYERS = {"M5": 0.75, "M6": 0.75}
MACRO_BLOCKED = {"M2", "M3", "M4"}


def fail(message):
    print(f"draw maps: FAIL: {message}")
    sys.exit(1)


def colour(value):
    # Blue at 0, green at 0.5, yellow at 0.8, red at 1 and above
    stops = [(0.0, (20, 30, 120)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    value = max(0.0, min(1.0, value))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            weight = (value - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_picture(values, macros, scale, path):
    rows, columns = values.shape
    pixels = bytearray()
    for row in range(rows - 1, -1, -1):
        line = bytearray()
        for column in range(columns):
            if macros[row, column]:
                rgb = (90, 90, 90)
            else:
                rgb = colour(values[row, column])
            line += bytes(rgb) * scale
        pixels += bytes(line) * scale
    header = f"P6 {columns * scale} {rows * scale} 255\n".encode()
    subprocess.run(["convert", "ppm:-", path], input=header + bytes(pixels), check=True)
    print(f"wrote {path}")


def route_demand(path, prefix, scale):
    grid_x = grid_y = None
    pitches = {}
    macro_boxes = []
    guides = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[0] == "gridx":
                grid_x = numpy.array([int(value) for value in words[1:]])
            elif words[0] == "gridy":
                grid_y = numpy.array([int(value) for value in words[1:]])
            elif words[0] == "layer":
                pitches[words[1]] = (words[2], int(words[3]))
            elif words[0] == "macro":
                macro_boxes.append([int(value) for value in words[1:]])
            elif words[0] == "guide" and words[1] in pitches:
                guides.append((words[1], *[int(value) for value in words[2:]]))
    if grid_x is None or grid_y is None or not pitches or not guides:
        fail(f"no grid, layers or guides in {path}")
    columns, rows = len(grid_x), len(grid_y)
    step_x = numpy.diff(numpy.append(grid_x, grid_x[-1] + (grid_x[-1] - grid_x[-2])))
    step_y = numpy.diff(numpy.append(grid_y, grid_y[-1] + (grid_y[-1] - grid_y[-2])))
    demand = {name: numpy.zeros((rows, columns)) for name in pitches}
    for name, x1, y1, x2, y2 in guides:
        column1 = numpy.searchsorted(grid_x, x1, side="right") - 1
        column2 = numpy.searchsorted(grid_x, x2 - 1, side="right") - 1
        row1 = numpy.searchsorted(grid_y, y1, side="right") - 1
        row2 = numpy.searchsorted(grid_y, y2 - 1, side="right") - 1
        demand[name][row1:row2 + 1, column1:column2 + 1] += 1
    macros = numpy.zeros((rows, columns), dtype=bool)
    for x1, y1, x2, y2 in macro_boxes:
        centers_x = grid_x + step_x / 2
        centers_y = grid_y + step_y / 2
        inside_x = (centers_x > x1) & (centers_x < x2)
        inside_y = (centers_y > y1) & (centers_y < y2)
        macros |= numpy.outer(inside_y, inside_x)
    total_demand = numpy.zeros((rows, columns))
    total_capacity = numpy.zeros((rows, columns))
    print(f"{'layer':6} {'gcells over 80%':>16} {'over 100%':>10} {'demand/capacity':>16}")
    for name, (direction, pitch) in sorted(pitches.items()):
        span = step_y if direction == "horizontal" else step_x
        tracks = (span / pitch) * RESERVED_LAYERS.get(name, 1.0)
        capacity = numpy.outer(tracks, numpy.ones(columns)) if direction == "horizontal" else numpy.outer(numpy.ones(rows), tracks)
        if name in MACRO_BLOCKED:
            capacity = numpy.where(macros, 0.0, capacity)
        usage = numpy.divide(demand[name], capacity, out=numpy.zeros_like(capacity), where=capacity > 0)
        open_cells = capacity > 0
        print(f"{name:6} {100 * numpy.mean(usage[open_cells] > 0.8):15.1f}% {100 * numpy.mean(usage[open_cells] > 1.0):9.1f}% "
              f"{demand[name].sum() / capacity.sum():16.3f}")
        total_demand += demand[name]
        total_capacity += capacity
    usage = numpy.divide(total_demand, total_capacity, out=numpy.zeros_like(total_capacity), where=total_capacity > 0)
    print(f"M2-M7  {100 * numpy.mean(usage > 0.8):15.1f}% {100 * numpy.mean(usage > 1.0):9.1f}% "
          f"{total_demand.sum() / total_capacity.sum():16.3f}")
    write_picture(usage, numpy.zeros_like(macros), scale, prefix + "_routes.png")


def cell_density(def_path, lef_dir, prefix, bin_um, scale):
    sizes = {}
    for path in subprocess.run(["sh", "-c", f"ls {lef_dir}/asap7sc7p5t_28_*_1x_220121a.lef {lef_dir}/fake*.lef"],
                               capture_output=True, text=True, check=True).stdout.split():
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text).groups()]
    columns = int(die[2] / bin_um) + 1
    rows = int(die[3] / bin_um) + 1
    free = numpy.zeros((rows, columns))
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x0, y0, width = int(x) / units, int(y) / units, int(count) * int(step) / units
        row = int((y0 + 0.135) / bin_um)
        for column in range(int(x0 / bin_um), int((x0 + width) / bin_um) + 1):
            low = max(x0, column * bin_um)
            high = min(x0 + width, (column + 1) * bin_um)
            if high > low:
                free[row, column] += (high - low) * 0.27
    cells = numpy.zeros((rows, columns))
    macros = numpy.zeros((rows, columns), dtype=bool)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", section, re.M):
        if master not in sizes:
            fail(f"no size of {master}")
        width, height = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        if master.startswith("fake"):
            macros[int(y0 / bin_um):int((y0 + height) / bin_um) + 1, int(x0 / bin_um):int((x0 + width) / bin_um) + 1] = True
        elif not master.startswith("FILLER"):
            cells[int((y0 + height / 2) / bin_um), int((x0 + width / 2) / bin_um)] += width * height
    density = numpy.divide(cells, free, out=numpy.zeros_like(free), where=free > 1.0)
    print(f"cell density in {bin_um:g} um bins: {100 * numpy.mean(density[free > 1.0] > 0.8):.1f}% of bins over 80%, "
          f"greatest {100 * density[free > 1.0].max():.0f}%")
    write_picture(density, macros & (free < 1.0), scale, prefix + "_density.png")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--prefix", required=True)
    options = parser.parse_args()
    if not options.guides and not options.def_file:
        fail("give --guides, --def or both")
    if options.guides:
        route_demand(options.guides, options.prefix, 2)
    if options.def_file:
        cell_density(options.def_file, options.lef_dir, options.prefix, 2.16, 4)


if __name__ == "__main__":
    main()
