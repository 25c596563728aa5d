#!/usr/bin/env python3
"""Differences between two Liberty timing views, arc by arc."""

import re
import sys


def groups(text):
    # Walk the group tree and yield (path, body) for every group with values
    stack = []
    opened = 0
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|values\s*\(([^;]*)\)\s*;', re.S)
    for match in pattern.finditer(text):
        if match.group(1):
            opened += 1
            stack.append((match.group(1), match.group(2).strip().strip('"'), opened))
        elif match.group(0) == "}":
            stack.pop()
        elif match.group(3):
            yield tuple(stack), match.group(3), match.group(4).strip().strip('"')
        elif match.group(5) is not None:
            numbers = [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', match.group(5))]
            yield tuple(stack), "values", numbers


def arcs(path):
    table = {}
    related = {}
    for stack, key, value in groups(open(path).read()):
        if key in ("related_pin", "timing_type", "timing_sense"):
            related.setdefault(stack, {})[key] = value
        elif key == "values":
            table[stack] = value
        elif key == "area" and len(stack) == 2:
            table[stack + (("area", "", 0),)] = [float(value)]
        elif key == "capacitance":
            table[stack + (("capacitance", "", 0),)] = [float(value)]
    named = {}
    for stack, values in table.items():
        pin = next((name for kind, name, _ in stack if kind in ("pin", "bus")), "cell")
        timing = next((index for index, (kind, _, _) in enumerate(stack) if kind == "timing"), None)
        if timing is not None:
            info = related.get(stack[:timing + 1], {})
            arc = f'{pin} from {info.get("related_pin", "?")} {info.get("timing_type", "combinational")}'
            arc += f' {info.get("timing_sense", "")}'.rstrip()
            name = arc + " " + stack[-1][0]
        else:
            name = pin + " " + stack[-1][0]
        # Number repeated arcs in their order in the file
        count = 1
        while f"{name} #{count}" in named:
            count += 1
        named[f"{name} #{count}"] = values
    return named


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_liberty.py BEFORE.lib AFTER.lib")
    before = arcs(sys.argv[1])
    after = arcs(sys.argv[2])
    if not before or not after:
        sys.exit("compare: no timing table read from " + (sys.argv[1] if not before else sys.argv[2]))
    print(f"compare: {sys.argv[1]} against {sys.argv[2]}")
    changes = []
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            changes.append((float("inf"), name, "only in " + ("after" if name in after else "before")))
            continue
        old, new = before[name], after[name]
        if len(old) != len(new):
            worst = float("inf")
        else:
            worst = max([0.0] + [abs(a - b) for a, b in zip(old, new)])
        if worst > 0:
            changes.append((worst, name, f"largest change {worst:g}"))
    print(f"compare: {len(before)} tables before, {len(after)} after, {len(changes)} changed")
    for worst, name, note in sorted(changes, reverse=True)[:15]:
        print(f"  {name}: {note}")


if __name__ == "__main__":
    main()
