#!/usr/bin/env python3
"""Counts the routed shapes of each layer that differ between two DEFs of one design."""
import argparse
import re
import sys
from collections import Counter

VIA = re.compile(r"\bVIA(\d)\d\w*$")
SEGMENT = re.compile(r"(?:NEW|ROUTED|FIXED|COVER)\s+(\S+)(.*?)(?=\s+NEW\s|\s*;|$)", re.S)


def routed_shapes(path, section):
    """(net, layer, text of the shape) for every wire and via of the given section."""
    text = open(path).read()
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no {section} section")
    shapes = Counter()
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        for match in SEGMENT.finditer(statement):
            layer = match.group(1)
            shape = " ".join(match.group(2).split())
            via = VIA.search(shape)
            if via:
                layer = f"V{via.group(1)}"
            shapes[(net, layer, shape)] += 1
    return shapes


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def shape_windows(shape, pitch, dbu):
    """(column, row) of every window of the given pitch that a wire's points fall in."""
    windows = set()
    x = y = None
    last = None
    for px, py in POINT.findall(re.sub(r"RECT\s*\([^)]*\)", "", shape)):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if x is None or y is None:
            continue
        here = (int(x / dbu // pitch), int(y / dbu // pitch))
        # A wire runs straight between its points, through every window
        # on the way.
        start = last or here
        for column in range(min(start[0], here[0]), max(start[0], here[0]) + 1):
            for row in range(min(start[1], here[1]), max(start[1], here[1]) + 1):
                windows.add((column, row))
        last = here
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--windows", type=float, metavar="PITCH",
                        help="also list the DRC windows (column,row of this pitch in um) that the changes touch")
    arguments = parser.parse_args()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(arguments.after).read(4096)).group(1))
    touched = set()

    print(f"{'layer':<8} {'removed':>9} {'added':>9} {'nets':>6}")
    total = 0
    for section in ("SPECIALNETS", "NETS"):
        before = routed_shapes(arguments.before, section)
        after = routed_shapes(arguments.after, section)
        removed = before - after
        added = after - before
        layers = sorted({layer for _, layer, _ in list(removed) + list(added)})
        for layer in layers:
            gone = sum(count for (net, lay, _), count in removed.items() if lay == layer)
            new = sum(count for (net, lay, _), count in added.items() if lay == layer)
            nets = len({net for net, lay, _ in list(removed) + list(added) if lay == layer})
            print(f"{layer:<8} {gone:>9} {new:>9} {nets:>6}  {section.lower()}")
            total += gone + new
        if arguments.windows:
            for _, _, shape in list(removed) + list(added):
                touched |= shape_windows(shape, arguments.windows, dbu)
    print(f"shapes changed: {total}")
    if arguments.windows:
        print(f"windows touched: {len(touched)}")
        print(" ".join(f"{column},{row}" for column, row in sorted(touched)))


if __name__ == "__main__":
    main()
