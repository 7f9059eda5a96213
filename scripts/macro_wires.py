#!/usr/bin/env python3
"""Reports the half-perimeter length of the signal nets on each SRAM macro of a placed DEF."""
import argparse
import os
import re
import statistics
import sys
from collections import defaultdict


PLATFORM = "/opt/orfs/flow/platforms/asap7"


def read_macro_pins(master):
    """Size and pin centres of a macro from its LEF."""
    with open(os.path.join(PLATFORM, "lef", f"{master}.lef")) as handle:
        text = handle.read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text)
    centres = {}
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if rect and "USE SIGNAL" in body:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return (float(size.group(1)), float(size.group(2))), centres


def pin_point(place, orient, size, centre):
    x, y = centre
    if orient in ("FN", "S"):
        x = size[0] - x
    if orient in ("FS", "S"):
        y = size[1] - y
    return place[0] + x, place[1] + y


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    masters = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            masters[name] = (match.group(2), match.group(5))
            places[name] = (float(match.group(3)) / dbu, float(match.group(4)) / dbu)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = (float(match.group(2)) / dbu, float(match.group(3)) / dbu)
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";")[1:]:
        if "USE CLOCK" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        head = entry.split("+", 1)[0]
        members = [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if members:
            nets.append(members)
    return masters, places, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--master", default="fakeram", help="prefix of the macro masters")
    args = parser.parse_args()

    masters, places, pins, nets = read_def(args.def_file)
    views = {master: read_macro_pins(master) for master, _ in masters.values() if master.startswith(args.master)}
    lengths = defaultdict(list)
    for members in nets:
        points = []
        macros = []
        for name, pin in members:
            if name == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif name in places:
                master, orient = masters[name]
                if master in views:
                    size, centres = views[master]
                    points.append(pin_point(places[name], orient, size, centres[pin]))
                    macros.append(name)
                else:
                    points.append(places[name])
        # Clock nets and tie nets that hold macro inputs are left out.
        tied = any((name in masters and masters[name][0].startswith("TIE")) or pin in ("CLK", "clk")
                   for name, pin in members)
        if not macros or len(points) < 2 or len(macros) != len(set(macros)) or tied:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        for macro in set(macros):
            lengths[macro].append(max(xs) - min(xs) + max(ys) - min(ys))

    if not lengths:
        print("no macro nets found", file=sys.stderr)
        return 1
    print(f"{'macro':54s} {'nets':>5s} {'total um':>9s} {'mean um':>8s} {'max um':>7s}")
    for macro in sorted(lengths):
        values = lengths[macro]
        print(f"{macro:54s} {len(values):5d} {sum(values):9.0f} {statistics.mean(values):8.1f} {max(values):7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
