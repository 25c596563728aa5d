#!/usr/bin/env python3
"""Move the shift constraints view's reference registers off clock gates.

In shift every clock gate has its test enable held at 1. The layout's timer
still passes the clock through such a gate, and the port budgets of the
written view may take a register behind one as their reference. A plain
OpenSTA session passes no edge through the gate, finds no clock at that
register, and drops every port budget that refers to it.

With the setting shift_view_ungated_reference on, the timing view of each
corner writes the clock arrival of every register (flow/timing_view.tcl).
This script replaces each gated reference register of the shift view by the
ungated register of the same clock whose arrival lies nearest to it at
every corner: the one whose largest gap over the corners is smallest. With the
setting off no arrival is written, and the view is kept as it is.
"""
import argparse
import os
import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def fail(message):
    print(f"ERROR: shift view reference: {message}")
    sys.exit(1)


def read_arrivals(path):
    """{register clock pin: (clock, clock gate or '', arrival in ps)}"""
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: expected four fields, read '{line.strip()}'")
            pin, clock, gate, arrival = fields
            try:
                arrivals[pin] = (clock, "" if gate == "-" else gate, float(arrival))
            except ValueError:
                fail(f"{path}:{number}: arrival '{arrival}' is not a number")
    if not arrivals:
        fail(f"{path} holds no register")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="the shift constraints view, rewritten in place")
    parser.add_argument("--arrivals", required=True, help="arrival file pattern with CORNER in it")
    parser.add_argument("--corners", required=True, nargs="+")
    options = parser.parse_args()

    paths = [options.arrivals.replace("CORNER", corner) for corner in options.corners]
    present = [os.path.exists(path) for path in paths]
    if not any(present):
        print("shift view reference: no clock arrivals written, the view keeps its reference registers")
        return
    if not all(present):
        fail("clock arrivals of only some corners: " + ", ".join(p for p, ok in zip(paths, present) if ok))
    corners = {corner: read_arrivals(path) for corner, path in zip(options.corners, paths)}
    first = corners[options.corners[0]]
    for corner, arrivals in corners.items():
        if arrivals.keys() != first.keys():
            fail(f"the registers at {corner} differ from those at {options.corners[0]}")

    with open(options.view) as handle:
        text = handle.read()
    references = sorted(set(REFERENCE.findall(text)))
    if not references:
        fail(f"{options.view} has no reference register")

    replacements = {}
    for reference in references:
        if reference not in first:
            fail(f"reference register {reference} has no clock arrival")
        clock, gate, _ = first[reference]
        if not gate:
            print(f"shift view reference: {reference} has no clock gate on its clock path, kept")
            continue
        best, best_gap = None, None
        for pin, (pin_clock, pin_gate, _) in first.items():
            if pin_gate or pin_clock != clock:
                continue
            gap = max(abs(corners[c][pin][2] - corners[c][reference][2]) for c in options.corners)
            if best_gap is None or gap < best_gap or (gap == best_gap and pin < best):
                best, best_gap = pin, gap
        if best is None:
            fail(f"no ungated register of clock {clock} to replace {reference}")
        gaps = ", ".join(
            f"{c} {corners[c][best][2] - corners[c][reference][2]:+.1f} ps" for c in options.corners)
        print(f"shift view reference: {reference} is behind clock gate {gate}, "
              f"replaced by {best} of clock {clock} ({gaps})")
        replacements[reference] = best

    def substitute(match):
        pin = match.group(1)
        return f"-reference_pin [get_pins {{{replacements.get(pin, pin)}}}]"

    with open(options.view, "w") as handle:
        handle.write(REFERENCE.sub(substitute, text))


if __name__ == "__main__":
    main()
