#!/usr/bin/env python3
"""Input pin loads of a Liberty view against a reference view."""

import argparse
import re
import sys


def fail(message):
    print(f"pin loads: FAIL: {message}")
    sys.exit(1)


def read_pins(path):
    pins = {}
    name = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for line in lines:
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            pins[name] = {"direction": None, "capacitance": None}
            continue
        if name is None:
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and pins[name]["direction"] is None:
            pins[name]["direction"] = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
        if match and pins[name]["capacitance"] is None:
            pins[name]["capacitance"] = float(match.group(1))
    inputs = {}
    for pin, fields in pins.items():
        if fields["direction"] is None:
            fail(f"{path}: pin {pin} has no direction")
        if fields["direction"] == "input":
            if fields["capacitance"] is None:
                fail(f"{path}: input {pin} has no capacitance")
            inputs[pin] = fields["capacitance"]
    if not inputs:
        fail(f"{path}: no input pins found")
    return inputs


def group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--bound-group", required=True, help="bus whose largest reference pin bounds every pin")
    parser.add_argument("--skip", nargs="*", default=[], help="port groups left out")
    options = parser.parse_args()

    reference = read_pins(options.reference)
    view = read_pins(options.view)
    print(f"pin loads: {len(view)} inputs of {options.view} against {options.reference}")

    # Bound every pin by the reference's largest pin of the bound's bus
    named = [load for pin, load in reference.items() if group(pin) == options.bound_group]
    if not named:
        fail(f"the reference has no pins of {options.bound_group}")
    bound = max(named)
    if sorted(reference) != sorted(view):
        fail("the view's inputs differ from the reference's")
    print(f"pin loads: bound {bound:.4f} fF, the reference's largest {options.bound_group} pin")

    over = []
    above_reference = []
    largest = {}
    for pin, load in sorted(view.items()):
        name = group(pin)
        if name in options.skip:
            continue
        if name not in largest or load > largest[name][1]:
            largest[name] = (pin, load, reference[pin])
        if round(load, 4) > round(bound, 4):
            over.append(f"{pin} loads {load:.4f} fF, over {bound:.4f} fF (reference {reference[pin]:.4f} fF)")
        if load > reference[pin]:
            above_reference.append(load - reference[pin])
    for name, (pin, load, was) in sorted(largest.items(), key=lambda item: -item[1][1]):
        print(f"  {name:28s} largest {load:.4f} fF at {pin}, reference {was:.4f} fF there")
    count = sum(1 for name in largest for pin in view if group(pin) == name)
    print(f"pin loads: {len(above_reference)} of {count} pins load more than in the reference, "
          f"by up to {max(above_reference, default=0.0):.4f} fF")
    if over:
        for line in over:
            print(f"pin loads: {line}")
        fail(f"{len(over)} pins load more than {bound:.4f} fF")
    print(f"pass: pin loads: {count} inputs of {len(largest)} groups within {bound:.4f} fF")


if __name__ == "__main__":
    main()
