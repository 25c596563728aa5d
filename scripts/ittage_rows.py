#!/usr/bin/env python3
"""ITTAGE row and tag hashes against the three conditions of their repair.

Models the history part of each ITTAGE row and of table 2's tag as the
specification's section "Global history" states them, for release 2.3's
rows, release 2.4's and release 2.5's, and checks, over every case:

1. each of the 8 newest history bits changes the row of both tables;
2. the phases of every history of period 2 to 8 take rows of their own, in
   each table;
3. two histories that differ only in a bit i of the last 16 and in bit
   i + 24 or i + 48 get different rows or different tags in table 2.

The set index and the address bits of the tag add the same value to every
history of one block, so they drop out. The script prints the cases each
form fails and exits 1 if release 2.5's form fails any. Releases 2.3 and 2.4
fail some, which shows the checks can fail.
"""

import sys

FORMS = ("2.3", "2.4", "2.5")


def fold(history, length, width):
    """Fold the newest length bits into width bits, newest bit at bit 0."""
    value = 0
    for bit in range(length):
        if history >> bit & 1:
            value ^= 1 << (bit % width)
    return value


def hashes(history, form):
    """Table 1 row, table 2 row and table 2 tag, history part only."""
    index1, tag1 = fold(history, 16, 8), fold(history, 16, 12)
    index2, tag2 = fold(history, 64, 8), fold(history, 64, 12)
    if form == "2.3":
        return index1, index2, tag2
    if form == "2.4":
        return index1 ^ (tag1 & 0xFF), index2 ^ (tag2 & 0xFF), tag2
    return index1 ^ (tag1 >> 1 & 0xFF), index2 ^ (tag2 >> 1 & 0xFF), tag2 ^ (index1 << 4)


def periodic(pattern, period, phase):
    return sum((pattern >> ((bit + phase) % period) & 1) << bit for bit in range(64))


def primitive(pattern, period):
    mask = (1 << period) - 1
    return all(pattern != ((pattern >> shift | pattern << (period - shift)) & mask) for shift in range(1, period))


def failures(form):
    newest = [f"bit {bit} leaves the table {table + 1} row unchanged"
              for bit in range(8) for table in (0, 1) if hashes(1 << bit, form)[table] == 0]
    phases = []
    for period in range(2, 9):
        for pattern in range(1, (1 << period) - 1):
            if not primitive(pattern, period):
                continue
            histories = [periodic(pattern, period, phase) for phase in range(period)]
            for table in (0, 1):
                rows = {hashes(history, form)[table] for history in histories}
                if len(rows) != period:
                    phases.append(f"period {period}, pattern {pattern:0{period}b}: {len(rows)} table {table + 1} rows")
    apart = []
    for bit in range(16):
        for distance in (24, 48):
            _, row2, tag2 = hashes(1 << bit | 1 << (bit + distance), form)
            if row2 == 0 and tag2 == 0:
                apart.append(f"bits {bit} and {bit + distance} share the table 2 row and tag")
    return newest, phases, apart


def main():
    failed = False
    for form in FORMS:
        lists = failures(form)
        counts = ", ".join(f"condition {number}: {len(items)} cases" for number, items in enumerate(lists, 1))
        print(f"release {form} rows: {counts}")
        for items in lists:
            for item in items[:2]:
                print(f"  {item}")
        if form == FORMS[-1] and any(lists):
            failed = True
    if failed:
        print(f"FAIL: release {FORMS[-1]}'s rows break a condition")
        return 1
    print(f"PASS: release {FORMS[-1]}'s rows meet all three conditions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
