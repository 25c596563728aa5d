#!/usr/bin/env python3
"""Cell density of each floorplan region of a placed or routed DEF."""

import argparse
import glob
import os
import re
import sys

REGION_NAMES = ["west strip", "west outer column", "west channel", "west inner column", "center",
                "east inner column", "east channel", "east outer column", "east strip"]
PADDING_MIN_PINS = 5
PADDING_SITES = 1


def fail(message):
    print(f"report_regions: FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": 0, "class": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    masters[name]["pins"] += 1
                elif name and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[name]["pins"] -= 1
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path):
    units = None
    die = None
    core_rows = []
    components = []
    with open(path) as source:
        text = source.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no units in {path}")
    units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        fail(f"no die area in {path}")
    die = [int(value) / units for value in match.groups()]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        core_rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no components in {path}")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"component {name} has no location")
        components.append((name, master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    return die, core_rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--count", metavar="PREFIX", help="also count the cells whose master starts with PREFIX")
    options = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(options.lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_32x46")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or len(lefs) < 4:
        fail(f"cell views missing: {missing or options.lef_dir}")
    masters = read_lefs(lefs)
    die, rows, components = read_def(options.def_file)
    if not rows:
        fail("no rows")
    row_height = None
    site_width = None
    for master in masters.values():
        if master["class"] == "CORE" and master["size"]:
            row_height = master["size"][1]
            break
    site_width = 0.054

    # Find the macro columns from the tall macros
    columns = []
    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in masters or masters[master]["size"] is None:
            fail(f"no view of {master}")
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macros.append((name, x, y, width, height))
            if height > 30:
                columns.append([x, x + width])
        elif not master.startswith("FILLER"):
            cells.append((name, master, x + width / 2, y + height / 2, width * height))
    columns.sort()
    merged = []
    for low, high in columns:
        if merged and low <= merged[-1][1] + 0.5:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    if len(merged) != 4:
        fail(f"{len(merged)} macro columns, expected 4")
    core_lx = min(x for x, y, width in rows)
    core_ux = max(x + width for x, y, width in rows)
    bounds = [core_lx]
    for low, high in merged:
        bounds += [low, high]
    bounds.append(core_ux)
    spans = [(bounds[index], bounds[index + 1]) for index in range(len(bounds) - 1)]
    if spans[-1][1] - spans[-1][0] < 1.0:
        spans[-2] = (spans[-2][0], spans[-1][1])
        spans.pop()
    names = REGION_NAMES[:len(spans)]

    # Free row area, cell area and padding of each region
    free = [0.0] * len(spans)
    for x, y, width in rows:
        for index, (low, high) in enumerate(spans):
            overlap = min(x + width, high) - max(x, low)
            if overlap > 0:
                free[index] += overlap * row_height
    area = [0.0] * len(spans)
    padded = [0.0] * len(spans)
    count = [0] * len(spans)
    matched = [0] * len(spans)
    outside = 0
    for name, master, x, y, cell_area in cells:
        for index, (low, high) in enumerate(spans):
            if low <= x < high:
                area[index] += cell_area
                count[index] += 1
                if options.count and master.startswith(options.count):
                    matched[index] += 1
                if masters[master]["pins"] >= PADDING_MIN_PINS:
                    padded[index] += 2 * PADDING_SITES * site_width * row_height
                break
        else:
            outside += 1
    if outside:
        fail(f"{outside} cells outside every region")

    print(f"regions of {options.def_file}")
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um ({(die[2] - die[0]) * (die[3] - die[1]):.0f} um2)")
    print(f"{'region':14} {'x from':>8} {'x to':>8} {'width':>7} {'rows um2':>9} {'cells':>7} {'cell um2':>9} {'padded um2':>10} {'density':>8}")
    for index, (low, high) in enumerate(spans):
        density = (area[index] + padded[index]) / free[index] if free[index] else 0.0
        print(f"{names[index]:14} {low:8.2f} {high:8.2f} {high - low:7.2f} {free[index]:9.1f} {count[index]:7d} "
              f"{area[index]:9.1f} {area[index] + padded[index]:10.1f} {100 * density:7.1f}%")
    total_free = sum(free)
    total_area = sum(area)
    total_padded = total_area + sum(padded)
    print(f"{'all':14} {core_lx:8.2f} {core_ux:8.2f} {core_ux - core_lx:7.2f} {total_free:9.1f} {sum(count):7d} "
          f"{total_area:9.1f} {total_padded:10.1f} {100 * total_padded / total_free:7.1f}%")
    if options.count:
        print(f"cells whose master starts with {options.count}: "
              + ", ".join(f"{names[index]} {matched[index]}" for index in range(len(spans))) + f", all {sum(matched)}")


if __name__ == "__main__":
    main()
