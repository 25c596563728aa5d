#!/usr/bin/env python3
"""Spare-cell map of a routed DEF."""

import argparse
import re
import sys


def fail(message):
    print(f"spare map: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no units in {path}")
    units = int(match.group(1))

    # Spare components, one statement each
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no components in {path}")
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            fail(f"{words[1]} is not placed")
        components[words[1]] = (words[2], int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))

    # Pins of the spares on signal nets
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no nets in {path}")
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            if instance.startswith("spare_"):
                pins.setdefault(instance, []).append((pin, net))
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    components, pins = read_def(options.def_file)
    if not components:
        fail(f"no spare cells in {options.def_file}")
    print(f"spare map: {len(components)} spare cells in {options.def_file}")

    # One line a spare: its pins on ties, and the nets of any others
    lines = [
        "# Spare cells of the routed layout: instance, cell, x and y of its",
        "# origin in um, orientation, then each input pin on a tie (pin=net)",
        "# and each other connected pin. Written by scripts/write_spare_map.py",
        "# from the layout's DEF; do not edit.",
        "instance,cell,x_um,y_um,orientation,tied_pins,other_pins",
    ]
    for name in sorted(components):
        cell, x, y, orientation = components[name]
        tied = []
        other = []
        for pin, net in sorted(pins.get(name, [])):
            if re.match(r"spare_\d+_tie_net_\d+$", net):
                tied.append(f"{pin}={net}")
            else:
                other.append(f"{pin}={net}")
        lines.append(f"{name},{cell},{x:.3f},{y:.3f},{orientation},{' '.join(tied)},{' '.join(other)}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare map: wrote {options.out}")


if __name__ == "__main__":
    main()
