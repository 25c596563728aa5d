#!/usr/bin/env python3
"""Port timing of two Liberty views of the block, by port group and arc."""

import re
import sys

# Table point compared: 20 ps of transition at every pin and 5 fF of load
POINT = {
    "input_net_transition": 20.0,
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "total_output_net_capacitance": 5.0,
}


def between(axis, point):
    # Index below the point and the weight of the one above, extrapolating at the ends
    if len(axis) == 1:
        return 0, 0.0
    low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    return low, (point - axis[low]) / (axis[low + 1] - axis[low])


def interpolate(grid, first, second, point):
    if not point:
        return grid[0]
    row, row_weight = between(first, point[0])
    column, column_weight = between(second, point[1]) if len(point) > 1 else (0, 0.0)
    width = len(second) if len(point) > 1 else 1

    def at(i, j):
        return grid[min(i, len(first) - 1) * width + min(j, width - 1)]

    low = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_weight * (high - low)


def fail(message):
    print(f"compare ports: FAIL: {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_view(path):
    text = open(path).read().replace("\\\n", " ")
    templates = {"scalar": ([], [0.0], [0.0])}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        first = re.search(r"index_1\(\"([^\"]*)\"\)", body)
        second = re.search(r"index_2\(\"([^\"]*)\"\)", body)
        templates[match.group(1)] = (variables, numbers(first.group(1)) if first else [0.0],
                                     numbers(second.group(1)) if second else [0.0])
    area = re.search(r"^\s*area\s*:\s*([\d.]+)", text, re.M)
    values = {}
    pin = None
    related = None
    kind = None
    table = None
    for line in text.splitlines():
        found = re.match(r"\s*pin\s*\(\"?([^\")]+)\"?\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)", line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r"\s*(\w+)\s*\((\w+)\)\s*\{", line)
        if found and found.group(1) not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            table = None
            continue
        if found:
            table = found.group(1)
            if found.group(2) not in templates:
                fail(f"{path}: table of {pin} names no known template {found.group(2)}")
            variables, first, second = templates[found.group(2)]
            continue
        found = re.match(r"\s*index_([12])\s*\(\"([^\"]*)\"\)", line)
        if found:
            if found.group(1) == "1":
                first = numbers(found.group(2))
            else:
                second = numbers(found.group(2))
            continue
        found = re.match(r"\s*values\s*\((.*)\)\s*;", line)
        if found and pin and related and table:
            grid = numbers(found.group(1))
            if len(grid) != len(first) * len(second):
                fail(f"{path}: table of {pin} has {len(grid)} values for a {len(first)} x {len(second)} template")
            value = interpolate(grid, first, second, [POINT[name] for name in variables])
            group = re.sub(r"\[\d+\]$", "", pin)
            key = (group, related, kind or "combinational", table)
            values.setdefault(key, []).append(value)
            table = None
    if not values:
        fail(f"no port table read from {path}")
    return float(area.group(1)) if area else None, values


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_port_views.py BEFORE.lib AFTER.lib")
    before_area, before = read_view(sys.argv[1])
    after_area, after = read_view(sys.argv[2])
    print(f"compare ports: {sys.argv[1]} against {sys.argv[2]}, at 20 ps of transition and 5 fF of load")
    if before_area is not None and after_area is not None:
        print(f"area {before_area:.3f} against {after_area:.3f} um2")
    print(f"{'port group':24} {'related':8} {'arc':22} {'table':16} {'before':>9} {'after':>9} {'change':>8}")
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            print(f"{key[0]:24} {key[1]:8} {key[2]:22} {key[3]:16} only {'after' if key in after else 'before'}")
            continue
        old = max(before[key])
        new = max(after[key])
        print(f"{key[0]:24} {key[1]:8} {key[2]:22} {key[3]:16} {old:9.2f} {new:9.2f} {new - old:+8.2f}")


if __name__ == "__main__":
    main()
