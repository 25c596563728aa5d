#!/usr/bin/env python3
"""Failing setup paths of an ECO'd layout, grouped by start and end register."""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"report_eco_paths: FAIL: {message}")
    sys.exit(1)


def register(pin):
    instance, _, port = pin.rpartition("/")
    if "u_macro" in instance:
        return instance + "/" + re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"(\[\d+\])?\$.*$", "", instance)


def flavor(master):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    return match.group(1) if match else "macro"


def start_masters(def_file):
    masters = {}
    inside = False
    with open(def_file) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[1].replace("\\", "")] = words[2]
    if not masters:
        fail(f"no components in {def_file}")
    return masters


def read_paths(tsv, label):
    paths = collections.OrderedDict()
    launches = {}
    summary = None
    with open(tsv) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "path" and fields[1] == label:
                _, _, end, start, slack, required = fields
                # The path ends give seconds, the points and the launch clock picoseconds
                paths[end] = {"start": start, "slack": float(slack) * 1e12,
                              "required": float(required) * 1e12, "points": []}
            elif kind == "launch" and fields[1] == label:
                launches[fields[2]] = float(fields[3])
            elif kind == "point" and fields[1] == label:
                _, _, end, pin, instance, master, direction, arrival, fanout = fields
                paths[end]["points"].append((pin, instance, master.rpartition("/")[2], direction, float(arrival),
                                             int(fanout)))
            elif kind == "summary" and fields[1] == label:
                summary = [float(field) for field in fields[2:]]
            elif kind not in ("path", "point", "summary", "swap", "launch"):
                fail(f"{tsv}:{number}: unknown line kind {kind}")
    if summary is None:
        fail(f"no summary for {label} in {tsv}")
    for end, path in paths.items():
        if path["start"] not in launches:
            fail(f"no launch clock for {path['start']}")
        path["latency"] = launches[path["start"]]
    return paths, summary


def stages(path, masters, prefix):
    points = path["points"]
    first_arrival = points[0][4]
    clock_to_q = first_arrival - path["latency"]
    cells = [(points[0][1], points[0][2], clock_to_q, 0.0, points[0][5])]
    previous = first_arrival
    wire = 0.0
    for pin, instance, master, direction, arrival, fanout in points[1:]:
        if direction == "input":
            wire = arrival - previous
        else:
            cells.append((instance, master, arrival - previous, wire, fanout))
        previous = arrival
    end_wire = points[-1][4] - points[-2][4] if points[-1][3] == "input" else 0.0
    rows = []
    for instance, master, cell_delay, wire_delay, fanout in cells:
        if instance.startswith(prefix):
            origin = "ECO"
        elif masters.get(instance) == master:
            origin = "released"
        elif instance in masters:
            origin = "released, swapped"
        else:
            origin = "added by repair"
        rows.append((instance, master, flavor(master), origin, cell_delay, wire_delay, fanout))
    return rows, end_wire


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("start_def")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--loaded-delay", type=float, default=30.0)
    options = parser.parse_args()

    masters = start_masters(options.start_def)
    paths, summary = read_paths(options.tsv, options.label)
    worst, failing = summary[0], int(summary[1])
    if failing != len(paths):
        fail(f"{len(paths)} paths read, the summary gives {failing}")
    print(f"{options.label}: worst setup {worst:.1f} ps, {failing} failing endpoints")

    groups = collections.OrderedDict()
    for end, path in paths.items():
        groups.setdefault((register(path["start"]), register(end)), []).append(end)

    print("\nGroups of failing endpoints, worst path of each")
    print("start | end | endpoints | worst ps | stages | cell ps | wire ps | cell share | L | SL | ECO cells")
    all_cells = {}
    for (start, end), ends in sorted(groups.items(), key=lambda item: min(paths[e]["slack"] for e in item[1])):
        worst_end = min(ends, key=lambda e: paths[e]["slack"])
        rows, end_wire = stages(paths[worst_end], masters, options.prefix)
        cell_delay = sum(row[4] for row in rows)
        wire_delay = sum(row[5] for row in rows) + end_wire
        count = collections.Counter(row[2] for row in rows)
        eco = sum(1 for row in rows if row[3] == "ECO")
        print(f"{start} | {end} | {len(ends)} | {paths[worst_end]['slack']:.1f} | {len(rows) - 1} | "
              f"{cell_delay:.1f} | {wire_delay:.1f} | {100 * cell_delay / (cell_delay + wire_delay):.0f}% | "
              f"{count['L']} | {count['SL']} | {eco}")
        for end_name in ends:
            for row in stages(paths[end_name], masters, options.prefix)[0]:
                all_cells[row[0]] = row

    print("\nCells on every failing path")
    by_kind = collections.Counter((row[2], row[3], bool(re.match(r"(DFF|SDF|ICG)", row[1]))) for row in all_cells.values())
    for (vt, origin, register_cell), number in sorted(by_kind.items()):
        print(f"{vt} | {origin} | {'register' if register_cell else 'logic'} | {number}")

    # Stages whose delay comes from their load, where a buffer can take the loads
    # off the path that are not on it
    loaded = {}
    for end_name, path in paths.items():
        for row in stages(path, masters, options.prefix)[0][1:]:
            if row[4] >= options.loaded_delay and row[6] >= 2:
                loaded.setdefault(row[0], row)
    print(f"\nStages of {options.loaded_delay:.0f} ps or more with a fanout of 2 or more, on any failing path: {len(loaded)}")
    for row in sorted(loaded.values(), key=lambda row: -row[4]):
        print(f"{row[0]} | {row[1]} | {row[3]} | {row[4]:.1f} | {row[6]}")

    worst_end = min(paths, key=lambda e: paths[e]["slack"])
    print(f"\nWorst path, to {worst_end}")
    print("cell | master | Vt | origin | cell ps | wire ps before it | fanout")
    rows, end_wire = stages(paths[worst_end], masters, options.prefix)
    for row in rows:
        print(f"{row[0]} | {row[1]} | {row[2]} | {row[3]} | {row[4]:.1f} | {row[5]:.1f} | {row[6]}")
    print(f"(endpoint) | | | | | {end_wire:.1f}")


if __name__ == "__main__":
    main()
